module egr_dup_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_table,
  input  logic [31:0] lookup_index,
  output logic        lookup_hit,
  output logic [4:0]  lookup_slot,
  output logic        lookup_stall,
  output logic [31:0] slot_alloc,
  input  logic        release_valid,
  input  logic [4:0]  release_slot,
  input  logic        row_done_valid,
  input  logic [4:0]  row_done_slot,
  input  logic        desc_clear_valid,
  input  logic [4:0]  desc_clear_table
);

  assign lookup_hit = 1'b0;
  assign lookup_slot = '0;
  assign lookup_stall = 1'b1;
  assign slot_alloc = '0;

endmodule
