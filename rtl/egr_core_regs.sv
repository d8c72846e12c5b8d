module egr_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [47:0] request_wdata,
  output logic        response_valid,
  output logic [31:0] response_rdata,

  input  logic        ev_lookup,
  input  logic        ev_fetch,
  input  logic        ev_share,
  input  logic        ev_bag_done,
  input  logic        ev_err_reserved,
  input  logic        ev_err_table,
  input  logic        ev_err_range,
  input  logic        ev_err_tag,
  input  logic        ev_err_framing,

  output logic        desc_req,
  output logic        desc_write,
  output logic [4:0]  desc_table,
  output logic [45:0] desc_wdata,
  output logic        desc_wvalid,
  input  logic        desc_done,
  input  logic [45:0] desc_rdata,
  input  logic        desc_rvalid
);

  localparam int COUNTERS = 6;

  typedef enum logic [2:0] {
    C_LOOKUP,
    C_FETCH,
    C_SHARE,
    C_BAG,
    C_ERR_LOOKUP,
    C_ERR_TAG
  } counter_t;

  logic                      lookup_event;
  logic                      fetch_event;
  logic                      share_event;
  logic                      bag_event;
  logic [COUNTERS-1:0]       count_event;
  logic [31:0]               count [COUNTERS];
  logic [COUNTERS-1:0]       gclk_count;
  logic [4:0]                error_event;
  logic [4:0]                error_status;
  logic [4:0]                error_clear;
  logic                      is_desc;
  logic [31:0]               register_choice [8];
  logic [31:0]               register_rdata;
  logic [31:0]               desc_word;

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_event <= 1'b0;
      fetch_event <= 1'b0;
      share_event <= 1'b0;
      bag_event <= 1'b0;
      error_event <= '0;
    end else begin
      lookup_event <= ev_lookup;
      fetch_event <= ev_fetch;
      share_event <= ev_share;
      bag_event <= ev_bag_done;
      error_event <= {ev_err_framing, ev_err_tag, ev_err_range, ev_err_table, ev_err_reserved};
    end
  end

  assign count_event[C_LOOKUP] = lookup_event;
  assign count_event[C_FETCH] = fetch_event;
  assign count_event[C_SHARE] = share_event;
  assign count_event[C_BAG] = bag_event;
  assign count_event[C_ERR_LOOKUP] = |error_event[2:0];
  assign count_event[C_ERR_TAG] = error_event[3];

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    egr_clock_gate u_cg_count (
      .clk         (clk),
      .enable      (~rst_n | count_event[i]),
      .test_enable (scan_en),
      .gated_clk   (gclk_count[i])
    );

    logic [31:0] value;

    always_ff @(posedge gclk_count[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // error status, write one to clear; a new error wins over its clear
  assign error_clear = (request_valid & request_write & (request_address == 10'h010)) ? {request_wdata[46], request_wdata[35:32]} : 5'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_event;
    end
  end

  // descriptor access
  assign is_desc = request_address[9:6] == 4'b0001;
  assign desc_write = request_write;
  assign desc_table = request_address[5:1];
  assign desc_wdata = request_wdata[45:0];
  assign desc_wvalid = request_wdata[47];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_req <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (request_valid & is_desc) begin
        desc_req <= 1'b1;
      end else if (desc_done) begin
        desc_req <= 1'b0;
      end
      response_valid <= (request_valid & ~is_desc) | (desc_req & desc_done);
    end
  end

  // read data, taken by the bridge with response_valid
  assign register_choice[0] = {27'b0, error_status};
  assign register_choice[7] = '0;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_choice
    assign register_choice[i+1] = count[i];
  end

  assign register_rdata = register_choice[request_address[2:0]];
  assign desc_word = request_address[0] ? {desc_rvalid, 10'b0, desc_rdata[45:41], 3'b0, desc_rdata[40:36], 4'b0, desc_rdata[35:32]} : desc_rdata[31:0];
  assign response_rdata = is_desc ? desc_word : register_rdata;

endmodule
