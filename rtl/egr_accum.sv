module egr_accum #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  grp_valid,
  input  logic [3:0]            grp_bag,
  input  logic [2:0]            grp_index,
  input  logic                  grp_first,
  input  logic                  grp_last,
  input  logic [16*LANES-1:0]   grp_data,
  output logic                  start_ok,
  output logic                  drain_waiting,

  input  logic                  oldest_valid,
  input  logic [3:0]            oldest_bag,
  output logic                  handoff_valid,
  output logic [3:0]            handoff_bag,

  input  logic                  room,
  output logic                  reserve,
  output logic                  sum_valid,
  output logic [2:0]            sum_group,
  output logic [3:0]            sum_bag,
  output logic [32*LANES-1:0]   sum_data
);

  assign start_ok = 1'b0;
  assign drain_waiting = 1'b0;
  assign handoff_valid = 1'b0;
  assign handoff_bag = '0;
  assign reserve = 1'b0;
  assign sum_valid = 1'b0;
  assign sum_group = '0;
  assign sum_bag = '0;
  assign sum_data = '0;

endmodule
