module egr_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic [63:0] lk_data,
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [47:0] rq_addr,
  output logic [4:0]  rq_tag,
  input  logic        desc_req,
  input  logic        desc_write,
  input  logic [4:0]  desc_table,
  input  logic [45:0] desc_wdata,
  input  logic        desc_wvalid,
  output logic        desc_done,
  output logic [45:0] desc_rdata,
  output logic        desc_rvalid,
  output logic        desc_clear_valid,
  output logic [4:0]  desc_clear_table,
  output logic        lookup_valid,
  output logic [4:0]  lookup_table,
  output logic [31:0] lookup_index,
  input  logic        lookup_hit,
  input  logic [4:0]  lookup_slot,
  input  logic        lookup_stall,
  input  logic [15:0] bag_idle,
  input  logic [15:0] bag_closed,
  input  logic        queue_full,
  output logic        push_valid,
  output logic [3:0]  push_bag,
  output logic [4:0]  push_slot,
  output logic        push_first,
  output logic        push_last,
  output logic        push_error,
  output logic        ev_lookup,
  output logic        ev_fetch,
  output logic        ev_share,
  output logic        ev_err_reserved,
  output logic        ev_err_table,
  output logic        ev_err_range
);

  assign lk_ready = 1'b0;
  assign rq_valid = 1'b0;
  assign rq_addr = '0;
  assign rq_tag = '0;
  assign desc_done = 1'b0;
  assign desc_rdata = '0;
  assign desc_rvalid = 1'b0;
  assign desc_clear_valid = 1'b0;
  assign desc_clear_table = '0;
  assign lookup_valid = 1'b0;
  assign lookup_table = '0;
  assign lookup_index = '0;
  assign push_valid = 1'b0;
  assign push_bag = '0;
  assign push_slot = lookup_slot;
  assign push_first = 1'b0;
  assign push_last = 1'b0;
  assign push_error = 1'b0;
  assign ev_lookup = 1'b0;
  assign ev_fetch = 1'b0;
  assign ev_share = 1'b0;
  assign ev_err_reserved = 1'b0;
  assign ev_err_table = 1'b0;
  assign ev_err_range = 1'b0;

endmodule
