diff -ru a/rtl/cavally_egr.sv b/rtl/cavally_egr.sv
--- a/rtl/cavally_egr.sv
+++ b/rtl/cavally_egr.sv
@@ -124,6 +124,7 @@
   logic                 ev_lookup;
   logic                 ev_fetch;
   logic                 ev_share;
+  logic                 share_off;
   logic                 ev_bag_done;
   logic                 ev_err_reserved;
   logic                 ev_err_table;
@@ -220,6 +221,7 @@
     .clk              (core_clk),
     .rst_n            (core_reset_n),
     .scan_en          (scan_en),
+    .share_off        (share_off),
     .lookup_valid     (lookup_valid),
     .lookup_table     (lookup_table),
     .lookup_index     (lookup_index),
@@ -453,7 +455,8 @@
     .desc_wvalid     (desc_wvalid),
     .desc_done       (desc_done),
     .desc_rdata      (desc_rdata),
-    .desc_rvalid     (desc_rvalid)
+    .desc_rvalid     (desc_rvalid),
+    .share_off       (share_off)
   );
 
   // scan chains are stitched after placement
diff -ru a/rtl/egr_ahb_regs.sv b/rtl/egr_ahb_regs.sv
--- a/rtl/egr_ahb_regs.sv
+++ b/rtl/egr_ahb_regs.sv
@@ -80,7 +80,7 @@
   // register decode
   assign is_id = word_address == 10'h000;
   assign is_status = word_address == 10'h001;
-  assign is_core_reg = (word_address >= 10'h010) & (word_address <= 10'h016);
+  assign is_core_reg = (word_address >= 10'h010) & (word_address <= 10'h017);
   assign is_desc = word_address[9:6] == 4'b0001;
   assign is_desc_high = is_desc & word_address[0];
   assign is_stage_write = is_desc & ~word_address[0] & write;
diff -ru a/rtl/egr_core_regs.sv b/rtl/egr_core_regs.sv
--- a/rtl/egr_core_regs.sv
+++ b/rtl/egr_core_regs.sv
@@ -28,7 +28,9 @@
   output logic        desc_wvalid,
   input  logic        desc_done,
   input  logic [45:0] desc_rdata,
-  input  logic        desc_rvalid
+  input  logic        desc_rvalid,
+
+  output logic        share_off
 );
 
   localparam int COUNTERS = 6;
@@ -56,6 +58,7 @@
   logic [31:0]               register_choice [8];
   logic [31:0]               register_rdata;
   logic [31:0]               desc_word;
+  logic                      ctrl_write;
 
   // event registers
   always_ff @(posedge clk) begin
@@ -114,6 +117,18 @@
     end
   end
 
+  // CTRL at 0x05C: bit 0 SHARE_OFF, loaded from bit 0 of the written word, which crosses in bit 32 of the
+  // request word as error clear bit 0 does
+  assign ctrl_write = request_valid & request_write & (request_address == 10'h017);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      share_off <= 1'b0;
+    end else if (ctrl_write) begin
+      share_off <= request_wdata[32];
+    end
+  end
+
   // descriptor access
   assign is_desc = request_address[9:6] == 4'b0001;
   assign desc_write = request_write;
@@ -137,7 +152,7 @@
 
   // read data, taken by the bridge with response_valid
   assign register_choice[0] = {26'b0, error_status};
-  assign register_choice[7] = '0;
+  assign register_choice[7] = {31'b0, share_off};
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_choice
     assign register_choice[i+1] = count[i];
diff -ru a/rtl/egr_dup_filter.sv b/rtl/egr_dup_filter.sv
--- a/rtl/egr_dup_filter.sv
+++ b/rtl/egr_dup_filter.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        share_off,
   input  logic        lookup_valid,
   input  logic [4:0]  lookup_table,
   input  logic [31:0] lookup_index,
@@ -100,9 +101,16 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         slot_valid[j] <= 1'b0;
-        shareable[j] <= 1'b0;
       end else begin
         slot_valid[j] <= slot_alloc[j] | (slot_valid[j] & ~last_reference);
+      end
+    end
+
+    // while SHARE_OFF is 1 no slot can be matched, and a slot allocated then never becomes shareable
+    always_ff @(posedge clk) begin
+      if (!rst_n | share_off) begin
+        shareable[j] <= 1'b0;
+      end else begin
         shareable[j] <= slot_alloc[j] | (shareable[j] & ~clear_share);
       end
     end
