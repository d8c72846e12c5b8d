module egr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // the scan flops have no asynchronous clear, so both edges of the
  // reset are taken synchronously and the minimum reset length covers them
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // pin bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
