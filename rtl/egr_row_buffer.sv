module egr_row_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [255:0] rr_data,
  input  logic [4:0]   rr_tag,
  input  logic         rr_last,
  input  logic [31:0]  slot_alloc,
  output logic [31:0]  row_complete,
  output logic         row_done_valid,
  output logic [4:0]   row_done_slot,
  input  logic         read_valid,
  input  logic [4:0]   read_slot,
  input  logic [2:0]   read_group,
  input  logic         read_zero,
  output logic [127:0] grp_data,
  output logic         ev_err_tag,
  output logic         ev_err_framing
);

  assign rr_ready = 1'b0;
  assign row_complete = '0;
  assign row_done_valid = 1'b0;
  assign row_done_slot = '0;
  assign grp_data = '0;
  assign ev_err_tag = 1'b0;
  assign ev_err_framing = 1'b0;

endmodule
