module order_queue_miter (
  input logic       rst_n,
  input logic       push_valid,
  input logic [3:0] push_bag,
  input logic [4:0] push_slot,
  input logic       push_first,
  input logic       push_last,
  input logic       push_error,
  input logic       pop_valid,
  input logic [3:0] pop_bag
);

  logic             clk;
  logic             first_step;
  logic             last_rst_n;
  logic             last_full;

  logic             reference_full;
  logic [15:0]      reference_head_valid;
  logic [15:0][4:0] reference_head_slot;
  logic [15:0]      reference_head_first;
  logic [15:0]      reference_head_last;
  logic [15:0]      reference_head_error;

  logic             mutant_full;
  logic [15:0]      mutant_head_valid;
  logic [15:0][4:0] mutant_head_slot;
  logic [15:0]      mutant_head_first;
  logic [15:0]      mutant_head_last;
  logic [15:0]      mutant_head_error;

  step_clock u_clock (
    .clk   (clk),
    .first (first_step)
  );

  egr_order_queue u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_bag   (push_bag),
    .push_slot  (push_slot),
    .push_first (push_first),
    .push_last  (push_last),
    .push_error (push_error),
    .queue_full (reference_full),
    .pop_valid  (pop_valid),
    .pop_bag    (pop_bag),
    .head_valid (reference_head_valid),
    .head_slot  (reference_head_slot),
    .head_first (reference_head_first),
    .head_last  (reference_head_last),
    .head_error (reference_head_error)
  );

  egr_order_queue_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_bag   (push_bag),
    .push_slot  (push_slot),
    .push_first (push_first),
    .push_last  (push_last),
    .push_error (push_error),
    .queue_full (mutant_full),
    .pop_valid  (pop_valid),
    .pop_bag    (pop_bag),
    .head_valid (mutant_head_valid),
    .head_slot  (mutant_head_slot),
    .head_first (mutant_head_first),
    .head_last  (mutant_head_last),
    .head_error (mutant_head_error)
  );

  // both copies start from the same arbitrary state
  always_comb begin
    if (first_step) begin
      assume (u_reference.free_map == u_mutant.free_map);
      assume (u_reference.next_entry == u_mutant.next_entry);
      assume (u_reference.head_entry == u_mutant.head_entry);
      assume (u_reference.tail_entry == u_mutant.tail_entry);
      assume (u_reference.list_valid == u_mutant.list_valid);
      assume (u_reference.head_valid == u_mutant.head_valid);
      assume (u_reference.fill_valid == u_mutant.fill_valid);
      assume (u_reference.fill_bag == u_mutant.fill_bag);
      assume (u_reference.u_ram.u_macro.rdata_out[7:0] == u_mutant.u_ram.u_macro.rdata_out[7:0]);
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_start_word
    always_comb begin
      if (first_step) begin
        assume (u_reference.u_ram.u_macro.memory[e][7:0] == u_mutant.u_ram.u_macro.memory[e][7:0]);
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_start_cache
    always_comb begin
      if (first_step) begin
        assume (u_reference.g_list[b].cache == u_mutant.g_list[b].cache);
        assume (u_reference.g_list[b].u_cg_cache.u_icg.enable_latch == u_mutant.g_list[b].u_cg_cache.u_icg.enable_latch);
      end
    end
  end

  // intake and reorder stage, as seen at the queue
  // the intake registers push_valid under reset and pushes only after a cycle without queue_full
  always_ff @(posedge clk) begin
    last_rst_n <= rst_n;
    last_full <= reference_full;
  end

  // inputs count only in the low phase, which the rising edge samples
  always_comb begin
    if (!clk) begin
      if (first_step) begin
        assume (!rst_n);
      end
      if (push_valid) begin
        assume (last_rst_n && !last_full);
      end
      if (pop_valid) begin
        assume (reference_head_valid[pop_bag]);
      end
    end
  end

  // strengthening invariants for induction, on the reference copy and between the copies
`ifdef ORDER_QUEUE_INVARIANTS
  // the invariants hold in every step after the first, whose rising edge is in reset
  logic             checked;

  assign checked = !first_step;

  always_comb begin
    assert (!(first_step && clk));
  end

  // bag of the push that last took each entry, and the tail of that bag at the push
  logic [63:0][3:0] owner;
  logic [63:0][5:0] previous;
  logic [63:0]      live;
  logic [63:0]      linked;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      owner[u_reference.push_entry] <= push_bag;
      previous[u_reference.push_entry] <= u_reference.tail_entry[push_bag];
    end
  end

  assign live = ~u_reference.free_map;

  // a live entry has a successor unless it is the tail of its own open list
  for (genvar e = 0; e < 64; e++) begin : g_linked
    assign linked[e] = live[e] & ~(u_reference.list_valid[owner[e]] & (u_reference.tail_entry[owner[e]] == 6'(e)));
  end

  // a push finds a free entry, because the intake saw queue_full low a cycle before
  always_comb begin
    if (checked) begin
      assert (!(last_rst_n && !last_full) || |u_reference.free_map);
    end
  end

  // state that both copies write alike
  always_comb begin
    if (checked) begin
      assert (u_mutant.free_map == u_reference.free_map);
      assert (u_mutant.tail_entry == u_reference.tail_entry);
      assert (u_mutant.list_valid == u_reference.list_valid);
      assert (u_mutant.head_valid == u_reference.head_valid);
      assert (u_mutant.fill_valid == u_reference.fill_valid);
      assert (u_mutant.fill_bag == u_reference.fill_bag);
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_same_word
    always_comb begin
      if (checked) begin
        assert (u_mutant.u_ram.u_macro.memory[e][7:0] == u_reference.u_ram.u_macro.memory[e][7:0]);
      end
    end
  end

  // open lists, head cache and the fill after a pop
  for (genvar b = 0; b < 16; b++) begin : g_list
    always_comb begin
      if (checked) begin
        assert (u_mutant.g_list[b].cache == u_reference.g_list[b].cache);
        assert (!u_reference.head_valid[b] || u_reference.list_valid[b]);
        if (u_reference.list_valid[b]) begin
          assert (u_mutant.head_entry[b] == u_reference.head_entry[b]);
          assert (live[u_reference.head_entry[b]] && owner[u_reference.head_entry[b]] == 4'(b));
          assert (live[u_reference.tail_entry[b]] && owner[u_reference.tail_entry[b]] == 4'(b));
        end
      end
    end
  end

  always_comb begin
    if (checked && u_reference.fill_valid) begin
      assert (u_mutant.u_ram.u_macro.rdata_out[7:0] == u_reference.u_ram.u_macro.rdata_out[7:0]);
      assert (u_reference.list_valid[u_reference.fill_bag]);
      assert (!u_reference.head_valid[u_reference.fill_bag]);
    end
  end

  // links of entries with a successor agree and name a live entry of the same bag;
  // the successor's recorded tail points back, so no two entries share a successor
  for (genvar e = 0; e < 64; e++) begin : g_link
    always_comb begin
      if (checked && linked[e]) begin
        assert (u_mutant.next_entry[e] == u_reference.next_entry[e]);
        assert (live[u_reference.next_entry[e]]);
        assert (owner[u_reference.next_entry[e]] == owner[e]);
        // a successor is not the head of its bag while that bag's list is open
        assert (!u_reference.list_valid[owner[e]] || u_reference.next_entry[e] != u_reference.head_entry[owner[e]]);
        assert (previous[u_reference.next_entry[e]] == 6'(e));
      end
    end
  end

`endif

  // every output in every cycle
  always_comb begin
    if (!clk) begin
      assert (mutant_full == reference_full);
      assert (mutant_head_valid == reference_head_valid);
      assert (mutant_head_slot == reference_head_slot);
      assert (mutant_head_first == reference_head_first);
      assert (mutant_head_last == reference_head_last);
      assert (mutant_head_error == reference_head_error);
    end
  end

endmodule
