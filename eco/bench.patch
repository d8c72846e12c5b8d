diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=fabric_reset +seed=1",
       "+test=both_resets +seed=1",
       "+test=backpressure +seed=1",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=reuse +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
diff -ru a/tb/egr_tb.sv b/tb/egr_tb.sv
--- a/tb/egr_tb.sv
+++ b/tb/egr_tb.sv
@@ -517,6 +517,11 @@
     core_cycles(8);
   endtask
 
+  // ERR_REUSE is left out while a lookup may have waited for its closed bag unseen by the bench
+  task automatic check_error_status();
+    expect_read(REG_ERR_STATUS, {26'd0, u_sb.err_status}, u_sb.reuse_unknown ? ~(32'd1 << ERR_REUSE) : '1);
+  endtask
+
   task automatic check_registers();
     expect_read(REG_LOOKUP_COUNT, 32'(u_sb.lookup_count));
     expect_read(REG_FETCH_COUNT, 32'(u_sb.fetch_count));
@@ -524,7 +529,7 @@
     expect_read(REG_BAG_COUNT, 32'(u_sb.bag_count));
     expect_read(REG_ERR_LOOKUP_COUNT, 32'(u_sb.err_lookup_count));
     expect_read(REG_ERR_TAG_COUNT, 32'(u_sb.err_tag_count));
-    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});
+    check_error_status();
     if (u_sb.share_count + u_sb.fetch_count != u_sb.valid_lookup_count)
       fail($sformatf("%0d shares and %0d fetches for %0d good lookups", u_sb.share_count, u_sb.fetch_count,
                      u_sb.valid_lookup_count));
@@ -1178,8 +1183,8 @@
 
     // a read of ERR_STATUS clears nothing, whatever data the last write left on the bus
     expect_write(REG_LOOKUP_COUNT, 32'h1F);
-    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});
-    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});
+    check_error_status();
+    check_error_status();
 
     // descriptor reads while lookups enter at one a cycle
     for (int k = 0; k < 60; k++) push_lookup(12 + k % 4, 32'(k), 7, k == 59);
@@ -1192,10 +1197,10 @@
     // write one to clear
     expect_write(REG_ERR_STATUS, 32'h1);
     u_sb.err_status[0] = 1'b0;
-    expect_read(REG_ERR_STATUS, {27'd0, u_sb.err_status});
+    check_error_status();
     expect_write(REG_ERR_STATUS, 32'h1F);
-    u_sb.err_status = '0;
-    expect_read(REG_ERR_STATUS, 32'h0);
+    u_sb.err_status[4:0] = '0;
+    check_error_status();
 
     // beats for a free slot and for a slot whose row is complete are dropped
     u_dram.inject(5'd7, 4'b1000, 4);
@@ -1695,6 +1700,128 @@
     end
   endtask
 
+  // ERR_STATUS with ERR_REUSE as expected, the other bits as the scoreboard has them
+  task automatic expect_reuse(input bit expected, input string what);
+    logic [31:0] data;
+    logic [31:0] wanted;
+    bit okay;
+    wanted = {26'd0, expected, u_sb.err_status[4:0]};
+    ahb_read(REG_ERR_STATUS, data, okay);
+    if (!okay) fail($sformatf("ERR_STATUS read ended with ERROR after %s", what));
+    else if (data !== wanted)
+      fail($sformatf("ERR_STATUS is %h, expected %h with ERR_REUSE %0d, after %s", data, wanted, expected, what));
+    u_sb.err_status[ERR_REUSE] = expected;
+    u_sb.reuse_unknown = 1'b0;
+  endtask
+
+  task automatic clear_errors(input logic [31:0] value);
+    expect_write(REG_ERR_STATUS, value);
+    u_sb.err_status = u_sb.err_status & ~value[5:0];
+  endtask
+
+  // lookups that wait for their closed bag, the clears and resets of ERR_REUSE, and the legal reuse edge
+  task automatic test_reuse();
+    logic [47:0] held;
+    int done;
+
+    setup_tables(2, 8, 8);
+    u_dram.latency_min = 5;
+    u_dram.latency_max = 20;
+    expect_reuse(1'b0, "reset");
+
+    // a lookup for a closed bag whose output is held
+    po_stall = 1'b1;
+    done = u_sb.done_per_bag[3];
+    push_lookup(0, 32'd1, 3, 1'b0);
+    push_lookup(0, 32'd2, 3, 1'b1);
+    push_lookup(1, 32'd3, 3, 1'b1);
+    wait_offered();
+    core_cycles(40);
+    expect_reuse(1'b1, "a lookup waiting for its closed bag");
+
+    // a write of one while the lookup still waits loses to the wait
+    clear_errors(32'h20);
+    expect_reuse(1'b1, "a write of one during the wait");
+    if (u_sb.done_per_bag[3] != done) fail("bag 3 left while po_ready was low");
+    po_stall = 1'b0;
+    wait_bag_done(3, done + 2);
+    core_cycles(10);
+    expect_reuse(1'b1, "the end of the wait");
+    check_registers();
+
+    // writes that leave the bit, one of them with bit 5 set in the staged DESC_LO word
+    expect_write(desc_lo_addr(0), 32'hFFFF_FFFF);
+    clear_errors(32'h0);
+    expect_reuse(1'b1, "a write of zero");
+    clear_errors(32'h1F);
+    expect_reuse(1'b1, "a write of one to bits 4 to 0");
+    clear_errors(32'h20);
+    expect_reuse(1'b0, "a write of one after the wait");
+
+    // a lookup right behind the closing lookup of its bag, whose row is held
+    held = address_of(0, 32'd10);
+    u_dram.hold_row(held);
+    done = u_sb.done_per_bag[5];
+    push_lookup(0, 32'd10, 5, 1'b1);
+    push_lookup(0, 32'd11, 5, 1'b1);
+    wait_offered();
+    core_cycles(30);
+    expect_reuse(1'b1, "a lookup right behind the closing lookup of its bag");
+    u_dram.release_row(held);
+    wait_bag_done(5, done + 2);
+    core_cycles(10);
+    clear_errors(32'h20);
+    expect_reuse(1'b0, "a write of one after the lookup behind the closing one");
+
+    // a fabric reset alone leaves the bit
+    po_stall = 1'b1;
+    done = u_sb.done_per_bag[6];
+    push_lookup(1, 32'd20, 6, 1'b1);
+    push_lookup(1, 32'd21, 6, 1'b1);
+    wait_offered();
+    core_cycles(30);
+    po_stall = 1'b0;
+    wait_bag_done(6, done + 2);
+    core_cycles(10);
+    pulse_fabric_reset();
+    expect_reuse(1'b1, "a fabric reset alone");
+    clear_errors(32'h20);
+    expect_reuse(1'b0, "a write of one after the fabric reset");
+
+    // a core reset clears the bit while a lookup waits, and the lookup is lost
+    po_stall = 1'b1;
+    push_lookup(0, 32'd30, 7, 1'b1);
+    push_lookup(0, 32'd31, 7, 1'b1);
+    wait_offered();
+    core_cycles(30);
+    expect_reuse(1'b1, "a lookup waiting before a core reset");
+    pulse_core_reset();
+    po_stall = 1'b0;
+    fabric_cycles(8);
+    expect_read(REG_STATUS, 32'h0, 32'h1);
+    expect_reuse(1'b0, "a core reset");
+    check_registers();
+
+    // the bag number used again in the first cycle after its fourth pooled beat
+    setup_tables(2, 8, 8);
+    for (int k = 0; k < 4; k++) begin
+      done = u_sb.done_per_bag[9];
+      if (k >= 2) push_lookup(0, 32'(40 + k), 9, 1'b0);
+      push_lookup(1, 32'(40 + k), 9, 1'b1);
+      reuse_word = lookup_word(0, 32'(60 + k), 9, k % 2 == 1);
+      reuse_bag = 9;
+      reuse_armed = 1'b1;
+      wait_bag_done(9, done + 1);
+      core_cycles(5);
+      if (u_sb.accept_cycle[u_sb.accept_cycle.size() - 1] != u_sb.last_done_cycle[9] + 1)
+        fail("the lookup for bag 9 was not taken in the first cycle after its last beat");
+      if (k % 2 == 0) push_lookup(1, 32'(70 + k), 9, 1'b1);
+      wait_bag_done(9, done + 2);
+    end
+    core_cycles(10);
+    expect_reuse(1'b0, "a bag number used again in the first cycle after its last beat");
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -1708,6 +1835,7 @@
       "both_resets": test_both_resets();
       "backpressure": test_backpressure();
       "random": test_random();
+      "reuse": test_reuse();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
diff -ru a/tb/egr_tb_pkg.sv b/tb/egr_tb_pkg.sv
--- a/tb/egr_tb_pkg.sv
+++ b/tb/egr_tb_pkg.sv
@@ -21,6 +21,7 @@
   localparam int ERR_RANGE = 2;
   localparam int ERR_TAG = 3;
   localparam int ERR_FRAMING = 4;
+  localparam int ERR_REUSE = 5;
 
   typedef struct packed {
     logic valid;
diff -ru a/tb/egr_tb_scoreboard.sv b/tb/egr_tb_scoreboard.sv
--- a/tb/egr_tb_scoreboard.sv
+++ b/tb/egr_tb_scoreboard.sv
@@ -89,7 +89,9 @@
   int bag_count = 0;
   int err_lookup_count = 0;
   int err_tag_count = 0;
-  logic [4:0] err_status = '0;
+  logic [5:0] err_status = '0;
+  // a lookup was taken for a bag that was closed and had not left, so ERR_REUSE may be set
+  bit reuse_unknown = 1'b0;
   int valid_lookup_count = 0;
 
   // bench-side figures
@@ -168,6 +170,7 @@
     err_lookup_count = 0;
     err_tag_count = 0;
     err_status = '0;
+    reuse_unknown = 1'b0;
     valid_lookup_count = 0;
   endfunction
 
@@ -360,6 +363,7 @@
     entry.fetch = -1;
     entry.kind = (error_old != 0) ? KIND_ERROR : KIND_OPEN;
 
+    if (current_bag[bag] >= 0 && bags[current_bag[bag]].closed) reuse_unknown = 1'b1;
     if (!bag_is_open(bag)) begin
       instance_entry.bag = bag;
       instance_entry.closed = 1'b0;
