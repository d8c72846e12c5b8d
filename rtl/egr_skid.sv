module egr_skid #(
  parameter int WIDTH = 64,
  parameter bit SPARE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             out_free;
  logic             out_load;
  logic             spare_valid_next;
  logic             gclk_out;

  assign accept = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (spare_valid | accept);

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | accept;
      end
      in_ready <= ~spare_valid_next & ~hold;
    end
  end

  // data registers
  egr_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  // second entry, left out where the consumer is always ready
  if (SPARE) begin : g_spare
    logic spare_load;
    logic gclk_spare;

    assign spare_load = accept & ~out_free;
    assign spare_valid_next = spare_valid ? ~out_free : spare_load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid_next;
      end
    end

    egr_clock_gate u_cg_spare (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (gclk_spare)
    );

    always_ff @(posedge gclk_spare) begin
      spare_data <= in_data;
    end
  end else begin : g_no_spare
    assign spare_valid_next = 1'b0;
    assign spare_valid = 1'b0;
    assign spare_data = '0;
  end

endmodule
