diff -ru a/tb/egr_tb.sv b/tb/egr_tb.sv
--- a/tb/egr_tb.sv
+++ b/tb/egr_tb.sv
@@ -1089,7 +1089,7 @@
     // accesses that end with ERROR
     expect_error(1'b0, 32'h008);
     expect_error(1'b0, 32'h03C);
-    expect_error(1'b0, 32'h05C);
+    expect_error(1'b0, 32'h060);
     expect_error(1'b0, 32'h0FC);
     expect_error(1'b0, 32'h200);
     expect_error(1'b0, 32'hFFC);
@@ -1822,13 +1822,331 @@
     expect_reuse(1'b0, "a bag number used again in the first cycle after its last beat");
   endtask
 
+  // CTRL, with the scoreboard told when the write is in flight and when its response has come
+  task automatic write_ctrl(input logic [31:0] value, output bit okay);
+    u_sb.ctrl_begin();
+    ahb_write(REG_CTRL, value, okay);
+    u_sb.ctrl_end(okay, value[0]);
+  endtask
+
+  task automatic expect_ctrl_write(input logic [31:0] value);
+    bit okay;
+    write_ctrl(value, okay);
+    if (!okay) fail($sformatf("write of %h to CTRL ended with ERROR", value));
+  endtask
+
+  task automatic set_share_off(input bit value);
+    expect_ctrl_write({31'd0, value});
+  endtask
+
+  // read requests per row on rq_, counted while the CTRL checks ask for them
+  bit count_requests = 1'b0;
+  int row_requests[logic [47:0]];
+
+  always @(posedge core_clk) begin
+    if (count_requests && core_rst_n && rq_valid && rq_ready)
+      row_requests[rq_addr] = row_requests.exists(rq_addr) ? row_requests[rq_addr] + 1 : 1;
+  end
+
+  // the requests of one row against their number, or against a range where the outcome is free
+  task automatic expect_requests(input string step, input string row, input int table_id, input logic [31:0] index,
+                                 input int least, input int most);
+    logic [47:0] addr;
+    int count;
+    addr = address_of(table_id, index);
+    count = row_requests.exists(addr) ? row_requests[addr] : 0;
+    $display("%s: row %s, %0d read requests (%0d to %0d allowed)", step, row, count, least, most);
+    if (count < least || count > most)
+      fail($sformatf("%s: row %s (table %0d, index %0d) had %0d read requests, expected %0d to %0d", step, row, table_id,
+                     index, count, least, most));
+  endtask
+
+  task automatic read_counter(input logic [31:0] addr, output logic [31:0] value);
+    bit okay;
+    ahb_read(addr, value, okay);
+    if (!okay) fail($sformatf("counter read of %h ended with ERROR", addr));
+  endtask
+
+  task automatic check_counter_sum();
+    logic [31:0] lookups;
+    logic [31:0] fetches;
+    logic [31:0] shares;
+    logic [31:0] error_lookups;
+    read_counter(REG_LOOKUP_COUNT, lookups);
+    read_counter(REG_FETCH_COUNT, fetches);
+    read_counter(REG_SHARE_COUNT, shares);
+    read_counter(REG_ERR_LOOKUP_COUNT, error_lookups);
+    $display("counters: %0d lookups, %0d fetches, %0d shares, %0d error lookups", lookups, fetches, shares, error_lookups);
+    if (lookups != fetches + shares + error_lookups)
+      fail($sformatf("LOOKUP_COUNT %0d is not FETCH_COUNT %0d + SHARE_COUNT %0d + ERR_LOOKUP_COUNT %0d", lookups, fetches,
+                     shares, error_lookups));
+  endtask
+
+  // SHARE_OFF set while lookups wait at the filter, rq_ready held low across the write
+  task automatic share_off_rising();
+    logic [31:0] shares;
+
+    set_share_off(1'b0);
+    row_requests.delete();
+    u_dram.hold = 1'b1;
+
+    // B1 and E1 fetch with sharing on, so their slots can be shared until the write
+    push_lookup(1, 32'd20, 0, 1'b0);
+    push_lookup(1, 32'd21, 0, 1'b0);
+    wait_offered();
+    wait_requests(2);
+
+    // five misses fill the request register and FIFO, then A1 waits at the filter with E2 behind it
+    u_dram.rq_stall = 1'b1;
+    core_cycles(4);
+    for (int k = 0; k < 5; k++) push_lookup(0, 32'(100 + k), 1, 1'b0);
+    push_lookup(1, 32'd22, 2, 1'b0);
+    push_lookup(1, 32'd21, 2, 1'b0);
+    wait_offered();
+    core_cycles(20);
+    if (u_dram.pending_count() != 2) fail($sformatf("%0d requests with rq_ready low, expected 2", u_dram.pending_count()));
+
+    set_share_off(1'b1);
+    read_counter(REG_SHARE_COUNT, shares);
+
+    // taken after the response: each fetches its own row
+    push_lookup(1, 32'd20, 3, 1'b0);
+    push_lookup(1, 32'd22, 3, 1'b0);
+    push_lookup(1, 32'd23, 4, 1'b0);
+    push_lookup(1, 32'd23, 4, 1'b0);
+    push_lookup(1, 32'd23, 5, 1'b0);
+    push_lookup(1, 32'd21, 5, 1'b0);
+    core_cycles(20);
+    u_dram.rq_stall = 1'b0;
+    wait_offered();
+    core_cycles(40);
+
+    // E2 was taken before the response and may have shared E1's fetch
+    expect_requests("SHARE_OFF set", "B", 1, 32'd20, 2, 2);
+    expect_requests("SHARE_OFF set", "A", 1, 32'd22, 2, 2);
+    expect_requests("SHARE_OFF set", "C", 1, 32'd23, 3, 3);
+    expect_requests("SHARE_OFF set", "E", 1, 32'd21, 2, 3);
+    for (int k = 0; k < 5; k++) expect_requests("SHARE_OFF set", $sformatf("F%0d", k + 1), 0, 32'(100 + k), 1, 1);
+    u_dram.hold = 1'b0;
+    drain();
+    expect_read(REG_SHARE_COUNT, shares);
+    check_registers();
+
+    // S2 shares S1's fetch well before the write, and S3, the next lookup to issue a request, fetches after it
+    set_share_off(1'b0);
+    row_requests.delete();
+    u_dram.hold = 1'b1;
+    push_lookup(1, 32'd24, 12, 1'b0);
+    wait_offered();
+    wait_requests(1);
+    push_lookup(1, 32'd24, 12, 1'b0);
+    wait_offered();
+    core_cycles(20);
+    set_share_off(1'b1);
+    push_lookup(1, 32'd24, 12, 1'b1);
+    wait_offered();
+    wait_requests(2);
+    core_cycles(20);
+    expect_requests("SHARE_OFF set", "S", 1, 32'd24, 2, 2);
+    u_dram.hold = 1'b0;
+    drain();
+    check_registers();
+  endtask
+
+  // SHARE_OFF cleared while L1 waits at the filter, rq_ready held low across the write
+  task automatic share_off_falling();
+    set_share_off(1'b1);
+    row_requests.delete();
+    u_dram.hold = 1'b1;
+
+    // G1 fetches with sharing off, so its slot never becomes shareable
+    push_lookup(1, 32'd30, 6, 1'b0);
+    wait_offered();
+    wait_requests(1);
+
+    u_dram.rq_stall = 1'b1;
+    core_cycles(4);
+    for (int k = 0; k < 5; k++) push_lookup(0, 32'(110 + k), 7, 1'b0);
+    push_lookup(1, 32'd31, 8, 1'b0);
+    wait_offered();
+    core_cycles(20);
+    if (u_dram.pending_count() != 1) fail($sformatf("%0d requests with rq_ready low, expected 1", u_dram.pending_count()));
+
+    set_share_off(1'b0);
+
+    // L2 and G2 find only fetches of lookups taken before the response, so either outcome is correct for them;
+    // G3 then shares, and H2 and H3 share H1's fetch
+    push_lookup(1, 32'd31, 8, 1'b0);
+    push_lookup(1, 32'd30, 9, 1'b0);
+    push_lookup(1, 32'd30, 9, 1'b0);
+    push_lookup(1, 32'd32, 10, 1'b0);
+    push_lookup(1, 32'd32, 10, 1'b0);
+    push_lookup(1, 32'd32, 11, 1'b0);
+    core_cycles(20);
+    u_dram.rq_stall = 1'b0;
+    wait_offered();
+    core_cycles(40);
+
+    expect_requests("SHARE_OFF cleared", "G", 1, 32'd30, 1, 2);
+    expect_requests("SHARE_OFF cleared", "L", 1, 32'd31, 1, 2);
+    expect_requests("SHARE_OFF cleared", "H", 1, 32'd32, 1, 1);
+    for (int k = 0; k < 5; k++) expect_requests("SHARE_OFF cleared", $sformatf("F%0d", k + 1), 0, 32'(110 + k), 1, 1);
+    u_dram.hold = 1'b0;
+    drain();
+    check_registers();
+  endtask
+
+  // register CTRL and its switch SHARE_OFF
+  task automatic test_share_off();
+    logic [31:0] data;
+    logic [31:0] shares;
+    bit okay;
+    int done;
+    int target;
+
+    // reset value and read-back
+    expect_read(REG_CTRL, 32'h0);
+    set_share_off(1'b1);
+    expect_read(REG_CTRL, 32'h1);
+    expect_ctrl_write(32'hFFFF_FFFE);
+    expect_read(REG_CTRL, 32'h0);
+    expect_ctrl_write(32'hFFFF_FFFF);
+    expect_read(REG_CTRL, 32'h1);
+
+    // bit 0 of a CTRL write crosses in the bridge word where the clear of ERR_RESERVED does, so each write must
+    // leave the other register alone
+    done = u_sb.done_per_bag[0];
+    push_lookup(0, 32'd1, 0, 1'b1, 22'h1);
+    wait_offered();
+    wait_bag_done(0, done + 1);
+    core_cycles(10);
+    expect_ctrl_write(32'h1);
+    check_error_status();
+    clear_errors(32'h1);
+    check_error_status();
+    expect_read(REG_CTRL, 32'h1);
+
+    // a fabric reset alone leaves CTRL
+    pulse_fabric_reset();
+    expect_read(REG_CTRL, 32'h1);
+
+    // accesses to CTRL while the core domain is in reset end with ERROR, and the reset clears it
+    fork
+      pulse_core_reset(300.0);
+      begin
+        fabric_cycles(6);
+        expect_read(REG_STATUS, 32'h1, 32'h1);
+        expect_error(1'b1, REG_CTRL);
+        expect_error(1'b0, REG_CTRL);
+      end
+    join
+    fabric_cycles(8);
+    expect_read(REG_STATUS, 32'h0, 32'h1);
+    expect_read(REG_CTRL, 32'h0);
+
+    // a read and a write of CTRL starting in each fabric cycle after a core reset: ERROR while STATUS bit 0 is
+    // still set, served normally after it
+    for (int delay = 0; delay < 8; delay++) begin
+      for (int writing = 0; writing < 2; writing++) begin
+        expect_ctrl_write(32'h1);
+        pulse_core_reset();
+        fabric_cycles(delay);
+        if (writing == 1) begin
+          write_ctrl(32'h1, okay);
+          fabric_cycles(8);
+          expect_read(REG_CTRL, {31'd0, okay});
+        end else begin
+          ahb_read(REG_CTRL, data, okay);
+          if (okay && data != 32'h0) fail($sformatf("CTRL read %0d fabric cycles after a core reset gave %h", delay, data));
+        end
+        if (!okay && delay >= 7)
+          fail($sformatf("CTRL %s %0d fabric cycles after a core reset ended with ERROR", writing ? "write" : "read", delay));
+        fabric_cycles(8);
+      end
+    end
+
+    // both directions in mid-traffic with rq_ready held low
+    setup_tables(2, 10, 10);
+    count_requests = 1'b1;
+    share_off_rising();
+    share_off_falling();
+
+    // a core reset in mid-traffic with SHARE_OFF set: CTRL reads 0 after it and lookups share again
+    setup_tables(4, 8, 12);
+    set_share_off(1'b1);
+    u_dram.latency_min = 10;
+    u_dram.latency_max = 100;
+    gen_tables = '{0, 1, 2, 3};
+    gen_reuse_percent = 30;
+    generator_on = 1'b1;
+    core_cycles(300);
+    generator_on = 1'b0;
+    pulse_core_reset();
+    fabric_cycles(8);
+    expect_read(REG_STATUS, 32'h0, 32'h1);
+    expect_read(REG_CTRL, 32'h0);
+    setup_tables(2, 10, 10);
+    row_requests.delete();
+    u_dram.hold = 1'b1;
+    push_lookup(1, 32'd7, 1, 1'b0);
+    push_lookup(1, 32'd7, 1, 1'b1);
+    wait_offered();
+    core_cycles(20);
+    expect_requests("after a core reset with SHARE_OFF set", "R", 1, 32'd7, 1, 1);
+    u_dram.hold = 1'b0;
+    drain();
+    check_registers();
+    count_requests = 1'b0;
+
+    // random traffic with SHARE_OFF set, many rows repeated: none may share
+    setup_tables(4, 8, 12);
+    set_share_off(1'b1);
+    read_counter(REG_SHARE_COUNT, shares);
+    u_dram.latency_min = 5;
+    u_dram.latency_max = 80;
+    gen_tables = '{0, 1, 2, 3};
+    gen_bag_length = 6;
+    gen_reuse_percent = 40;
+    gen_error_percent = 4;
+    generator_on = 1'b1;
+    target = u_sb.accepted_total + 400;
+    while (u_sb.accepted_total < target) core_cycles(10);
+    drain();
+    read_counter(REG_SHARE_COUNT, data);
+    if (data != shares) fail($sformatf("SHARE_COUNT moved from %0d to %0d with SHARE_OFF set", shares, data));
+    check_registers();
+
+    // SHARE_OFF written at random points of traffic, in both directions, with rq_ready low at random and rows
+    // late, so that many fetches are in flight at each write
+    u_dram.rq_ready_percent = 60;
+    u_dram.latency_min = 40;
+    u_dram.latency_max = 200;
+    generator_on = 1'b1;
+    for (int round = 0; round < 12; round++) begin
+      core_cycles(50 + random_below(350));
+      set_share_off(round % 2 == 1);
+    end
+    drain();
+    u_dram.rq_ready_percent = 100;
+    check_registers();
+    expect_read(REG_CTRL, 32'h1);
+    set_share_off(1'b0);
+    check_counter_sum();
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
       "latency": test_latency();
       "gaps": test_gaps();
       "order": test_order();
-      "sharing": test_sharing();
+      // register CTRL is checked in the sharing run, because sign-off takes at most twelve runs
+      "sharing": begin
+        test_sharing();
+        drain();
+        check_registers();
+        test_share_off();
+      end
       "errors": test_errors();
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
diff -ru a/tb/egr_tb_pkg.sv b/tb/egr_tb_pkg.sv
--- a/tb/egr_tb_pkg.sv
+++ b/tb/egr_tb_pkg.sv
@@ -12,6 +12,7 @@
   localparam logic [31:0] REG_BAG_COUNT = 32'h050;
   localparam logic [31:0] REG_ERR_LOOKUP_COUNT = 32'h054;
   localparam logic [31:0] REG_ERR_TAG_COUNT = 32'h058;
+  localparam logic [31:0] REG_CTRL = 32'h05C;
   localparam logic [31:0] REG_DESC_BASE = 32'h100;
   localparam logic [31:0] ID_VALUE = 32'h4547_5231;
 
diff -ru a/tb/egr_tb_scoreboard.sv b/tb/egr_tb_scoreboard.sv
--- a/tb/egr_tb_scoreboard.sv
+++ b/tb/egr_tb_scoreboard.sv
@@ -41,6 +41,9 @@
     int epoch;
     int kind;
     int fetch;
+    bit fetch_only;
+    bit share_free;
+    int share_epoch;
   } lookup_t;
 
   typedef struct {
@@ -51,6 +54,8 @@
     longint completed;
     int beats;
     logic [255:0] data[4];
+    int share_epoch;
+    int previous;
   } fetch_t;
 
   typedef struct {
@@ -94,6 +99,12 @@
   bit reuse_unknown = 1'b0;
   int valid_lookup_count = 0;
 
+  // SHARE_OFF as written, a CTRL write in flight, and a count of the writes that have ended
+  bit share_off = 1'b0;
+  bit ctrl_pending = 1'b0;
+  int share_epoch = 0;
+  realtime ctrl_response_ns = -1.0;
+
   // bench-side figures
   longint cycle = 0;
   int accepted_total = 0;
@@ -172,6 +183,27 @@
     err_status = '0;
     reuse_unknown = 1'b0;
     valid_lookup_count = 0;
+    share_off = 1'b0;
+    share_epoch++;
+  endfunction
+
+  // a lookup still in the intake when a CTRL write begins may meet the filter on either side of it, and so may
+  // every lookup taken before the response, so all of them may share or fetch
+  function automatic void ctrl_begin();
+    ctrl_pending = 1'b1;
+    foreach (unclassified[i]) begin
+      lookups[unclassified[i]].share_free = 1'b1;
+      lookups[unclassified[i]].fetch_only = 1'b0;
+    end
+  endfunction
+
+  function automatic void ctrl_end(input bit okay, input bit value);
+    ctrl_pending = 1'b0;
+    if (okay) begin
+      share_off = value;
+      share_epoch++;
+      ctrl_response_ns = $realtime;
+    end
   endfunction
 
   function automatic bit quiet();
@@ -231,6 +263,9 @@
     lookups[lookup_id].fetch = candidate;
     share_count++;
     hits_total++;
+    if (lookups[lookup_id].fetch_only)
+      fail($sformatf("lookup %0d (%h) shared a fetch although it was taken after SHARE_OFF was set", lookup_id,
+                     lookups[lookup_id].word));
     if (candidate < 0) begin
       fail($sformatf("lookup %0d (%h) neither fetched nor shared a row in flight", lookup_id, lookups[lookup_id].word));
       return;
@@ -262,14 +297,17 @@
     int candidate;
     int other;
     if (lookups[lookup_id].ambiguous || !latest_fetch.exists(lookups[lookup_id].addr_old)) return 1'b0;
+    if (lookups[lookup_id].fetch_only || lookups[lookup_id].share_free) return 1'b0;
     candidate = latest_fetch[lookups[lookup_id].addr_old];
     if (fetches[candidate].completed >= 0 && fetches[candidate].completed < cycle) return 1'b0;
+    if (fetches[candidate].share_epoch != lookups[lookup_id].share_epoch) return 1'b0;
     other = fetches[candidate].lookup;
     if (!lookups.exists(other)) return 1'b1;
     return lookups[other].epoch == lookups[lookup_id].epoch && !lookups[other].ambiguous;
   endfunction
 
   function automatic bit can_share(input int lookup_id);
+    if (lookups[lookup_id].fetch_only) return 1'b0;
     if (latest_fetch.exists(lookups[lookup_id].addr_old)) return 1'b1;
     return lookups[lookup_id].ambiguous && latest_fetch.exists(lookups[lookup_id].addr_new);
   endfunction
@@ -278,17 +316,46 @@
     int candidate;
     int other;
     if (lookups[lookup_id].ambiguous || !latest_fetch.exists(lookups[lookup_id].addr_old)) return 1'b0;
+    if (lookups[lookup_id].fetch_only || lookups[lookup_id].share_free) return 1'b0;
     candidate = latest_fetch[lookups[lookup_id].addr_old];
     if (fetches[candidate].completed < 0 || lookups[lookup_id].accepted + SHARE_MARGIN > fetches[candidate].completed)
       return 1'b0;
+    if (fetches[candidate].share_epoch != lookups[lookup_id].share_epoch) return 1'b0;
     other = fetches[candidate].lookup;
     if (!lookups.exists(other)) return 1'b0;
     return lookups[other].epoch == lookups[lookup_id].epoch && !lookups[other].ambiguous;
   endfunction
 
+  // a lookup taken after SHARE_OFF was set must fetch, but its request may have been given to an earlier lookup of
+  // its row that was in flight across the write and shared instead; the two change places when the later one is
+  // found without a fetch
+  function automatic bit take_over(input int lookup_id);
+    int owner;
+    int previous;
+    if (!lookups[lookup_id].fetch_only) return 1'b0;
+    foreach (fetches[f]) begin
+      if (fetches[f].addr != lookups[lookup_id].addr_old || fetches[f].issued <= lookups[lookup_id].accepted) continue;
+      owner = fetches[f].lookup;
+      previous = fetches[f].previous;
+      if (!lookups.exists(owner) || !fetches.exists(previous)) continue;
+      if (!lookups[owner].share_free || lookups[owner].accepted >= lookups[lookup_id].accepted) continue;
+      if (fetches[previous].completed >= 0 && fetches[previous].completed + SHARE_MARGIN <= lookups[owner].accepted) continue;
+      lookups[owner].kind = KIND_HIT;
+      lookups[owner].fetch = previous;
+      share_count++;
+      hits_total++;
+      fetches[f].lookup = lookup_id;
+      lookups[lookup_id].kind = KIND_MISS;
+      lookups[lookup_id].fetch = f;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic void on_request(input logic [47:0] addr, input logic [4:0] tag);
     int position;
     int fallback;
+    int stuck;
     int lookup_id;
     fetch_t entry;
 
@@ -300,20 +367,36 @@
     // the first lookup of this row that could not share a fetch still in flight owns the request
     // a lookup accepted well before that fetch returned is taken as its sharer, unless no other lookup can own it;
     // every lookup passed over must have a row in flight to share
-    position = -1;
-    fallback = -1;
-    foreach (unclassified[i]) begin
-      if (address_matches(unclassified[i], addr) && !must_share(unclassified[i])) begin
-        if (fallback < 0) fallback = i;
-        if (!likely_shared(unclassified[i])) begin
-          position = i;
+    forever begin
+      position = -1;
+      fallback = -1;
+      stuck = -1;
+      foreach (unclassified[i]) begin
+        if (address_matches(unclassified[i], addr) && !must_share(unclassified[i])) begin
+          if (fallback < 0) fallback = i;
+          if (!likely_shared(unclassified[i])) begin
+            position = i;
+            break;
+          end
+        end
+        if (!can_share(unclassified[i])) begin
+          stuck = i;
           break;
         end
       end
-      if (!can_share(unclassified[i])) break;
+      if (position < 0) position = fallback;
+      if (position >= 0 || stuck < 0 || !take_over(unclassified[stuck])) break;
+      unclassified.delete(stuck);
     end
-    if (position < 0) position = fallback;
+    // nested, since reading a missing key would insert it
     if (position < 0) begin
+      if (stuck >= 0) begin
+        if (lookups[unclassified[stuck]].fetch_only) begin
+          fail($sformatf("lookup %0d (%h), taken after SHARE_OFF was set, has no request of its own before the request for %h",
+                         unclassified[stuck], lookups[unclassified[stuck]].word, addr));
+          return;
+        end
+      end
       fail($sformatf("request for %h, tag %0d, matches no lookup that had to fetch", addr, tag));
       return;
     end
@@ -327,6 +410,8 @@
     entry.issued = cycle;
     entry.completed = -1;
     entry.beats = 0;
+    entry.share_epoch = (lookups[lookup_id].fetch_only || lookups[lookup_id].share_free) ? -1 : lookups[lookup_id].share_epoch;
+    entry.previous = latest_fetch.exists(addr) ? latest_fetch[addr] : -1;
     fetches[next_fetch] = entry;
     latest_fetch[addr] = next_fetch;
     waiting_fetch[tag] = next_fetch;
@@ -362,6 +447,9 @@
     entry.error = error_old;
     entry.fetch = -1;
     entry.kind = (error_old != 0) ? KIND_ERROR : KIND_OPEN;
+    entry.share_free = ctrl_pending || $realtime == ctrl_response_ns;
+    entry.fetch_only = share_off && !entry.share_free;
+    entry.share_epoch = share_epoch;
 
     if (current_bag[bag] >= 0 && bags[current_bag[bag]].closed) reuse_unknown = 1'b1;
     if (!bag_is_open(bag)) begin
@@ -423,7 +511,7 @@
       lookup_id = members[k];
       if (lookups[lookup_id].kind == KIND_OPEN) begin
         remove_unclassified(lookup_id);
-        classify_hit(lookup_id);
+        if (!take_over(lookup_id)) classify_hit(lookup_id);
       end
       for (int e = 0; e < 64; e++) begin
         if (lookups[lookup_id].kind == KIND_ERROR || lookups[lookup_id].fetch < 0) begin
