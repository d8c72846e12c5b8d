module egr_order_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [3:0]       push_bag,
  input  logic [4:0]       push_slot,
  input  logic             push_first,
  input  logic             push_last,
  input  logic             push_error,
  output logic             queue_full,
  input  logic             pop_valid,
  input  logic [3:0]       pop_bag,
  output logic [15:0]      head_valid,
  output logic [15:0][4:0] head_slot,
  output logic [15:0]      head_first,
  output logic [15:0]      head_last,
  output logic [15:0]      head_error
);

  assign queue_full = 1'b1;
  assign head_valid = '0;
  assign head_slot = '0;
  assign head_first = '0;
  assign head_last = '0;
  assign head_error = '0;

endmodule
