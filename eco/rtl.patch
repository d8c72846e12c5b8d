diff -ru a/rtl/cavally_egr.sv b/rtl/cavally_egr.sv
--- a/rtl/cavally_egr.sv
+++ b/rtl/cavally_egr.sv
@@ -129,6 +129,7 @@
   logic                 ev_err_range;
   logic                 ev_err_tag;
   logic                 ev_err_framing;
+  logic                 ev_err_reuse;
 
   logic                 bridge_start;
   logic [9:0]           bridge_address;
@@ -210,7 +211,8 @@
     .ev_share         (ev_share),
     .ev_err_reserved  (ev_err_reserved),
     .ev_err_table     (ev_err_table),
-    .ev_err_range     (ev_err_range)
+    .ev_err_range     (ev_err_range),
+    .ev_err_reuse     (ev_err_reuse)
   );
 
   egr_dup_filter u_dup_filter (
@@ -440,6 +442,7 @@
     .ev_err_range    (ev_err_range),
     .ev_err_tag      (ev_err_tag),
     .ev_err_framing  (ev_err_framing),
+    .ev_err_reuse    (ev_err_reuse),
     .desc_req        (desc_req),
     .desc_write      (desc_write),
     .desc_table      (desc_table),
diff -ru a/rtl/egr_ahb_regs.sv b/rtl/egr_ahb_regs.sv
--- a/rtl/egr_ahb_regs.sv
+++ b/rtl/egr_ahb_regs.sv
@@ -165,8 +165,10 @@
   assign bridge_address = word_address;
   assign bridge_write = write;
   // packed as valid, error clear bit 4, then the 46-bit descriptor word, whose
-  // upper base bits carry error clear bits 3 to 0
-  assign bridge_wdata = {hwdata[31], hwdata[4], hwdata[20:16], hwdata[12:8], hwdata[3:0], staged_low};
+  // upper base bits carry error clear bits 3 to 0 and, outside descriptor writes,
+  // whose bit 5 carries error clear bit 5
+  assign bridge_wdata = {hwdata[31], hwdata[4], hwdata[20:16], hwdata[12:8], hwdata[3:0], staged_low[31:6],
+                         is_desc ? staged_low[5] : hwdata[5], staged_low[4:0]};
 
   // descriptor low word staging
   always_ff @(posedge clk) begin
diff -ru a/rtl/egr_core_regs.sv b/rtl/egr_core_regs.sv
--- a/rtl/egr_core_regs.sv
+++ b/rtl/egr_core_regs.sv
@@ -19,6 +19,7 @@
   input  logic        ev_err_range,
   input  logic        ev_err_tag,
   input  logic        ev_err_framing,
+  input  logic        ev_err_reuse,
 
   output logic        desc_req,
   output logic        desc_write,
@@ -48,9 +49,9 @@
   logic [COUNTERS-1:0]       count_event;
   logic [31:0]               count [COUNTERS];
   logic [COUNTERS-1:0]       gclk_count;
-  logic [4:0]                error_event;
-  logic [4:0]                error_status;
-  logic [4:0]                error_clear;
+  logic [5:0]                error_event;
+  logic [5:0]                error_status;
+  logic [5:0]                error_clear;
   logic                      is_desc;
   logic [31:0]               register_choice [8];
   logic [31:0]               register_rdata;
@@ -69,7 +70,7 @@
       fetch_event <= ev_fetch;
       share_event <= ev_share;
       bag_event <= ev_bag_done;
-      error_event <= {ev_err_framing, ev_err_tag, ev_err_range, ev_err_table, ev_err_reserved};
+      error_event <= {ev_err_reuse, ev_err_framing, ev_err_tag, ev_err_range, ev_err_table, ev_err_reserved};
     end
   end
 
@@ -103,7 +104,7 @@
   end
 
   // error status, write one to clear; a new error wins over its clear
-  assign error_clear = (request_valid & request_write & (request_address == 10'h010)) ? {request_wdata[46], request_wdata[35:32]} : 5'b0;
+  assign error_clear = (request_valid & request_write & (request_address == 10'h010)) ? {request_wdata[5], request_wdata[46], request_wdata[35:32]} : 6'b0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -135,7 +136,7 @@
   end
 
   // read data, taken by the bridge with response_valid
-  assign register_choice[0] = {27'b0, error_status};
+  assign register_choice[0] = {26'b0, error_status};
   assign register_choice[7] = '0;
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_choice
diff -ru a/rtl/egr_intake.sv b/rtl/egr_intake.sv
--- a/rtl/egr_intake.sv
+++ b/rtl/egr_intake.sv
@@ -39,7 +39,8 @@
   output logic        ev_share,
   output logic        ev_err_reserved,
   output logic        ev_err_table,
-  output logic        ev_err_range
+  output logic        ev_err_range,
+  output logic        ev_err_reuse
 );
 
   localparam int FIFO_DEPTH = 4;
@@ -472,6 +473,7 @@
       ev_err_reserved <= 1'b0;
       ev_err_table <= 1'b0;
       ev_err_range <= 1'b0;
+      ev_err_reuse <= 1'b0;
     end else begin
       ev_lookup <= lk_valid & lk_ready;
       ev_fetch <= rq_valid & rq_ready;
@@ -479,6 +481,7 @@
       ev_err_reserved <= commit & d_lookup.err_reserved;
       ev_err_table <= commit & d_lookup.err_table;
       ev_err_range <= commit & d_lookup.err_range;
+      ev_err_reuse <= d_valid & d_bag_closed;
     end
   end
 
