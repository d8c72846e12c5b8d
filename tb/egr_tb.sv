`timescale 1ns / 1ps

module egr_tb;
  import egr_tb_pkg::*;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_OFFSET_NS = 0.377;
  localparam real RESET_NS = 40 * FABRIC_PERIOD_NS;

  real core_period_ns = 0.909;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_ns = 200000;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic         lk_valid = 1'b0;
  logic         lk_ready;
  logic [63:0]  lk_data = '0;
  logic         po_valid;
  logic         po_ready = 1'b0;
  logic [255:0] po_data;
  logic [3:0]   po_bag;
  logic         po_last;
  logic         rr_valid;
  logic         rr_ready;
  logic [255:0] rr_data;
  logic [4:0]   rr_tag;
  logic         rr_last;
  logic         rq_valid;
  logic         rq_ready;
  logic [47:0]  rq_addr;
  logic [4:0]   rq_tag;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cavally_egr dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_data       (lk_data),
    .po_valid      (po_valid),
    .po_ready      (po_ready),
    .po_data       (po_data),
    .po_bag        (po_bag),
    .po_last       (po_last),
    .rr_valid      (rr_valid),
    .rr_ready      (rr_ready),
    .rr_data       (rr_data),
    .rr_tag        (rr_tag),
    .rr_last       (rr_last),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_addr       (rq_addr),
    .rq_tag        (rq_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  egr_tb_dram u_dram (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .rq_valid (rq_valid),
    .rq_ready (rq_ready),
    .rq_addr  (rq_addr),
    .rq_tag   (rq_tag),
    .rr_valid (rr_valid),
    .rr_ready (rr_ready),
    .rr_data  (rr_data),
    .rr_tag   (rr_tag),
    .rr_last  (rr_last)
  );

  egr_tb_ahb u_ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  egr_tb_scoreboard u_sb (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .lk_valid (lk_valid),
    .lk_ready (lk_ready),
    .lk_data  (lk_data),
    .po_valid (po_valid),
    .po_ready (po_ready),
    .po_data  (po_data),
    .po_bag   (po_bag),
    .po_last  (po_last),
    .rr_valid (rr_valid),
    .rr_ready (rr_ready),
    .rr_data  (rr_data),
    .rr_tag   (rr_tag),
    .rr_last  (rr_last),
    .rq_valid (rq_valid),
    .rq_ready (rq_ready),
    .rq_addr  (rq_addr),
    .rq_tag   (rq_tag)
  );

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_OFFSET_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // errors and stimulus randomness
  int errors = 0;
  logic [63:0] rng = 64'h1;
  longint cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_sb.errors + u_ahb.errors;
  endfunction

  function automatic int random_below(input int limit);
    rng = mix64(rng);
    return (limit <= 0) ? 0 : int'(rng[62:32] % limit);
  endfunction

  function automatic logic [31:0] random_word();
    rng = mix64(rng);
    return rng[47:16];
  endfunction

  // lookup driver: a queue of words, or the workload generator
  logic [63:0] lookup_queue[$];
  int lookup_gap_percent = 0;
  bit lookup_stall = 1'b0;
  bit generator_on = 1'b0;
  bit reuse_armed = 1'b0;
  int reuse_bag = 0;
  logic [63:0] reuse_word = '0;

  // generator settings
  int gen_tables[$];
  int gen_bag_length = 12;
  int gen_reuse_percent = 5;
  int gen_error_percent = 0;
  int gen_bags = 16;
  int gen_remaining[16];
  int gen_closed[16];
  logic [63:0] gen_recent[16];
  int gen_open[$];

  initial begin
    for (int b = 0; b < 16; b++) begin
      gen_remaining[b] = 0;
      gen_closed[b] = 0;
      gen_recent[b] = '0;
    end
  end

  // rows of the table that are good under both descriptors while a rewrite is in flight, or -1
  function automatic int usable_log2(input int table_id);
    int rows_log2;
    if (!u_sb.desc[table_id].valid) return -1;
    rows_log2 = int'(u_sb.desc[table_id].log2_rows);
    if (u_sb.desc_pending[table_id]) begin
      if (!u_sb.desc_next[table_id].valid) return -1;
      if (int'(u_sb.desc_next[table_id].log2_rows) < rows_log2) rows_log2 = int'(u_sb.desc_next[table_id].log2_rows);
    end
    return rows_log2;
  endfunction

  function automatic bit generate_lookup(output logic [63:0] word);
    int choices[$];
    int bag;
    int table_id;
    int rows_log2;
    logic [31:0] index;
    logic [63:0] recent;
    bit last;
    for (int b = 0; b < gen_bags; b++)
      if (gen_remaining[b] > 0 || u_sb.done_per_bag[b] == gen_closed[b]) choices.push_back(b);
    if (choices.size() == 0 || gen_tables.size() == 0) return 1'b0;
    bag = choices[random_below(choices.size())];

    if (gen_remaining[bag] == 0) begin
      gen_remaining[bag] = 1 + random_below(gen_bag_length);
      gen_open.push_back(bag);
    end
    last = (gen_remaining[bag] == 1);

    table_id = gen_tables[random_below(gen_tables.size())];
    rows_log2 = usable_log2(table_id);
    index = random_word();
    if (rows_log2 >= 0 && rows_log2 < 32) index = index & ((32'd1 << rows_log2) - 32'd1);
    word = lookup_word(table_id, index, bag, last);
    if (random_below(100) < gen_reuse_percent) begin
      recent = gen_recent[random_below(16)];
      table_id = int'(recent[36:32]);
      rows_log2 = usable_log2(table_id);
      if (table_id inside {gen_tables} && rows_log2 >= 0 && {1'b0, recent[31:0]} < (33'd1 << rows_log2))
        word = lookup_word(table_id, recent[31:0], bag, last);
      else
        table_id = int'(word[36:32]);
    end else begin
      gen_recent[random_below(16)] = word;
    end
    rows_log2 = usable_log2(table_id);

    if (random_below(100) < gen_error_percent) begin
      case (random_below(3))
        0: word[63:42] = 22'(1) << random_below(22);
        1: word[36:32] = 5'd31;
        default: if (rows_log2 >= 0 && rows_log2 < 32 && !u_sb.desc_pending[table_id]) word[31:0] = 32'd1 << rows_log2;
      endcase
    end
    gen_remaining[bag]--;
    if (last) begin
      gen_closed[bag]++;
      foreach (gen_open[k]) begin
        if (gen_open[k] == bag) begin
          gen_open.delete(k);
          break;
        end
      end
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      lk_valid <= 1'b0;
      lookup_queue.delete();
      reuse_armed = 1'b0;
      gen_open.delete();
      for (int b = 0; b < 16; b++) begin
        gen_remaining[b] = 0;
        gen_closed[b] = u_sb.done_per_bag[b];
      end
    end else begin
      if (reuse_armed && po_valid && po_ready && po_last && po_bag == 4'(reuse_bag)) begin
        lookup_queue.push_front(reuse_word);
        reuse_armed = 1'b0;
      end
      if (!lk_valid || lk_ready) begin
        logic [63:0] word;
        lk_valid <= 1'b0;
        if (!lookup_stall && random_below(100) >= lookup_gap_percent) begin
          if (lookup_queue.size() > 0) begin
            lk_valid <= 1'b1;
            lk_data <= lookup_queue.pop_front();
          end else if (generator_on && generate_lookup(word)) begin
            lk_valid <= 1'b1;
            lk_data <= word;
          end
        end
      end
    end
  end

  // pooled output readiness
  int po_ready_percent = 100;
  bit po_stall = 1'b0;

  always @(posedge core_clk) po_ready <= core_rst_n && !po_stall && (random_below(100) < po_ready_percent);

  // port rules: valid held until ready, payload stable meanwhile
  logic previous_core_rst_n = 1'b0;
  logic previous_po_valid = 1'b0;
  logic previous_po_ready = 1'b0;
  logic [260:0] previous_po_payload = '0;
  logic previous_rq_valid = 1'b0;
  logic previous_rq_ready = 1'b0;
  logic [52:0] previous_rq_payload = '0;
  int core_reset_cycles = 0;
  int fabric_reset_cycles = 0;
  int core_live_cycles = 0;
  int fabric_live_cycles = 0;

  always @(posedge core_clk) begin
    previous_core_rst_n <= core_rst_n;
    previous_po_valid <= po_valid;
    previous_po_ready <= po_ready;
    previous_po_payload <= {po_data, po_bag, po_last};
    previous_rq_valid <= rq_valid;
    previous_rq_ready <= rq_ready;
    previous_rq_payload <= {rq_addr, rq_tag};
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
    core_live_cycles <= core_rst_n ? core_live_cycles + 1 : 0;

    if (core_rst_n && previous_core_rst_n) begin
      assert (!(previous_po_valid && !previous_po_ready) || (po_valid && {po_data, po_bag, po_last} == previous_po_payload))
      else fail("po_valid dropped or po_ payload changed before po_ready");
      assert (!(previous_rq_valid && !previous_rq_ready) || (rq_valid && {rq_addr, rq_tag} == previous_rq_payload))
      else fail("rq_valid dropped or rq_ payload changed before rq_ready");
    end

    // no port takes a transfer while the core domain is in reset; in test mode the pin acts at the first edge
    if (!core_rst_n && core_reset_cycles >= (test_mode ? 2 : 4)) begin
      assert (lk_ready === 1'b0 && rr_ready === 1'b0 && po_valid === 1'b0 && rq_valid === 1'b0)
      else fail("a core port is active during core reset");
    end

    // nothing unknown at the ports once reset has acted
    if (core_rst_n && core_live_cycles >= 8) begin
      assert (!$isunknown({lk_ready, rr_ready, po_valid, rq_valid}))
      else fail("unknown value on a core control output");
      assert (!po_valid || !$isunknown({po_data, po_bag, po_last}))
      else fail("unknown pooled beat");
      assert (!rq_valid || !$isunknown({rq_addr, rq_tag}))
      else fail("unknown request");
    end
  end

  always @(posedge fabric_clk) begin
    fabric_reset_cycles <= fabric_rst_n ? 0 : fabric_reset_cycles + 1;
    fabric_live_cycles <= fabric_rst_n ? fabric_live_cycles + 1 : 0;
    if (!fabric_rst_n && fabric_reset_cycles >= (test_mode ? 2 : 4)) begin
      assert (ahb_hreadyout === 1'b0)
      else fail("ahb_hreadyout is high during fabric reset");
    end
    if (fabric_rst_n && fabric_live_cycles >= 8) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
      else fail("unknown value on an AHB control output");
    end
  end

  // the partners of the core ports are reset with it
  always @(negedge core_rst_n) u_sb.flush();

  // helpers

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data, output bit okay);
    u_ahb.access(1'b0, addr, 32'h0, 3'd2, data, okay);
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data, output bit okay);
    logic [31:0] unused;
    u_ahb.access(1'b1, addr, data, 3'd2, unused, okay);
  endtask

  task automatic expect_read(input logic [31:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    bit okay;
    ahb_read(addr, data, okay);
    if (!okay) fail($sformatf("read of %h ended with ERROR", addr));
    else if (((data ^ expected) & mask) !== 32'h0)
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic expect_write(input logic [31:0] addr, input logic [31:0] data);
    bit okay;
    ahb_write(addr, data, okay);
    if (!okay) fail($sformatf("write of %h to %h ended with ERROR", data, addr));
  endtask

  task automatic expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit okay;
    u_ahb.access(write, addr, 32'h0000_0001, size, data, okay);
    if (okay) fail($sformatf("%s of %h, size %0d, ended OKAY, expected ERROR", write ? "write" : "read", addr, size));
  endtask

  function automatic logic [31:0] desc_lo_addr(input int table_id);
    return REG_DESC_BASE + 32'(8 * table_id);
  endfunction

  function automatic logic [31:0] desc_hi_addr(input int table_id);
    return REG_DESC_BASE + 32'(8 * table_id) + 32'h4;
  endfunction

  function automatic logic [31:0] desc_hi_word(input descriptor_t value);
    return {value.valid, 10'b0, value.hash_shift, 3'b0, value.log2_rows, 4'b0, value.base[35:32]};
  endfunction

  localparam logic [31:0] DESC_HI_MASK = 32'h801F_1F0F;

  function automatic descriptor_t make_descriptor(input int table_id, input int rows_log2, input int hash_shift,
                                                  input bit edge_values = 1'b0);
    descriptor_t value;
    value.valid = 1'b1;
    value.log2_rows = 5'(rows_log2);
    value.hash_shift = 5'(hash_shift);
    value.base = (36'(table_id + 1) << 30) | (edge_values ? 36'h2000_0000 : 36'h0) | 36'(random_word() & 32'h000F_FFFF);
    return value;
  endfunction

  task automatic write_descriptor(input int table_id, input descriptor_t value, input bit expect_okay = 1'b1);
    bit okay;
    ahb_write(desc_lo_addr(table_id), value.base[31:0], okay);
    if (!okay) fail($sformatf("DESC_LO write of table %0d ended with ERROR", table_id));
    u_sb.desc_begin(table_id, value);
    ahb_write(desc_hi_addr(table_id), desc_hi_word(value), okay);
    u_sb.desc_end(table_id, okay);
    if (okay != expect_okay) fail($sformatf("DESC_HI write of table %0d ended %s", table_id, okay ? "OKAY" : "with ERROR"));
  endtask

  task automatic check_descriptor(input int table_id);
    descriptor_t value;
    value = u_sb.desc[table_id];
    if (value.valid) expect_read(desc_lo_addr(table_id), value.base[31:0]);
    expect_read(desc_hi_addr(table_id), desc_hi_word(value), value.valid ? DESC_HI_MASK : 32'h8000_0000);
  endtask

  task automatic setup_tables(input int count, input int log2_min = 8, input int log2_max = 16);
    for (int t = 0; t < count; t++)
      write_descriptor(t, make_descriptor(t, log2_min + random_below(log2_max - log2_min + 1), random_below(13)));
  endtask

  function automatic logic [47:0] address_of(input int table_id, input logic [31:0] index);
    return request_address(u_sb.desc[table_id], index);
  endfunction

  task automatic push_lookup(input int table_id, input logic [31:0] index, input int bag, input bit last,
                             input logic [21:0] reserved = '0);
    lookup_queue.push_back(lookup_word(table_id, index, bag, last, reserved));
  endtask

  task automatic wait_offered(input int limit = 20000);
    int waited;
    waited = 0;
    while ((lookup_queue.size() > 0 || lk_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d lookups still wait to be accepted", lookup_queue.size() + 1));
  endtask

  task automatic wait_requests(input int count, input int limit = 5000);
    int waited;
    waited = 0;
    while (u_dram.pending_count() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d requests seen, %0d expected", u_dram.pending_count(), count));
  endtask

  // close every bag that is still open, then wait for all results
  task automatic drain(input int limit = 30000);
    int waited;
    generator_on = 1'b0;
    wait_offered();
    gen_open.delete();
    for (int b = 0; b < 16; b++) begin
      gen_remaining[b] = 0;
      if (u_sb.bag_is_open(b)) push_lookup(0, 32'h0, b, 1'b1, 22'h2);
    end
    u_dram.hold = 1'b0;
    u_dram.rq_stall = 1'b0;
    po_stall = 1'b0;
    wait_offered();
    waited = 0;
    while (!(u_sb.quiet() && u_dram.idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no drain: %0d bags open, %0d lookups, %0d rows outstanding, memory %s", u_sb.open_bags(),
                     u_sb.lookups.size(), u_sb.outstanding_fetches(), u_dram.idle() ? "idle" : "busy"));
    for (int b = 0; b < 16; b++) gen_closed[b] = u_sb.done_per_bag[b];
    core_cycles(8);
  endtask

  task automatic check_registers();
    expect_read(REG_LOOKUP_COUNT, 32'(u_sb.lookup_count));
    expect_read(REG_FETCH_COUNT, 32'(u_sb.fetch_count));
    expect_read(REG_SHARE_COUNT, 32'(u_sb.share_count));
    expect_read(REG_BAG_COUNT, 32'(u_sb.bag_count));
    expect_read(REG_ERR_LOOKUP_COUNT, 32'(u_sb.err_lookup_count));
    expect_read(REG_ERR_TAG_COUNT, 32'(u_sb.err_tag_count));
    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});
    if (u_sb.share_count + u_sb.fetch_count != u_sb.valid_lookup_count)
      fail($sformatf("%0d shares and %0d fetches for %0d good lookups", u_sb.share_count, u_sb.fetch_count,
                     u_sb.valid_lookup_count));
  endtask

  // resets start between clock edges, at the minimum length unless told otherwise
  task automatic pulse_core_reset(input real length_ns = RESET_NS);
    #(0.123);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input real length_ns = RESET_NS);
    #(0.211);
    fabric_rst_n = 1'b0;
    #(length_ns);
    fabric_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input real length_ns = RESET_NS);
    #(0.171);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic release_address(input logic [47:0] addr, input logic [3:0] pattern = 4'b1000);
    u_dram.release_row(addr, pattern);
  endtask

  // release a row and return the cycle of its last beat
  task automatic release_and_wait(input logic [47:0] addr, output longint last_beat);
    int waited;
    u_dram.release_row(addr);
    waited = 0;
    last_beat = -1;
    while (waited < 2000) begin
      @(posedge core_clk);
      waited++;
      if (!u_dram.is_pending(addr) && !u_dram.sending && u_sb.completed_of_address(addr) >= 0) begin
        last_beat = u_sb.completed_of_address(addr);
        break;
      end
    end
    if (last_beat < 0) fail($sformatf("row %h did not return", addr));
  endtask

  task automatic wait_bag_done(input int bag, input int count, input int limit = 3000);
    int waited;
    waited = 0;
    while (u_sb.done_per_bag[bag] < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("bag %0d did not complete", bag));
  endtask

  // sustained run: every bag busy, rows back in time, output always ready
  task automatic test_workload();
    int window_start;
    int window_end;
    longint start_cycle;
    longint end_cycle;
    real row_cycles;
    real start_ns;
    real end_ns;
    int idle_cycles;

    setup_tables(8, 12, 18);
    u_dram.latency_min = 20;
    u_dram.latency_max = 60;
    gen_tables = '{0, 1, 2, 3, 4, 5, 6, 7};
    gen_bag_length = 8;
    gen_reuse_percent = 3;
    generator_on = 1'b1;

    // a long window keeps the edge error of bursty accepts under 0.001 cycles a lookup
    window_start = u_sb.accepted_total + 200;
    window_end = u_sb.accepted_total + 8200;
    idle_cycles = 0;
    while (u_sb.accepted_total <= window_start) core_cycles(1);
    start_ns = $realtime;
    while (u_sb.accepted_total < window_end) begin
      core_cycles(1);
      if (!lk_valid) idle_cycles++;
    end
    end_ns = $realtime;
    start_cycle = u_sb.accept_cycle[window_start];
    end_cycle = u_sb.accept_cycle[window_end - 1];
    row_cycles = real'(end_cycle - start_cycle) / real'(window_end - 1 - window_start);
    $display("FIGURE row_cycles %0.3f", row_cycles);
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", end_ns);
    $display("sustained window: %0d lookups in %0d cycles, %0d bags done, no lookup offered in %0d cycles",
             window_end - 1 - window_start, end_cycle - start_cycle, u_sb.bag_count, idle_cycles);
  endtask

  // first pooled beat after the last beat of the bag's last row
  task automatic test_latency();
    logic [47:0] addr[8];
    longint last_beat;
    longint stalled_beat;
    int latency;
    int worst;
    int done;

    setup_tables(2, 10, 10);
    u_dram.hold = 1'b1;
    worst = 0;

    // one bag of three rows, the last row last
    push_lookup(0, 32'd11, 1, 1'b0);
    push_lookup(0, 32'd12, 1, 1'b0);
    push_lookup(0, 32'd13, 1, 1'b1);
    wait_offered();
    wait_requests(3);
    for (int k = 0; k < 3; k++) addr[k] = address_of(0, 32'd11 + 32'(k));
    release_and_wait(addr[0], last_beat);
    release_and_wait(addr[1], last_beat);
    core_cycles(60);
    done = u_sb.done_per_bag[1];
    release_and_wait(addr[2], last_beat);
    wait_bag_done(1, done + 1);
    latency = int'(u_sb.first_valid_of_bag[1] - last_beat);
    $display("latency, three rows: %0d cycles", latency);
    if (latency > worst) worst = latency;

    // a bag of one row, which is written without a read
    push_lookup(1, 32'd5, 2, 1'b1);
    wait_offered();
    wait_requests(1);
    core_cycles(20);
    done = u_sb.done_per_bag[2];
    release_and_wait(address_of(1, 32'd5), last_beat);
    wait_bag_done(2, done + 1);
    latency = int'(u_sb.first_valid_of_bag[2] - last_beat);
    $display("latency, one row: %0d cycles", latency);
    if (latency > worst) worst = latency;

    // A0, B0, A1 with B0 late: A finishes while B waits
    push_lookup(0, 32'd21, 3, 1'b0);
    push_lookup(0, 32'd22, 4, 1'b0);
    push_lookup(0, 32'd23, 3, 1'b1);
    push_lookup(0, 32'd24, 4, 1'b1);
    wait_offered();
    wait_requests(4);
    release_and_wait(address_of(0, 32'd21), last_beat);
    release_and_wait(address_of(0, 32'd24), last_beat);
    core_cycles(60);
    done = u_sb.done_per_bag[3];
    release_and_wait(address_of(0, 32'd23), last_beat);
    wait_bag_done(3, done + 1);
    latency = int'(u_sb.first_valid_of_bag[3] - last_beat);
    $display("latency, other bag's row late: %0d cycles", latency);
    if (latency > worst) worst = latency;
    core_cycles(100);
    if (u_sb.done_per_bag[4] != 0) fail("bag 4 completed before its first row returned");
    release_and_wait(address_of(0, 32'd22), last_beat);
    wait_bag_done(4, 1);

    // output stalled when the bag finishes
    push_lookup(1, 32'd31, 5, 1'b0);
    push_lookup(1, 32'd32, 5, 1'b1);
    push_lookup(1, 32'd33, 6, 1'b1);
    wait_offered();
    wait_requests(3);
    po_stall = 1'b1;
    release_and_wait(address_of(1, 32'd31), last_beat);
    release_and_wait(address_of(1, 32'd32), last_beat);
    stalled_beat = last_beat;
    release_and_wait(address_of(1, 32'd33), last_beat);
    core_cycles(80);
    if (u_sb.done_per_bag[5] != 0) fail("bag 5 left while po_ready was low");
    po_stall = 1'b0;
    wait_bag_done(6, 1);
    $display("latency, output stalled: bag 5 first beat presented %0d cycles after its last row beat",
             u_sb.first_valid_of_bag[5] - stalled_beat);

    $display("FIGURE latency_cycles %0d", worst);
    u_dram.hold = 1'b0;
  endtask

  // row starts at every gap; accumulator bank sharing and drains between rows
  task automatic run_gap_pattern(input int gap, input int pattern, input int table_id);
    int rows;
    int bags_used[$];
    logic [31:0] index[$];
    logic [31:0] hold_index;
    longint unused;

    rows = 6;
    hold_index = 32'(1000 + 100 * gap + 10 * pattern);
    if (pattern == 2) push_lookup(table_id, hold_index, 15, 1'b1);
    for (int k = 0; k < rows; k++) begin
      int bag;
      case (pattern)
        0: bag = 0;
        1: bag = k % 2;
        default: bag = 2 + k;
      endcase
      index.push_back(32'(100 * gap + 10 * pattern + k));
      push_lookup(table_id, index[k], bag, pattern == 2 || k >= rows - (pattern == 0 ? 1 : 2));
    end
    wait_offered();
    wait_requests(rows + (pattern == 2 ? 1 : 0));
    for (int k = 0; k < rows; k++) begin
      release_address(address_of(table_id, index[k]));
      core_cycles(8 + gap);
    end
    if (pattern == 2) begin
      release_and_wait(address_of(table_id, hold_index), unused);
      core_cycles(gap);
    end
    core_cycles(40);
  endtask

  // the reference arithmetic and address against the worked examples of the interface specification
  function automatic void check_reference();
    descriptor_t example;
    logic [31:0] sum;
    if (bf16_to_fp32(16'h0001) != 32'h0000_0000 || bf16_to_fp32(16'h8001) != 32'h8000_0000
        || bf16_to_fp32(16'h3F80) != 32'h3F80_0000)
      fail("reference BF16 to FP32 differs from the examples");
    if (fp32_to_bf16(32'h3F80_8000) != 16'h3F80 || fp32_to_bf16(32'h3F81_8000) != 16'h3F82
        || fp32_to_bf16(32'h3F80_8001) != 16'h3F81 || fp32_to_bf16(32'h3F7F_FFFF) != 16'h3F80
        || fp32_to_bf16(32'h7F7F_FFFF) != 16'h7F80 || fp32_to_bf16(32'h7FC0_0001) != 16'h7FC0
        || fp32_to_bf16(32'h8000_0000) != 16'h8000)
      fail("reference FP32 to BF16 differs from the examples");
    sum = fp32_add(fp32_add(bf16_to_fp32(16'h4B80), bf16_to_fp32(16'h3F80)), bf16_to_fp32(16'hCB80));
    if (fp32_to_bf16(sum) != 16'h0000) fail("reference sum of 2^24, 1.0, -2^24 is not 0x0000");
    sum = fp32_add(fp32_add(bf16_to_fp32(16'h4B80), bf16_to_fp32(16'hCB80)), bf16_to_fp32(16'h3F80));
    if (fp32_to_bf16(sum) != 16'h3F80) fail("reference sum of 2^24, -2^24, 1.0 is not 0x3F80");
    if (fp32_add(32'h8000_0000, 32'h8000_0000) != 32'h8000_0000 || fp32_add(32'h8000_0000, 32'h0000_0000) != 32'h0000_0000
        || fp32_add(32'h7F80_0000, 32'hFF80_0000) != 32'h7FC0_0000 || fp32_add(32'h7F7F_FFFF, 32'h7F7F_FFFF) != 32'h7F80_0000
        || fp32_add(32'h0080_0001, 32'h8080_0000) != 32'h0000_0000 || fp32_add(32'h3F80_0000, 32'h3380_0000) != 32'h3F80_0000
        || fp32_add(32'h3F80_0001, 32'h3380_0000) != 32'h3F80_0002)
      fail("reference FP32 addition differs from its rules");
    example = '0;
    example.valid = 1'b1;
    example.base = 36'h2_4680_0000;
    example.log2_rows = 5'd24;
    example.hash_shift = 5'd2;
    if (request_address(example, 32'h00A5_C3F7) != 48'h8C02_4725_C3F7)
      fail("reference request address differs from the example");
    if (lookup_error(64'h0000_0323_00A5_C3F7, example) != 0 || lookup_error(64'h0000_0323_0100_0000, example) != ERR_RANGE + 1)
      fail("reference checks differ from the example");
  endfunction

  task automatic test_gaps();
    descriptor_t example;
    check_reference();

    // the worked examples on the engine: the address, and a sum whose result shows the order
    example = '0;
    example.valid = 1'b1;
    example.base = 36'h2_4680_0000;
    example.log2_rows = 5'd24;
    example.hash_shift = 5'd2;
    write_descriptor(3, example);
    u_dram.fix_row(address_of(3, 32'h00A5_C3F7), 16'h4B80);
    u_dram.fix_row(address_of(3, 32'h00A5_C3F8), 16'h3F80);
    u_dram.fix_row(address_of(3, 32'h00A5_C3F9), 16'hCB80);
    u_dram.hold = 1'b1;
    lookup_queue.push_back(64'h0000_0323_00A5_C3F7 & ~64'h0000_0200_0000_0000);
    push_lookup(3, 32'h00A5_C3F8, 9, 1'b0);
    push_lookup(3, 32'h00A5_C3F9, 9, 1'b1);
    push_lookup(3, 32'h00A5_C3F7, 10, 1'b0);
    push_lookup(3, 32'h00A5_C3F9, 10, 1'b0);
    push_lookup(3, 32'h00A5_C3F8, 10, 1'b1);
    push_lookup(3, 32'h0100_0000, 11, 1'b1);
    wait_offered();
    wait_requests(3);
    if (!u_dram.is_pending(48'h8C02_4725_C3F7)) fail("no request for the example's address");
    drain();

    // sums that end one FP32 bit from a BF16 tie: 1 + 2^-8 + 2^(j-23) must round up, and a lost bit j gives the tie
    for (int j = 0; j < 15; j++) begin
      logic [31:0] index;
      index = 32'(100 + 4 * j);
      u_dram.fix_row(address_of(3, index), 16'h3F80);
      u_dram.fix_row(address_of(3, index + 1), 16'h3B80);
      u_dram.fix_row(address_of(3, index + 2), 16'(16'h3400 + 16'h0080 * j));
      u_dram.fix_row(address_of(3, index + 3), 16'h0000);
      for (int k = 0; k < 4; k++) push_lookup(3, index + 32'(k), j, k == 3);
    end
    drain();

    write_descriptor(0, make_descriptor(0, 16, 3));
    write_descriptor(1, make_descriptor(1, 16, 7, 1'b1));
    u_dram.hold = 1'b1;
    for (int gap = 0; gap <= 8; gap++)
      for (int pattern = 0; pattern < 3; pattern++) run_gap_pattern(gap, pattern, (gap + pattern) % 2);
    drain();

    // bags of edge values: infinities of both signs, NaN, overflow, flushed results
    u_dram.hold = 1'b0;
    u_dram.latency_min = 1;
    u_dram.latency_max = 40;
    for (int k = 0; k < 240; k++) push_lookup(1, 32'(5000 + k), k % 16, k >= 224);
    drain();

    // drains in idle cycles while rows start at random gaps
    u_dram.hold = 1'b0;
    u_dram.latency_min = 5;
    u_dram.latency_max = 200;
    u_dram.row_gap_percent = 40;
    po_ready_percent = 60;
    gen_tables = '{0, 1};
    gen_bag_length = 4;
    generator_on = 1'b1;
    while (u_sb.accepted_total < 500) begin
      lookup_gap_percent = random_below(90);
      core_cycles(50);
    end
    lookup_gap_percent = 0;
  endtask

  // bags that finish out of open order, drains, bag reuse
  task automatic test_order();
    longint unused;
    int done;

    setup_tables(4, 10, 14);
    write_descriptor(4, make_descriptor(4, 12, 2, 1'b1));

    // random bags, rows back far out of order, output stalls
    u_dram.latency_min = 5;
    u_dram.latency_max = 400;
    po_ready_percent = 70;
    gen_tables = '{0, 1, 2, 3, 4};
    gen_bag_length = 10;
    generator_on = 1'b1;
    while (u_sb.accepted_total < 400) begin
      core_cycles(10);
      if (random_below(8) == 0) check_descriptor(random_below(5));
    end
    drain();
    po_ready_percent = 100;

    // a finished bag waits behind the oldest while the lanes stay busy with later rows
    u_dram.latency_min = 5;
    u_dram.latency_max = 30;
    u_dram.hold_row(address_of(0, 32'd7));
    push_lookup(0, 32'd7, 0, 1'b1);
    wait_offered();
    wait_requests(1);
    push_lookup(1, 32'd1, 1, 1'b0);
    push_lookup(1, 32'd2, 1, 1'b1);
    for (int b = 2; b < 6; b++) push_lookup(2, 32'(b), b, 1'b0);
    core_cycles(50);
    for (int k = 0; k < 120; k++) push_lookup(2 + k % 2, 32'(100 + k), 2 + k % 4, 1'b0);
    core_cycles(200);
    release_and_wait(address_of(0, 32'd7), unused);
    wait_offered();
    for (int b = 2; b < 6; b++) push_lookup(3, 32'(500 + b), b, 1'b1);
    drain();

    // a bag number used again in the cycle after its last beat leaves
    for (int k = 0; k < 6; k++) begin
      done = u_sb.done_per_bag[9];
      push_lookup(0, 32'(40 + k), 9, 1'b0);
      push_lookup(1, 32'(40 + k), 9, 1'b1);
      reuse_word = lookup_word(2, 32'(60 + k), 9, k % 2 == 1);
      reuse_bag = 9;
      reuse_armed = 1'b1;
      wait_bag_done(9, done + 1);
      core_cycles(5);
      if (k % 2 == 0) push_lookup(3, 32'(70 + k), 9, 1'b1);
      wait_bag_done(9, done + 2);
    end

    // a lookup joins a bag in or near the cycle in which that bag's only queued lookup starts its row
    u_dram.latency_min = 1;
    u_dram.latency_max = 3;
    for (int bag = 0; bag < 16; bag++) begin
      for (int offset = 0; offset < 12; offset++) begin
        logic [31:0] index;
        index = 32'(400 + 16 * bag + offset);
        done = u_sb.done_per_bag[bag];
        u_dram.hold_row(address_of(1, index));
        push_lookup(1, index, bag, 1'b0);
        wait_offered();
        core_cycles(6);
        u_dram.release_row(address_of(1, index));
        core_cycles(offset);
        push_lookup(2, index, bag, 1'b1);
        wait_bag_done(bag, done + 1);
      end
    end

    // a lookup for a closed bag waits, and later bags open after it
    po_stall = 1'b1;
    push_lookup(0, 32'd80, 10, 1'b0);
    push_lookup(0, 32'd81, 10, 1'b1);
    push_lookup(0, 32'd82, 10, 1'b0);
    push_lookup(0, 32'd83, 11, 1'b1);
    push_lookup(0, 32'd84, 10, 1'b1);
    core_cycles(100);
    po_stall = 1'b0;
    wait_offered();
  endtask

  // sharing rules, descriptor rewrites, updated rows
  task automatic test_sharing();
    descriptor_t value;
    longint unused;
    bit okay;

    setup_tables(8, 10, 12);
    u_dram.hold = 1'b1;

    // a rewrite between two lookups of one row, with the same base: the second fetches again
    push_lookup(3, 32'd5, 0, 1'b0);
    wait_offered();
    wait_requests(1);
    value = u_sb.desc[3];
    write_descriptor(3, value);
    push_lookup(3, 32'd5, 0, 1'b1);
    wait_offered();
    wait_requests(2);
    core_cycles(20);
    if (u_dram.pending_count() != 2) fail("lookup after a descriptor rewrite did not fetch again");

    // the same with a new base
    push_lookup(2, 32'd9, 1, 1'b0);
    wait_offered();
    wait_requests(3);
    write_descriptor(2, make_descriptor(2, 10, 1));
    push_lookup(2, 32'd9, 1, 1'b1);
    wait_offered();
    wait_requests(4);
    u_dram.hold = 1'b0;
    drain();

    // an error lookup takes no slot: the same key, once valid, fetches
    u_dram.hold = 1'b1;
    push_lookup(9, 32'd7, 2, 1'b0);
    push_lookup(0, 32'd9, 2, 1'b0, 22'h100);
    wait_offered();
    write_descriptor(9, make_descriptor(9, 8, 0));
    write_descriptor(10, make_descriptor(10, 4, 0));
    push_lookup(10, 32'd20, 2, 1'b0);
    wait_offered();
    value = u_sb.desc[10];
    value.log2_rows = 5'd8;
    write_descriptor(10, value);
    push_lookup(9, 32'd7, 2, 1'b0);
    push_lookup(0, 32'd9, 2, 1'b0);
    push_lookup(10, 32'd20, 2, 1'b1);
    wait_offered();
    wait_requests(3);
    u_dram.hold = 1'b0;
    drain();

    // a shared row updated in memory after it returned: a later lookup fetches the new data
    u_dram.hold = 1'b1;
    push_lookup(0, 32'd101, 3, 1'b0);
    for (int k = 0; k < 4; k++) push_lookup(0, 32'd100, 3, 1'b0);
    wait_offered();
    wait_requests(2);
    core_cycles(20);
    release_and_wait(address_of(0, 32'd100), unused);
    core_cycles(10);
    u_dram.bump_version(address_of(0, 32'd100));
    push_lookup(0, 32'd100, 4, 1'b1);
    push_lookup(0, 32'd100, 3, 1'b1);
    wait_offered();
    wait_requests(2);
    u_dram.hold = 1'b0;
    drain();

    // a rewrite while lookups sit in intake with every slot taken
    u_dram.hold = 1'b1;
    for (int k = 0; k < 40; k++) push_lookup(4, 32'(200 + k), 4 + k % 4, 1'b0);
    wait_requests(32);
    core_cycles(100);
    if (u_dram.pending_count() != 32) fail($sformatf("%0d requests with 32 slots", u_dram.pending_count()));
    if (lk_ready) fail("lk_ready high with every slot taken and intake full");
    fork
      write_descriptor(4, make_descriptor(4, 12, 4));
      begin
        core_cycles(60);
        u_dram.hold = 1'b0;
      end
    join
    for (int k = 0; k < 40; k++) push_lookup(4, 32'(200 + k), 4 + k % 4, k >= 36);
    drain();

    // a descriptor changed by two writes while traffic runs; only the second commits
    u_dram.latency_min = 10;
    u_dram.latency_max = 80;
    gen_tables = '{5, 6};
    gen_reuse_percent = 30;
    generator_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      core_cycles(150);
      value = make_descriptor(5, 10 + round, 3 + round);
      if (value.log2_rows < u_sb.desc[5].log2_rows) value.log2_rows = u_sb.desc[5].log2_rows;
      ahb_write(desc_lo_addr(5), value.base[31:0], okay);
      if (!okay) fail("DESC_LO write ended with ERROR");
      core_cycles(150);
      u_sb.desc_begin(5, value);
      ahb_write(desc_hi_addr(5), desc_hi_word(value), okay);
      u_sb.desc_end(5, okay);
      if (!okay) fail("DESC_HI write ended with ERROR");
    end
    core_cycles(200);
    check_descriptor(5);
  endtask

  // errors, register map and counters
  task automatic test_errors();
    logic [31:0] first;
    logic [31:0] second;
    bit okay_first;
    bit okay_second;
    real nominal_period_ns;
    descriptor_t value;
    longint unused;
    int tag;

    // no table is valid after reset
    push_lookup(0, 32'd1, 0, 1'b0);
    push_lookup(1, 32'd2, 0, 1'b0);
    push_lookup(31, 32'd3, 0, 1'b1);
    wait_offered();
    wait_bag_done(0, 1);
    core_cycles(10);
    check_registers();
    for (int t = 0; t < 32; t += 7) expect_read(desc_hi_addr(t), 32'h0, 32'h8000_0000);

    // fabric registers and the descriptor window
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_STATUS, 32'h0, 32'h3);
    expect_write(desc_lo_addr(2), 32'h0123_4567);
    expect_read(REG_STATUS, 32'h2, 32'h3);
    value = make_descriptor(2, 9, 2);
    value.base[31:0] = 32'h0123_4567;
    u_sb.desc_begin(2, value);
    expect_write(desc_hi_addr(2), desc_hi_word(value));
    u_sb.desc_end(2, 1'b1);
    expect_read(REG_STATUS, 32'h0, 32'h3);
    check_descriptor(2);

    // a high word with no low word staged takes the staged register as it is
    value = make_descriptor(3, 11, 5);
    value.base[31:0] = 32'h0123_4567;
    u_sb.desc_begin(3, value);
    expect_write(desc_hi_addr(3), desc_hi_word(value));
    u_sb.desc_end(3, 1'b1);
    check_descriptor(3);
    setup_tables(2, 6, 6);

    // accesses that end with ERROR
    expect_error(1'b0, 32'h008);
    expect_error(1'b0, 32'h03C);
    expect_error(1'b0, 32'h05C);
    expect_error(1'b0, 32'h0FC);
    expect_error(1'b0, 32'h200);
    expect_error(1'b0, 32'hFFC);
    expect_error(1'b1, 32'h060);
    expect_error(1'b0, REG_ID, 3'd0);
    expect_error(1'b0, REG_ID, 3'd1);
    expect_error(1'b0, REG_LOOKUP_COUNT, 3'd1);
    expect_error(1'b1, desc_lo_addr(4), 3'd0);
    expect_error(1'b0, 32'h001);
    expect_error(1'b0, 32'h046);
    expect_error(1'b1, desc_hi_addr(5) + 32'h2);

    // writes to read-only registers end OKAY and change nothing
    expect_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE);
    expect_write(REG_LOOKUP_COUNT, 32'h0);
    expect_write(REG_BAG_COUNT, 32'hFFFF_FFFF);
    check_registers();

    // a write of the wrong size leaves the staged low word as it was
    value = make_descriptor(5, 9, 1);
    expect_write(desc_lo_addr(5), value.base[31:0]);
    expect_error(1'b1, desc_lo_addr(5), 3'd0);
    expect_error(1'b1, desc_lo_addr(5) + 32'h1);
    expect_read(REG_STATUS, 32'h2, 32'h3);
    u_sb.desc_begin(5, value);
    expect_write(desc_hi_addr(5), desc_hi_word(value));
    u_sb.desc_end(5, 1'b1);
    check_descriptor(5);

    // back-to-back transfers
    u_ahb.read_pair(REG_ID, REG_STATUS, first, second, okay_first, okay_second);
    if (!okay_first || first != ID_VALUE || !okay_second || second[0]) fail("back-to-back ID and STATUS reads");
    u_ahb.read_pair(REG_LOOKUP_COUNT, REG_ID, first, second, okay_first, okay_second);
    if (!okay_first || first != 32'(u_sb.lookup_count) || !okay_second || second != ID_VALUE)
      fail("back-to-back LOOKUP_COUNT and ID reads");
    u_ahb.read_pair(REG_FETCH_COUNT, REG_BAG_COUNT, first, second, okay_first, okay_second);
    if (!okay_first || first != 32'(u_sb.fetch_count) || !okay_second || second != 32'(u_sb.bag_count))
      fail("back-to-back FETCH_COUNT and BAG_COUNT reads");

    // pairs of core-register reads, the second launched while the bridge returns to idle, at drifting clock phases
    for (int k = 0; k < 24; k++) begin
      u_ahb.read_pair(k % 2 ? REG_LOOKUP_COUNT : REG_BAG_COUNT, k % 2 ? REG_ERR_LOOKUP_COUNT : REG_LOOKUP_COUNT,
                      first, second, okay_first, okay_second);
      if (!okay_first || !okay_second
          || first != 32'(k % 2 ? u_sb.lookup_count : u_sb.bag_count)
          || second != 32'(k % 2 ? u_sb.err_lookup_count : u_sb.lookup_count))
        fail($sformatf("back-to-back core-register reads %0d gave %0d and %0d", k, first, second));
      fabric_cycles(k % 3);
    end

    // with the core clock slower than the fabric clock the first read's acknowledge is still high when the second
    // read is ready to launch, as it is at speed when a synchronizer takes its third cycle
    nominal_period_ns = core_period_ns;
    core_period_ns = 3.0;
    core_cycles(4);
    for (int k = 0; k < 12; k++) begin
      u_ahb.read_pair(desc_hi_addr(2 + k % 2), desc_hi_addr(3 - k % 2), first, second, okay_first, okay_second);
      if (!okay_first || !okay_second
          || ((first ^ desc_hi_word(u_sb.desc[2 + k % 2])) & DESC_HI_MASK) != 32'h0
          || ((second ^ desc_hi_word(u_sb.desc[3 - k % 2])) & DESC_HI_MASK) != 32'h0)
        fail($sformatf("back-to-back descriptor reads %0d at a slow core clock gave %h and %h", k, first, second));
      fabric_cycles(k % 3);
    end
    core_period_ns = nominal_period_ns;
    core_cycles(4);

    // a transfer whose address phase falls in the last cycle of an ERROR response
    u_ahb.read_pair(32'h008, REG_ID, first, second, okay_first, okay_second);
    if (okay_first || !okay_second || second != ID_VALUE) fail("ID read right after an ERROR response");
    u_ahb.read_pair(32'h00C, REG_LOOKUP_COUNT, first, second, okay_first, okay_second);
    if (okay_first || !okay_second || second != 32'(u_sb.lookup_count)) fail("LOOKUP_COUNT read right after an ERROR response");
    u_ahb.read_pair(REG_LOOKUP_COUNT, 32'h001, first, second, okay_first, okay_second);
    if (!okay_first || first != 32'(u_sb.lookup_count) || okay_second) fail("unaligned read right after a LOOKUP_COUNT read");

    // error lookups in every position of a bag
    push_lookup(0, 32'd1, 1, 1'b0, 22'h1);
    push_lookup(0, 32'd2, 1, 1'b0);
    push_lookup(0, 32'd64, 1, 1'b0);
    push_lookup(0, 32'hFFFF_FFFF, 1, 1'b0);
    push_lookup(12, 32'd3, 1, 1'b0);
    push_lookup(1, 32'd4, 1, 1'b0, 22'h20_0000);
    push_lookup(1, 32'd5, 1, 1'b1, 22'h3F_FFFF);
    push_lookup(1, 32'd63, 2, 1'b0);
    push_lookup(20, 32'd0, 2, 1'b1);
    push_lookup(2, 32'd512, 3, 1'b1);
    push_lookup(0, 32'd9, 4, 1'b1);
    wait_offered();
    drain();
    check_registers();

    // a read of ERR_STATUS clears nothing, whatever data the last write left on the bus
    expect_write(REG_LOOKUP_COUNT, 32'h1F);
    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});
    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});

    // descriptor reads while lookups enter at one a cycle
    for (int k = 0; k < 60; k++) push_lookup(12 + k % 4, 32'(k), 7, k == 59);
    fork
      wait_offered();
      for (int k = 0; k < 4; k++) check_descriptor(k % 2);
    join
    drain();

    // write one to clear
    expect_write(REG_ERR_STATUS, 32'h1);
    u_sb.err_status[0] = 1'b0;
    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});
    expect_write(REG_ERR_STATUS, 32'h1F);
    u_sb.err_status = '0;
    expect_read(REG_ERR_STATUS, 32'h0);

    // beats for a free slot and for a slot whose row is complete are dropped
    u_dram.inject(5'd7, 4'b1000, 4);
    core_cycles(20);
    u_dram.hold = 1'b1;
    push_lookup(0, 32'd30, 5, 1'b0);
    push_lookup(0, 32'd31, 5, 1'b1);
    wait_offered();
    wait_requests(2);
    release_and_wait(address_of(0, 32'd31), unused);
    core_cycles(10);
    tag = u_sb.tag_of_address(address_of(0, 32'd31));
    u_dram.inject(5'(tag), 4'b0010, 2);
    core_cycles(10);
    tag = u_sb.tag_of_address(address_of(0, 32'd30));
    u_dram.inject(5'(tag + 1), 4'b0000, 1);
    core_cycles(10);
    release_and_wait(address_of(0, 32'd30), unused);
    wait_bag_done(5, 1);
    check_registers();

    // rr_last on the wrong beat: the beats still count
    push_lookup(1, 32'd40, 6, 1'b0);
    push_lookup(1, 32'd41, 6, 1'b1);
    wait_offered();
    wait_requests(2);
    release_address(address_of(1, 32'd40), 4'b0010);
    release_address(address_of(1, 32'd41), 4'b0000);
    wait_bag_done(6, 1);
    u_dram.hold = 1'b0;
    check_registers();

    // a stray first beat in every waiting slot counts as beat 0, so each row's fourth beat is dropped
    u_dram.hold = 1'b1;
    for (int k = 0; k < 32; k++) push_lookup(1, 32'(k), k % 16, 1'b0);
    wait_offered();
    wait_requests(32);
    core_cycles(20);
    for (int tag = 0; tag < 32; tag++) u_dram.inject(5'(tag), 4'b0000, 1);
    core_cycles(60);
    u_dram.hold = 1'b0;
    drain();
    check_registers();

    // random traffic with errors
    gen_tables = '{0, 1, 2, 3};
    gen_error_percent = 15;
    gen_reuse_percent = 20;
    u_dram.latency_min = 5;
    u_dram.latency_max = 60;
    generator_on = 1'b1;
    while (u_sb.accepted_total < 300) core_cycles(10);
  endtask

  task automatic read_either(input logic [31:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit okay;
    ahb_read(addr, data, okay);
    if (okay && data != expected) fail($sformatf("%s: read of %h gave %h, expected %h or ERROR", what, addr, data, expected));
  endtask

  // a core reset alone, in mid-traffic, with the memory side reset with it
  task automatic test_core_reset();
    logic [31:0] data;
    bit okay;
    longint unused;
    int done;

    for (int round = 0; round < 3; round++) begin
      setup_tables(6, 8, 14);
      u_dram.latency_min = 10;
      u_dram.latency_max = 150;
      po_ready_percent = 80;
      gen_tables = '{0, 1, 2, 3, 4, 5};
      gen_reuse_percent = 15;
      generator_on = 1'b1;
      core_cycles(400 + random_below(600));
      generator_on = 1'b0;

      // the last round at the minimum length; the others long enough for accesses during reset
      fork
        if (round == 1) begin
          fabric_cycles(2);
          pulse_core_reset(300.0);
        end else begin
          pulse_core_reset(round == 2 ? RESET_NS : 300.0);
        end
        begin
          if (round == 1) begin
            // a bridge access in flight when the reset starts
            ahb_read(REG_LOOKUP_COUNT, data, okay);
            if (okay) $display("read in flight at core reset ended OKAY with %0d", data);
          end
          fabric_cycles(6);
          expect_read(REG_STATUS, 32'h1, 32'h1);
          expect_error(1'b0, REG_LOOKUP_COUNT);
          if (round != 2) begin
            expect_error(1'b0, REG_ERR_STATUS);
            expect_error(1'b1, desc_hi_addr(0));
            expect_error(1'b0, desc_lo_addr(1));
          end
        end
      join
      expect_read(REG_ID, ID_VALUE);

      // the first cycle after the reset: a lookup to a table that is no longer valid, and a bridge read
      done = u_sb.done_per_bag[0];
      push_lookup(0, 32'd1, 0, 1'b1);
      fork
        read_either(REG_FETCH_COUNT, 32'h0, "first read after core reset");
        wait_offered();
      join
      wait_bag_done(0, done + 1);
      expect_read(REG_STATUS, 32'h0, 32'h1);
      for (int t = 0; t < 6; t++) expect_read(desc_hi_addr(t), 32'h0, 32'h8000_0000);
      check_registers();
    end

    // no row of the old slots is taken after the reset
    setup_tables(2, 8, 8);
    u_dram.hold = 1'b1;
    push_lookup(0, 32'd3, 1, 1'b0);
    push_lookup(0, 32'd4, 1, 1'b1);
    wait_offered();
    wait_requests(2);
    u_dram.inject(5'd9, 4'b1000, 4);
    core_cycles(10);
    u_dram.hold = 1'b0;
    drain();
    check_registers();

    // reset with the output stalled and rows held
    gen_tables = '{0, 1};
    generator_on = 1'b1;
    core_cycles(300);
    po_stall = 1'b1;
    u_dram.hold = 1'b1;
    core_cycles(200);
    generator_on = 1'b0;
    pulse_core_reset();
    po_stall = 1'b0;
    u_dram.hold = 1'b0;
    core_cycles(20);
    check_registers();
    setup_tables(2, 8, 8);
    gen_tables = '{0, 1};
    generator_on = 1'b1;
    core_cycles(500);
  endtask

  // a fabric reset alone: core traffic runs on, descriptors stay, bridge transfers end cleanly
  task automatic test_fabric_reset();
    int count_before;
    int done;
    descriptor_t old_value;
    descriptor_t new_value;
    descriptor_t seen;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    bit okay;
    bit okay_low;
    bit okay_high;

    setup_tables(4, 8, 14);
    u_dram.latency_min = 10;
    u_dram.latency_max = 120;
    gen_tables = '{0, 1, 2};
    gen_reuse_percent = 10;
    generator_on = 1'b1;
    core_cycles(300);

    // alone in mid-traffic, then an access in the first cycle after it
    pulse_fabric_reset();
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_STATUS, 32'h0, 32'h3);
    for (int t = 0; t < 4; t++) check_descriptor(t);
    check_descriptor(31);

    // a fabric reset in each cycle of a descriptor write through the bridge, then a read-back
    for (int step = 0; step < 14; step++) begin
      old_value = u_sb.desc[3];
      new_value = make_descriptor(3, 8 + step % 6, step % 13);
      new_value.base[35:32] = old_value.base[35:32] ^ 4'h1;
      expect_write(desc_lo_addr(3), new_value.base[31:0]);
      u_sb.desc_begin(3, new_value);
      fork
        ahb_write(desc_hi_addr(3), desc_hi_word(new_value), okay);
        begin
          fabric_cycles(step + 1);
          pulse_fabric_reset();
        end
      join
      fabric_cycles(1);
      check_descriptor(0);
      ahb_read(desc_lo_addr(3), low, okay_low);
      ahb_read(desc_hi_addr(3), high, okay_high);
      if (!okay_low || !okay_high) fail("descriptor read-back after a fabric reset ended with ERROR");
      seen = old_value;
      seen.base = {high[3:0], low};
      seen.log2_rows = high[12:8];
      seen.hash_shift = high[20:16];
      seen.valid = high[31];
      if (seen != old_value && seen != new_value)
        fail($sformatf("descriptor 3 is %h after a fabric reset in cycle %0d of its write: neither old %h nor new %h",
                       seen, step, old_value, new_value));
      if (okay && seen != new_value) fail($sformatf("write ended OKAY in step %0d but did not commit", step));
      $display("fabric reset %0d cycles into a descriptor write: %s, %s", step, okay ? "OKAY" : "ERROR",
               seen == new_value ? "committed" : "not committed");
      u_sb.desc_known(3, seen);
    end

    // shared bus: a transfer selected during fabric reset, and one pending when the reset begins
    u_ahb.shared_bus = 1'b1;
    fork
      pulse_fabric_reset();
      begin
        fabric_cycles(15);
        expect_error(1'b0, REG_ID);
      end
    join
    expect_read(REG_ID, ID_VALUE);
    fork
      expect_error(1'b0, REG_LOOKUP_COUNT);
      begin
        fabric_cycles(1);
        pulse_fabric_reset();
      end
    join
    fork
      begin
        fabric_cycles(20);
        expect_error(1'b1, desc_lo_addr(6));
      end
      pulse_fabric_reset();
    join
    expect_read(REG_STATUS, 32'h0, 32'h3);

    // shared bus: an address phase in each of the first cycles after the reset pin rises ends with ERROR
    // while the slave is still in reset, and is served normally after it
    for (int delay = 0; delay < 6; delay++) begin
      logic [31:0] id;
      fork
        pulse_fabric_reset();
        begin
          @(posedge fabric_rst_n);
          fabric_cycles(delay);
          ahb_read(REG_ID, id, okay);
          if (okay ? id != ID_VALUE : delay >= 4)
            fail($sformatf("ID read %0d cycles after a fabric reset ended %s with %h", delay, okay ? "OKAY" : "ERROR", id));
        end
      join
      expect_read(REG_ID, ID_VALUE);
    end
    u_ahb.shared_bus = 1'b0;
    expect_read(REG_ID, ID_VALUE);
    check_descriptor(0);
    core_cycles(200);

    // a fabric reset while a descriptor write waits in the core domain for the intake to empty;
    // the first access after the reset waits until the core side has finished that write
    drain();
    u_dram.hold = 1'b1;
    for (int k = 0; k < 40; k++) push_lookup(0, 32'(100 + k), k % 8, 1'b0);
    wait_requests(32);
    core_cycles(50);
    new_value = make_descriptor(3, 10, 2);
    expect_write(desc_lo_addr(3), new_value.base[31:0]);
    u_sb.desc_begin(3, new_value);
    fork
      begin
        ahb_write(desc_hi_addr(3), desc_hi_word(new_value), okay);
        if (okay) fail("descriptor write pending at a fabric reset ended OKAY");
        count_before = u_sb.lookup_count;
        ahb_read(REG_LOOKUP_COUNT, data, okay_low);
        if (!okay_low || int'(data) < count_before || int'(data) > u_sb.lookup_count)
          fail($sformatf("LOOKUP_COUNT read after a fabric reset gave %0d (%s), expected %0d to %0d", data,
                         okay_low ? "OKAY" : "ERROR", count_before, u_sb.lookup_count));
      end
      begin
        fabric_cycles(8);
        pulse_fabric_reset();
      end
      begin
        core_cycles(400);
        u_dram.hold = 1'b0;
      end
    join
    u_sb.desc_end(3, 1'b1);
    check_descriptor(3);

    // the same with the intake held by a lookup for a closed bag, whose output is let go at each offset after the reset
    drain();
    for (int offset = 0; offset < 16; offset++) begin
      po_stall = 1'b1;
      done = u_sb.done_per_bag[5];
      push_lookup(0, 32'(10 + offset), 5, 1'b1);
      push_lookup(0, 32'(40 + offset), 5, 1'b1);
      wait_offered();
      core_cycles(30);
      check_descriptor(0);
      new_value = make_descriptor(3, 9 + offset % 4, offset % 7);
      expect_write(desc_lo_addr(3), new_value.base[31:0]);
      u_sb.desc_begin(3, new_value);
      fork
        begin
          ahb_write(desc_hi_addr(3), desc_hi_word(new_value), okay);
          count_before = u_sb.lookup_count;
          ahb_read(REG_LOOKUP_COUNT, data, okay_low);
          if (!okay_low || int'(data) < count_before || int'(data) > u_sb.lookup_count)
            fail($sformatf("LOOKUP_COUNT read after a fabric reset gave %0d (%s), expected %0d to %0d", data,
                           okay_low ? "OKAY" : "ERROR", count_before, u_sb.lookup_count));
        end
        begin
          fabric_cycles(4);
          pulse_fabric_reset();
          fabric_cycles(offset);
          po_stall = 1'b0;
        end
      join
      u_sb.desc_end(3, 1'b1);
      check_descriptor(3);
      wait_bag_done(5, done + 2);
    end
  endtask

  // both resets together, at their minimum length, at random points of traffic
  task automatic test_both_resets();
    int done;
    for (int round = 0; round < 3; round++) begin
      setup_tables(4, 8, 12);
      u_dram.latency_min = 10;
      u_dram.latency_max = 100;
      gen_tables = '{0, 1, 2, 3};
      generator_on = 1'b1;
      core_cycles(200 + random_below(400));
      generator_on = 1'b0;
      if (round == 2) begin
        // overlapping, the core reset starting inside the fabric reset
        fork
          pulse_fabric_reset();
          begin
            #(37.3);
            pulse_core_reset();
          end
        join
      end else begin
        #(real'(random_below(1000)) * 0.001);
        pulse_both_resets();
      end
      done = u_sb.done_per_bag[3];
      push_lookup(1, 32'd2, 3, 1'b1);
      fork
        expect_read(REG_ID, ID_VALUE);
        wait_offered();
      join
      wait_bag_done(3, done + 1);
      check_registers();
    end
    setup_tables(4, 8, 12);
    gen_tables = '{0, 1, 2, 3};
    generator_on = 1'b1;
    core_cycles(400);

    // in test mode the pins drive both resets without the synchronizers
    drain();
    check_registers();
    test_mode = 1'b1;
    pulse_both_resets();
    setup_tables(2, 8, 8);
    gen_tables = '{0, 1};
    generator_on = 1'b1;
    core_cycles(300);
    drain();
    check_registers();
    test_mode = 1'b0;
    pulse_both_resets();
    setup_tables(2, 8, 8);
    generator_on = 1'b1;
    core_cycles(200);
  endtask

  // back-pressure on every port and every table full
  task automatic test_backpressure();
    longint unused;

    setup_tables(4, 10, 16);
    write_descriptor(4, make_descriptor(4, 14, 6, 1'b1));

    // random stalls everywhere
    po_ready_percent = 55;
    u_dram.rq_ready_percent = 50;
    u_dram.row_gap_percent = 30;
    u_dram.beat_gap_percent = 25;
    u_dram.latency_min = 1;
    u_dram.latency_max = 100;
    lookup_gap_percent = 25;
    gen_tables = '{0, 1, 2, 3, 4};
    gen_reuse_percent = 15;
    gen_error_percent = 3;
    generator_on = 1'b1;
    while (u_sb.accepted_total < 300) core_cycles(10);
    drain();
    po_ready_percent = 100;
    u_dram.rq_ready_percent = 100;
    u_dram.row_gap_percent = 0;
    u_dram.beat_gap_percent = 0;
    lookup_gap_percent = 0;
    gen_error_percent = 0;

    // every slot taken, twice, so that a slot lost in the first round shows in the second
    for (int round = 0; round < 2; round++) begin
      u_dram.hold = 1'b1;
      for (int k = 0; k < 40; k++) push_lookup(k % 4, 32'(300 + 50 * round + k), k % 16, 1'b0);
      wait_requests(32);
      core_cycles(100);
      if (u_dram.pending_count() != 32) fail($sformatf("%0d requests outstanding with 32 slots", u_dram.pending_count()));
      u_dram.hold = 1'b0;
      drain();
    end

    // rows shared four times in every slot, then every slot taken again: a slot whose count went wrong stays lost
    for (int round = 0; round < 3; round++) begin
      int singles;
      int hot_keys;
      singles = (round == 0) ? 0 : (round == 1) ? 16 : 28;
      hot_keys = 32 - singles;
      if (hot_keys * 4 + singles > 64) hot_keys = (64 - singles) / 4;
      u_dram.hold = 1'b1;
      for (int k = 0; k < singles; k++) push_lookup(1, 32'(600 + 100 * round + k), k % 16, 1'b0);
      for (int k = 0; k < 4 * hot_keys; k++) push_lookup(2, 32'(600 + 100 * round + k / 4), k % 16, 1'b0);
      wait_offered();
      core_cycles(50);
      u_dram.hold = 1'b0;
      drain();
    end
    u_dram.hold = 1'b1;
    for (int k = 0; k < 36; k++) push_lookup(3, 32'(500 + k), k % 16, 1'b0);
    wait_requests(32);
    core_cycles(50);
    if (u_dram.pending_count() != 32) fail($sformatf("%0d requests outstanding with 32 slots", u_dram.pending_count()));
    u_dram.hold = 1'b0;
    drain();

    // the order queue full of lookups that share one held row
    u_dram.hold = 1'b1;
    for (int k = 0; k < 64; k++) push_lookup(0, 32'd77, k % 4, 1'b0);
    for (int k = 0; k < 8; k++) push_lookup(1, 32'(80 + k), 4 + k, 1'b1);
    core_cycles(300);
    if (u_dram.pending_count() != 1) fail($sformatf("%0d requests for one shared row", u_dram.pending_count()));
    if (lookup_queue.size() == 0) fail("more than 64 lookups accepted while none was reduced");
    u_dram.hold = 1'b0;
    drain();

    // the request port stalled until the request FIFO fills
    u_dram.rq_stall = 1'b1;
    for (int k = 0; k < 24; k++) push_lookup(2, 32'(400 + k), k % 8, k >= 16);
    core_cycles(200);
    u_dram.rq_stall = 1'b0;
    drain();

    // the output stalled while bags finish
    po_stall = 1'b1;
    u_dram.latency_min = 5;
    u_dram.latency_max = 20;
    for (int k = 0; k < 40; k++) push_lookup(3, 32'(500 + k), k % 16, k >= 24);
    core_cycles(500);
    po_stall = 1'b0;
    drain();
  endtask

  // everything at once, with descriptor rewrites
  task automatic test_random();
    descriptor_t value;
    int table_id;

    setup_tables(6, 8, 14);
    write_descriptor(6, make_descriptor(6, 10, 4, 1'b1));
    u_dram.latency_min = 2 + random_below(10);
    u_dram.latency_max = 50 + random_below(250);
    u_dram.rq_ready_percent = 70 + random_below(31);
    u_dram.row_gap_percent = random_below(30);
    po_ready_percent = 60 + random_below(41);
    lookup_gap_percent = random_below(40);
    gen_tables = '{0, 1, 2, 3, 4, 5, 6};
    gen_bag_length = 1 + random_below(20);
    gen_reuse_percent = 25;
    gen_error_percent = 5;
    generator_on = 1'b1;
    while (u_sb.accepted_total < 600) begin
      core_cycles(200 + random_below(300));
      table_id = random_below(7);
      value = make_descriptor(table_id, 10 + random_below(5), random_below(13), table_id == 6);
      if (value.log2_rows < u_sb.desc[table_id].log2_rows) value.log2_rows = u_sb.desc[table_id].log2_rows;
      write_descriptor(table_id, value);
      check_descriptor(random_below(7));
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "gaps": test_gaps();
      "order": test_order();
      "sharing": test_sharing();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // run control
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    rng = mix64(64'(seed) ^ 64'hC0FF_EE00_0000_0000);
    u_dram.seed(seed);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    // both resets at their minimum length from the power-up state
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    u_ahb.check_enable = 1'b1;
    fabric_cycles(4);

    run_test(test_name);

    drain();
    check_registers();
    core_cycles(16);
    if (total_errors() == 0) begin
      $display("bench counts: %0d lookups, %0d fetches, %0d shares, %0d bags, %0d beats checked", u_sb.accepted_total,
               u_sb.misses_total, u_sb.hits_total, u_sb.bag_count, u_sb.beats_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  end

  // stop soon after the first error
  initial begin
    forever begin
      @(posedge core_clk);
      if (total_errors() > 0) break;
    end
    core_cycles(200);
    $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    $finish;
  end

  initial begin
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL %s: watchdog at %0d ns", test_name, watchdog_ns);
    $finish;
  end

endmodule
