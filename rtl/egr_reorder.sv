module egr_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      head_valid,
  input  logic [15:0][4:0] head_slot,
  input  logic [15:0]      head_first,
  input  logic [15:0]      head_last,
  input  logic [15:0]      head_error,
  input  logic [31:0]      row_complete,
  output logic             pop_valid,
  output logic [3:0]       pop_bag,
  output logic [15:0]      pick_request,
  input  logic [15:0]      pick_grant,
  input  logic             start_ok,
  input  logic             drain_waiting,
  output logic             grp_valid,
  output logic [3:0]       grp_bag,
  output logic [2:0]       grp_index,
  output logic             grp_first,
  output logic             grp_last,
  output logic             read_valid,
  output logic [4:0]       read_slot,
  output logic [2:0]       read_group,
  output logic             read_zero,
  output logic             release_valid,
  output logic [4:0]       release_slot
);

  assign pop_valid = 1'b0;
  assign pop_bag = '0;
  assign pick_request = '0;
  assign grp_valid = 1'b0;
  assign grp_bag = '0;
  assign grp_index = '0;
  assign grp_first = 1'b0;
  assign grp_last = 1'b0;
  assign read_valid = 1'b0;
  assign read_slot = '0;
  assign read_group = '0;
  assign read_zero = 1'b0;
  assign release_valid = 1'b0;
  assign release_slot = '0;

endmodule
