module egr_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sum_valid,
  input  logic [2:0]   sum_group,
  input  logic [3:0]   sum_bag,
  input  logic [255:0] sum_data,
  input  logic         reserve,
  output logic         room,

  output logic         po_valid,
  input  logic         po_ready,
  output logic [255:0] po_data,
  output logic [3:0]   po_bag,
  output logic         po_last,

  output logic         bag_done_valid,
  output logic [3:0]   bag_done_bag
);

  localparam int DEPTH = 8;

  // fp32 to bf16, nearest even
  logic [127:0] half_beat;

  for (genvar i = 0; i < 8; i++) begin : u_round
    logic [31:0] value;
    logic        nan;
    logic        round_up;
    assign value = sum_data[32*i +: 32];
    assign nan = value[30:23] == 8'hFF && value[22:0] != 23'h0;
    assign round_up = value[15] && (value[14:0] != 15'h0 || value[16]);
    assign half_beat[16*i +: 16] = nan ? 16'h7FC0 : {value[31], value[30:16] + {14'h0, round_up}};
  end

  // beat buffer: even groups fill the low half, odd groups the high half and complete the beat
  logic [3:0]   head;
  logic [3:0]   tail;
  logic [DEPTH-1:0][127:0] buffer_low;
  logic [DEPTH-1:0][127:0] buffer_high;
  logic [DEPTH-1:0][3:0]   buffer_bag;
  logic [DEPTH-1:0]        buffer_last;

  for (genvar e = 0; e < DEPTH; e++) begin : u_entry
    logic         gated_clk_low;
    logic         gated_clk_high;
    logic [127:0] low;
    logic [127:0] high;
    logic [3:0]   bag;
    logic         last;

    egr_clock_gate u_cg_low (
      .clk         (clk),
      .enable      (sum_valid && !sum_group[0] && tail[2:0] == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_low)
    );

    egr_clock_gate u_cg_high (
      .clk         (clk),
      .enable      (sum_valid && sum_group[0] && tail[2:0] == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_high)
    );

    always_ff @(posedge gated_clk_low) begin
      low <= half_beat;
    end

    always_ff @(posedge gated_clk_high) begin
      high <= half_beat;
      bag <= sum_bag;
      last <= sum_group == 3'd7;
    end

    assign buffer_low[e] = low;
    assign buffer_high[e] = high;
    assign buffer_bag[e] = bag;
    assign buffer_last[e] = last;
  end

  // po register loads from the buffer head
  logic buffer_empty;
  logic load;
  logic take;
  assign buffer_empty = head == tail;
  assign load = !po_valid || po_ready;
  assign take = load && !buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      po_valid <= 1'b0;
    end else begin
      if (sum_valid && sum_group[0]) begin
        tail <= tail + 4'd1;
      end
      if (take) begin
        head <= head + 4'd1;
      end
      if (load) begin
        po_valid <= !buffer_empty;
      end
    end
  end

  logic gated_clk_port;
  egr_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_port)
  );

  always_ff @(posedge gated_clk_port) begin
    po_data <= {buffer_high[head[2:0]], buffer_low[head[2:0]]};
    po_bag <= buffer_bag[head[2:0]];
    po_last <= buffer_last[head[2:0]];
  end

  // beats reserved or waiting in the buffer, four for each reservation
  logic [3:0] held;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else begin
      held <= held + (reserve ? 4'd4 : 4'd0) - (take ? 4'd1 : 4'd0);
    end
  end

  assign room = held <= 4'd4;

  // bag leaves with its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bag_done_valid <= 1'b0;
    end else begin
      bag_done_valid <= po_valid && po_ready && po_last;
    end
  end

  always_ff @(posedge clk) begin
    bag_done_bag <= po_bag;
  end

  // Checks start once a reset has been seen, since the flops power up at random. The flag is a
  // two-state bit, so it starts at 0 in simulation and never reaches the netlist.
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(reserve && !room)) else $error("output reservation without room");
      assert (!(sum_valid && sum_group[0] && tail - head == 4'd8)) else $error("output buffer overflow");
    end
  end

endmodule
