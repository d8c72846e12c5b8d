module egr_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        core_in_reset,

  output logic        bridge_start,
  output logic [9:0]  bridge_address,
  output logic        bridge_write,
  output logic [47:0] bridge_wdata,
  input  logic        bridge_busy,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4547_5231;

  typedef enum logic [2:0] {
    S_START,
    S_IDLE,
    S_DECODE,
    S_LAUNCH,
    S_WAIT,
    S_ERROR
  } state_t;

  state_t      state;
  logic        selected;
  logic        data_pending;
  logic [9:0]  word_address;
  logic        write;
  logic        bad_format;
  logic        staged;
  logic [31:0] staged_low;
  logic        is_id;
  logic        is_status;
  logic        is_core_reg;
  logic        is_desc;
  logic        is_desc_high;
  logic        is_local;
  logic        is_core;
  logic        is_stage_write;
  logic        read_local;
  logic        stage_write;
  logic        read_done;
  logic [31:0] local_rdata;
  logic        gclk_address;
  logic        gclk_stage;
  logic        gclk_rdata;

  assign selected = hsel & htrans_active & hready;

  // address phase
  egr_clock_gate u_cg_address (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (gclk_address)
  );

  always_ff @(posedge gclk_address) begin
    word_address <= haddr[11:2];
    write <= hwrite;
    bad_format <= (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  end

  // register decode
  assign is_id = word_address == 10'h000;
  assign is_status = word_address == 10'h001;
  assign is_core_reg = (word_address >= 10'h010) & (word_address <= 10'h016);
  assign is_desc = word_address[9:6] == 4'b0001;
  assign is_desc_high = is_desc & word_address[0];
  assign is_stage_write = is_desc & ~word_address[0] & write;
  assign is_local = is_id | is_status | is_stage_write;
  assign is_core = is_core_reg | (is_desc & ~is_stage_write);

  assign local_rdata = is_id ? ID_VALUE : {30'b0, staged, core_in_reset};
  assign read_local = (state == S_DECODE) & ~bad_format & is_local & ~write;
  assign stage_write = (state == S_DECODE) & ~bad_format & is_stage_write;
  assign read_done = bridge_done & ~bridge_error & ~write;

  // data phase tracking has no reset, so that a transfer pending when a fabric
  // reset begins, or selected during it, still ends with ERROR after the reset
  always_ff @(posedge clk) begin
    data_pending <= selected | (data_pending & ~hready);
  end

  // response state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_START;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      case (state)
        S_START: begin
          if (data_pending) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (selected) begin
            state <= S_DECODE;
          end else begin
            state <= S_IDLE;
            hreadyout <= 1'b1;
          end
        end
        S_IDLE: begin
          hresp <= 1'b0;
          if (selected) begin
            state <= S_DECODE;
            hreadyout <= 1'b0;
          end
        end
        S_DECODE: begin
          if (bad_format | ~(is_local | is_core) | (is_core & core_in_reset)) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (is_local) begin
            state <= S_IDLE;
            hreadyout <= 1'b1;
          end else begin
            state <= S_LAUNCH;
          end
        end
        S_LAUNCH: begin
          if (core_in_reset) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (bridge_start) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (bridge_done & bridge_error) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (bridge_done) begin
            state <= S_IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= S_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // bridge request
  assign bridge_start = (state == S_LAUNCH) & ~core_in_reset & ~bridge_busy;
  assign bridge_address = word_address;
  assign bridge_write = write;
  // packed as valid, error clear bit 4, then the 46-bit descriptor word, whose
  // upper base bits carry error clear bits 3 to 0
  assign bridge_wdata = {hwdata[31], hwdata[4], hwdata[20:16], hwdata[12:8], hwdata[3:0], staged_low};

  // descriptor low word staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (stage_write) begin
      staged <= 1'b1;
    end else if ((state == S_DECODE) & ~bad_format & is_desc_high & write) begin
      staged <= 1'b0;
    end
  end

  egr_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (gclk_stage)
  );

  always_ff @(posedge gclk_stage) begin
    staged_low <= hwdata;
  end

  // read data
  egr_clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (read_local | ((state == S_WAIT) & read_done)),
    .test_enable (scan_en),
    .gated_clk   (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    hrdata <= (state == S_WAIT) ? bridge_rdata : local_rdata;
  end

endmodule
