module egr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic functional;

  // the scan flops have no asynchronous clear, so both edges of the
  // reset are taken synchronously and the minimum reset length covers them
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // pin bypass in test mode, built from kit cells because synthesis otherwise
  // folds the mux into the reset loads and the raw pin then reaches them
  // past the synchroniser even with test_mode at 0
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
