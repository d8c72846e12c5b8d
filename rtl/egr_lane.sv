module egr_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  stage_enable,
  input  logic        first_row,
  input  logic [31:0] accum_value,
  input  logic [15:0] row_element,
  output logic [31:0] sum
);

  assign sum = '0;

endmodule
