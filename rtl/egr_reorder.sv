module egr_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      head_valid,
  input  logic [15:0][4:0] head_slot,
  input  logic [15:0]      head_first,
  input  logic [15:0]      head_last,
  input  logic [15:0]      head_error,
  input  logic [31:0]      row_complete,
  output logic             pop_valid,
  output logic [3:0]       pop_bag,
  output logic [15:0]      pick_request,
  input  logic [15:0]      pick_grant,
  input  logic             start_ok,
  input  logic             first_only,
  input  logic             drain_waiting,
  output logic             grp_valid,
  output logic [3:0]       grp_bag,
  output logic [2:0]       grp_index,
  output logic             grp_first,
  output logic             grp_last,
  output logic             read_valid,
  output logic [4:0]       read_slot,
  output logic [2:0]       read_group,
  output logic             read_zero,
  output logic             release_valid,
  output logic [4:0]       release_slot
);

  localparam int BAGS = 16;

  typedef struct packed {
    logic [3:0] bag;
    logic [4:0] slot;
    logic       first;
    logic       last;
    logic       error;
  } row_t;

  logic [BAGS-1:0] ready;
  logic [BAGS-1:0] first_ready;
  logic            prefer_first;
  logic            picked;
  row_t            picked_row;
  logic            pending_valid;
  row_t            pending_row;
  logic            start;
  logic            active;
  logic [2:0]      group;
  row_t            current_row;
  row_t            issue_row;
  logic            gclk_pending;
  logic            gclk_current;

  // oldest ready bag
  always_comb begin
    for (int b = 0; b < BAGS; b++) begin
      ready[b] = head_valid[b] & (head_error[b] | row_complete[head_slot[b]]);
    end
  end

  // while a drain waits, a first row lets it use the free accumulator read slots
  assign first_ready = ready & head_first;
  assign prefer_first = drain_waiting & |first_ready;
  assign pick_request = pending_valid ? '0 : (prefer_first ? first_ready : ready);
  assign picked = |pick_grant;

  always_comb begin
    picked_row = '0;
    for (int b = 0; b < BAGS; b++) begin
      if (pick_grant[b]) begin
        picked_row = picked_row | {4'(b), head_slot[b], head_first[b], head_last[b], head_error[b]};
      end
    end
  end

  // the head leaves its list a cycle after the pick, which keeps the list update off the pick path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= picked;
    end
  end

  assign pop_bag = pending_row.bag;

  // next row, held until start_ok, and while a drain reads a row that reads the accumulator waits too
  egr_clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (picked),
    .test_enable (scan_en),
    .gated_clk   (gclk_pending)
  );

  always_ff @(posedge gclk_pending) begin
    pending_row <= picked_row;
  end

  assign start = pending_valid & ~active & start_ok & (~first_only | pending_row.first);

  // row streaming
  egr_clock_gate u_cg_current (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (gclk_current)
  );

  always_ff @(posedge gclk_current) begin
    current_row <= pending_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      active <= 1'b0;
      group <= '0;
    end else begin
      pending_valid <= picked | (pending_valid & ~start);
      if (start) begin
        active <= 1'b1;
        group <= 3'd1;
      end else if (active) begin
        active <= group != 3'd7;
        group <= group + 3'd1;
      end
    end
  end

  // group 0 leaves from the pending row, the others from the current row
  assign issue_row = active ? current_row : pending_row;
  assign grp_valid = active | start;
  assign grp_bag = issue_row.bag;
  assign grp_index = active ? group : 3'd0;
  assign grp_first = issue_row.first;
  assign grp_last = issue_row.last;

  assign read_valid = grp_valid;
  assign read_slot = issue_row.slot;
  assign read_group = grp_index;
  assign read_zero = issue_row.error;

  // the release is registered in the cycle before the last group, which is read in the cycle of the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= active & (group == 3'd6) & ~current_row.error;
    end
  end

  assign release_slot = current_row.slot;

endmodule
