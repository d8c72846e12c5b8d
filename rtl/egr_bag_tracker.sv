module egr_bag_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [3:0]  push_bag,
  input  logic        push_last,
  output logic [15:0] bag_idle,
  output logic [15:0] bag_closed,
  input  logic [15:0] pick_request,
  output logic [15:0] pick_grant,
  output logic        oldest_valid,
  output logic [3:0]  oldest_bag,
  input  logic        handoff_valid,
  input  logic [3:0]  handoff_bag,
  input  logic        bag_done_valid,
  input  logic [3:0]  bag_done_bag,
  output logic        ev_bag_done
);

  assign bag_idle = '1;
  assign bag_closed = '0;
  assign pick_grant = '0;
  assign oldest_valid = 1'b0;
  assign oldest_bag = '0;
  assign ev_bag_done = 1'b0;

endmodule
