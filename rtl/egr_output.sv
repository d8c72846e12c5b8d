module egr_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sum_valid,
  input  logic [2:0]   sum_group,
  input  logic [3:0]   sum_bag,
  input  logic [255:0] sum_data,
  input  logic         reserve,
  output logic         room,

  output logic         po_valid,
  input  logic         po_ready,
  output logic [255:0] po_data,
  output logic [3:0]   po_bag,
  output logic         po_last,

  output logic         bag_done_valid,
  output logic [3:0]   bag_done_bag
);

  assign room = 1'b0;
  assign po_valid = 1'b0;
  assign po_data = '0;
  assign po_bag = '0;
  assign po_last = 1'b0;
  assign bag_done_valid = 1'b0;
  assign bag_done_bag = '0;

endmodule
