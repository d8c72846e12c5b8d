module egr_row_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [255:0] rr_data,
  input  logic [4:0]   rr_tag,
  input  logic         rr_last,
  input  logic [31:0]  slot_alloc,
  output logic [31:0]  row_complete,
  output logic         row_done_valid,
  output logic [4:0]   row_done_slot,
  input  logic         read_valid,
  input  logic [4:0]   read_slot,
  input  logic [2:0]   read_group,
  input  logic         read_zero,
  output logic [127:0] grp_data,
  output logic         ev_err_tag,
  output logic         ev_err_framing
);

  localparam int SLOTS = 32;

  logic                  beat_valid;
  logic [255:0]          beat_data;
  logic [4:0]            beat_tag;
  logic [SLOTS-1:0]      beat_slot;
  logic                  beat_last;
  logic [SLOTS-1:0]      waiting;
  logic [SLOTS-1:0][1:0] beat_count;
  logic [1:0]            beat_index;
  logic [SLOTS-1:0]      write_slot;
  logic [SLOTS-1:0]      complete_slot;
  logic [SLOTS-1:0]      framing_slot;
  logic                  beat_write;
  logic                  beat_drop;
  logic                  framing_error;
  logic [3:0][63:0]      bank_data;
  logic                  read_pending;
  logic                  read_half;
  logic                  read_zero_pending;
  logic                  gclk_group;

  // beats are never refused, so the input register has no second entry. it also holds the tag decoded for the slot flags.
  egr_skid #(
    .WIDTH (294),
    .SPARE (1'b0)
  ) u_rr_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (rr_valid),
    .in_ready  (rr_ready),
    .in_data   ({32'd1 << rr_tag, rr_last, rr_tag, rr_data}),
    .out_valid (beat_valid),
    .out_ready (1'b1),
    .out_data  ({beat_slot, beat_last, beat_tag, beat_data})
  );

  // beat accounting
  always_comb begin
    beat_index = '0;
    for (int j = 0; j < SLOTS; j++) begin
      beat_index = beat_index | ({2{beat_slot[j]}} & beat_count[j]);
    end
  end

  assign beat_write = |write_slot;
  assign beat_drop = beat_valid & ~beat_write;
  assign framing_error = |framing_slot;
  assign row_done_valid = |complete_slot;
  assign row_done_slot = beat_tag;

  // slot flags
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    assign write_slot[j] = beat_valid & beat_slot[j] & waiting[j];
    assign complete_slot[j] = write_slot[j] & (beat_count[j] == 2'd3);
    assign framing_slot[j] = write_slot[j] & (beat_last != (beat_count[j] == 2'd3));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[j] <= 1'b0;
        row_complete[j] <= 1'b0;
      end else if (slot_alloc[j]) begin
        waiting[j] <= 1'b1;
        row_complete[j] <= 1'b0;
      end else if (complete_slot[j]) begin
        waiting[j] <= 1'b0;
        row_complete[j] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_alloc[j]) begin
        beat_count[j] <= 2'd0;
      end else if (write_slot[j]) begin
        beat_count[j] <= beat_count[j] + 2'd1;
      end
    end
  end

  // four banks of four elements per beat
  for (genvar k = 0; k < 4; k++) begin : u_bank
    egr_sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_valid & ~read_zero & (read_group[0] == 1'(k / 2))),
      .read_address  ({read_slot, read_group[2:1]}),
      .read_data     (bank_data[k]),
      .write_enable  (beat_write),
      .write_address ({beat_tag, beat_index}),
      .write_data    (beat_data[64*k +: 64])
    );
  end

  // group data, two cycles after the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= read_group[0];
    read_zero_pending <= read_zero;
  end

  egr_clock_gate u_cg_group (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (gclk_group)
  );

  always_ff @(posedge gclk_group) begin
    if (read_zero_pending) begin
      grp_data <= '0;
    end else if (read_half) begin
      grp_data <= {bank_data[3], bank_data[2]};
    end else begin
      grp_data <= {bank_data[1], bank_data[0]};
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_err_tag <= 1'b0;
      ev_err_framing <= 1'b0;
    end else begin
      ev_err_tag <= beat_drop;
      ev_err_framing <= framing_error;
    end
  end

endmodule
