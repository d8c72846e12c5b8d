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
  output logic                  first_only,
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

  localparam int WIDTH = 32 * LANES;

  // read bank parity
  logic parity;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // row pipeline: 1 read data, 2 accumulator register, 3 and 4 adder, 5 write data
  logic       stage_valid [1:5];
  logic       stage_first [1:2];
  logic       stage_last [1:5];
  logic       stage_direct [1:5];
  logic [3:0] stage_bag [1:5];
  logic [2:0] stage_group [1:5];

  logic row_read;
  assign row_read = grp_valid && !grp_first;

  // drain state
  logic       drain_reading;
  logic [3:0] drain_bag;
  logic [2:0] drain_group;
  logic       drain_forced;
  logic [8:0] drain_wait;
  logic       drain_pipe_valid [1:2];
  logic [2:0] drain_pipe_group [1:2];
  logic       drain_busy;
  logic [15:0] finished;

  logic write_valid;
  logic bag_finishing;
  assign write_valid = stage_valid[5] && !stage_direct[5];
  assign bag_finishing = write_valid && stage_last[5] && stage_group[5] == 3'd7;

  assign drain_busy = drain_reading || drain_pipe_valid[1] || drain_pipe_valid[2];

  // direct output stream holds the feed for 11 cycles
  logic [3:0] direct_hold;

  // A drain owns the read slots for 8 cycles. It starts with a first row's group 0 or in an idle
  // cycle, and only first rows may start while it reads (first_only), so it never waits for a slot.
  // It starts from the registered drain_waiting to keep the bag lookup off the bank address. The
  // register misses only a change of the oldest bag, which follows a handoff while drains are held off.
  logic drain_slot;
  logic drain_start;
  assign drain_slot = !grp_valid || (grp_index == 3'd0 && grp_first);
  assign drain_start = !parity && drain_waiting && room && !drain_busy && direct_hold == 4'd0 && drain_slot;

  logic drain_read;
  assign drain_read = drain_start || drain_reading;

  // the flag for the next cycle takes this cycle's finish and drain start into account
  logic need_drain;
  assign need_drain = oldest_valid && ((finished[oldest_bag] && !drain_start) || (bag_finishing && stage_bag[5] == oldest_bag));

  // Direct path decision at group 0 of a bag's last row. A single-row bag may start while a drain
  // reads, and its groups would then reach the beat buffer among the drained ones, so it waits.
  logic direct_row;
  logic direct_start;
  logic row_direct;
  assign direct_start = grp_valid && grp_index == 3'd0 && grp_last && oldest_valid && oldest_bag == grp_bag && room && !drain_busy;
  assign row_direct = grp_index == 3'd0 ? direct_start : direct_row;

  assign reserve = direct_start || drain_start;
  assign start_ok = !parity && !drain_forced;
  assign first_only = drain_reading;

  always_ff @(posedge clk) begin
    if (grp_valid && grp_index == 3'd0) begin
      direct_row <= direct_start;
    end
  end

  // control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= grp_valid;
      for (int s = 2; s <= 5; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_first[1] <= grp_first;
    stage_first[2] <= stage_first[1];
    stage_last[1] <= grp_last;
    stage_direct[1] <= row_direct;
    stage_bag[1] <= grp_bag;
    stage_group[1] <= grp_index;
    for (int s = 2; s <= 5; s++) begin
      stage_last[s] <= stage_last[s-1];
      stage_direct[s] <= stage_direct[s-1];
      stage_bag[s] <= stage_bag[s-1];
      stage_group[s] <= stage_group[s-1];
    end
  end

  // drain control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_reading <= 1'b0;
      drain_group <= 3'd0;
      drain_pipe_valid[1] <= 1'b0;
      drain_pipe_valid[2] <= 1'b0;
    end else begin
      if (drain_read) begin
        drain_reading <= drain_group != 3'd7;
        drain_group <= drain_group + 3'd1;
      end
      drain_pipe_valid[1] <= drain_read;
      drain_pipe_valid[2] <= drain_pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_bag <= oldest_bag;
    end
    drain_pipe_group[1] <= drain_group;
    drain_pipe_group[2] <= drain_pipe_group[1];
  end

  // a finished bag waits for its drain after the write of group 7

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 16'h0000;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (bag_finishing && stage_bag[5] == 4'(b)) begin
          finished[b] <= 1'b1;
        end else if (drain_start && oldest_bag == 4'(b)) begin
          finished[b] <= 1'b0;
        end
      end
    end
  end

  // lanes stall once a drain has waited 512 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= 9'd0;
      drain_forced <= 1'b0;
      drain_waiting <= 1'b0;
    end else begin
      if (drain_waiting && !drain_busy) begin
        drain_wait <= drain_wait + 9'd1;
      end else begin
        drain_wait <= 9'd0;
      end
      if (drain_start) begin
        drain_forced <= 1'b0;
      end else if (drain_waiting && !drain_busy && drain_wait == 9'd511) begin
        drain_forced <= 1'b1;
      end
      drain_waiting <= need_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_hold <= 4'd0;
    end else if (direct_start) begin
      direct_hold <= 4'd10;
    end else if (direct_hold != 4'd0) begin
      direct_hold <= direct_hold - 4'd1;
    end
  end

  // handoff to the bag tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      handoff_bag <= oldest_bag;
    end
  end

  // bank access: the read bank is the parity, writes go to the other bank
  logic [5:0] read_address;
  logic [5:0] write_address;
  logic       write_bank;
  logic       bank_read [2];
  logic       bank_write [2];
  logic [WIDTH-1:0] bank_data [2];
  logic [WIDTH-1:0] write_data;

  assign read_address = row_read ? {grp_bag, grp_index[2:1]} : {drain_reading ? drain_bag : oldest_bag, drain_group[2:1]};
  assign write_address = {stage_bag[5], stage_group[5][2:1]};
  assign write_bank = stage_group[5][0];

  for (genvar k = 0; k < 2; k++) begin : u_bank
    assign bank_read[k] = (row_read || drain_read) && parity == 1'(k);
    assign bank_write[k] = write_valid && write_bank == 1'(k);

    egr_sram_1p_64x256 u_sram (
      .clk          (clk),
      .enable       (bank_read[k] || bank_write[k]),
      .write_enable (bank_write[k]),
      .address      (bank_write[k] ? write_address : read_address),
      .write_data   (write_data),
      .read_data    (bank_data[k])
    );
  end

  // accumulator register, loaded the cycle after a read
  logic accum_load;
  logic gated_clk_accum;
  logic [WIDTH-1:0] accum;
  assign accum_load = (stage_valid[1] && !stage_first[1]) || drain_pipe_valid[1];

  egr_clock_gate u_cg_accum (
    .clk         (clk),
    .enable      (accum_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_accum)
  );

  always_ff @(posedge gated_clk_accum) begin
    accum <= parity ? bank_data[0] : bank_data[1];
  end

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : u_lane
    egr_lane u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .stage_enable ({stage_valid[4], stage_valid[3], stage_valid[2]}),
      .first_row    (stage_first[2]),
      .accum_value  (accum[32*i +: 32]),
      .row_element  (grp_data[16*i +: 16]),
      .sum          (write_data[32*i +: 32])
    );
  end

  // output feed: direct groups from the write data, drained groups from the accumulator register
  logic direct_out;
  assign direct_out = stage_valid[5] && stage_direct[5];
  assign sum_valid = direct_out || drain_pipe_valid[2];
  assign sum_data = drain_pipe_valid[2] ? accum : write_data;
  assign sum_group = drain_pipe_valid[2] ? drain_pipe_group[2] : stage_group[5];
  assign sum_bag = drain_pipe_valid[2] ? drain_bag : stage_bag[5];

  // Checks start once a reset has been seen, since the flops power up at random. The flag is a
  // two-state bit, so it starts at 0 in simulation and never reaches the netlist.
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // schedule checks
  for (genvar k = 0; k < 2; k++) begin : u_check
    always_ff @(posedge clk) begin
      if (rst_n && checking) begin
        assert (!(bank_read[k] && bank_write[k])) else $error("accumulator bank %0d read and written in one cycle", k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!write_valid || write_bank != parity) else $error("accumulator write on the read bank");
      assert (!row_read || grp_index[0] == parity) else $error("row read off its parity");
      assert (!(grp_valid && grp_index == 3'd0) || start_ok) else $error("row started without start_ok");
      assert (!(grp_valid && grp_index == 3'd0 && first_only) || grp_first) else $error("row with a read started while a drain reads");
      assert (!(direct_out && drain_pipe_valid[2])) else $error("direct and drained groups meet at the output");
    end
  end

endmodule
