module egr_cdc_bridge (
  input  logic        scan_en,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_in_reset,
  input  logic        start,
  input  logic [9:0]  start_address,
  input  logic        start_write,
  input  logic [47:0] start_wdata,
  output logic        busy,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        request_valid,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [47:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  logic        request;
  logic        acknowledge_fabric;
  logic [9:0]  held_address;
  logic        held_write;
  logic [47:0] held_wdata;
  logic        gclk_held;

  logic        request_core;
  logic        acknowledge;
  logic        serving;
  logic        withdrawn;
  logic        take;
  logic        answer;
  logic [31:0] held_rdata;
  logic        gclk_request;
  logic        gclk_response;

  // fabric side request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // request data has no reset, so that a fabric reset cannot change what the core side is using
  egr_clock_gate u_cg_held (
    .clk         (fabric_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (gclk_held)
  );

  always_ff @(posedge gclk_held) begin
    held_address <= start_address;
    held_write <= start_write;
    held_wdata <= start_wdata;
  end

  egr_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_fabric)
  );

  // an access in flight while the core is in reset ends with an error
  assign done = request & (acknowledge_fabric | core_in_reset);
  assign done_error = ~acknowledge_fabric;
  assign busy = request | acknowledge_fabric;
  assign done_rdata = held_rdata;

  // core side
  egr_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_core)
  );

  assign take = request_core & ~acknowledge & ~serving;
  assign answer = response_valid & request_core & ~withdrawn;

  // a request dropped by a fabric reset while it is served is finished but not
  // acknowledged, so that its answer is never taken for the next request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      serving <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_valid <= take;
      if (take) begin
        serving <= 1'b1;
      end else if (response_valid) begin
        serving <= 1'b0;
      end
      if (take) begin
        withdrawn <= 1'b0;
      end else if (serving & ~request_core) begin
        withdrawn <= 1'b1;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (~request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  egr_clock_gate u_cg_request (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gclk_request)
  );

  always_ff @(posedge gclk_request) begin
    request_address <= held_address;
    request_write <= held_write;
    request_wdata <= held_wdata;
  end

  // response data has no reset, so that it stays valid while the acknowledge is seen
  egr_clock_gate u_cg_response (
    .clk         (core_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (gclk_response)
  );

  always_ff @(posedge gclk_response) begin
    held_rdata <= response_rdata;
  end

endmodule
