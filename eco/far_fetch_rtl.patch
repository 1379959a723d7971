--- a/rtl/vdec.sv
+++ b/rtl/vdec.sv
@@ -143,6 +143,7 @@
   logic         mb_accept_set;
   logic         mb_retire;
   logic         mb_retire_set;
+  logic         far_fetch_pending;
   logic [127:0] luma_filter_set0;
   logic [127:0] luma_filter_set1;
   logic [127:0] chroma_filter_set0;
@@ -170,6 +171,7 @@
     .mb_accept_set        (mb_accept_set),
     .mb_retire            (mb_retire),
     .mb_retire_set        (mb_retire_set),
+    .far_fetch_pending    (far_fetch_pending),
     .luma_filter_set0     (luma_filter_set0),
     .luma_filter_set1     (luma_filter_set1),
     .chroma_filter_set0   (chroma_filter_set0),
@@ -371,7 +373,8 @@
     .read_x          (read_x),
     .read_far        (read_far),
     .far_data        (far_data),
-    .read_tag        (read_tag)
+    .read_tag        (read_tag),
+    .far_fetch_pending (far_fetch_pending)
   );
 
   for (genvar reference = 0; reference < 2; reference++) begin : g_window
--- a/rtl/vdec_regs.sv
+++ b/rtl/vdec_regs.sv
@@ -16,6 +16,7 @@
   input  logic         mb_accept_set,
   input  logic         mb_retire,
   input  logic         mb_retire_set,
+  input  logic         far_fetch_pending,
 
   output logic [127:0] luma_filter_set0,
   output logic [127:0] luma_filter_set1,
@@ -32,6 +33,7 @@
   localparam int SET_REGISTERS = 17;
   localparam logic [7:0] ADDRESS_CORE_STATUS = 8'h50;
   localparam logic [7:0] ADDRESS_MB_COUNT = 8'h51;
+  localparam logic [7:0] ADDRESS_FAR_FETCH_CYCLES = 8'h52;
 
   // reset values, register index B + 0 to B + 16
   localparam logic [SET_REGISTERS-1:0][31:0] SET_RESET = {
@@ -180,6 +182,16 @@
     end
   end
 
+  logic [31:0] far_fetch_cycles;
+
+  always_ff @(posedge clock) begin
+    if (core_reset) begin
+      far_fetch_cycles <= '0;
+    end else begin
+      far_fetch_cycles <= far_fetch_cycles + 32'(far_fetch_pending);
+    end
+  end
+
   // read data, held until the next access
   logic [31:0] read_value;
 
@@ -198,6 +210,9 @@
     if (register_address == ADDRESS_MB_COUNT) begin
       read_value = mb_count;
     end
+    if (register_address == ADDRESS_FAR_FETCH_CYCLES) begin
+      read_value = far_fetch_cycles;
+    end
   end
 
   always_ff @(posedge clock) begin
--- a/rtl/vdec_ring.sv
+++ b/rtl/vdec_ring.sv
@@ -99,7 +99,7 @@
     if (address >= 8'h30 && address <= 8'h40) begin
       core_access = 1'b1;
     end
-    if (address == 8'h50 || address == 8'h51) begin
+    if (address >= 8'h50 && address <= 8'h52) begin
       core_access = 1'b1;
     end
   end
--- a/rtl/vdec_winfill.sv
+++ b/rtl/vdec_winfill.sv
@@ -34,7 +34,9 @@
   output logic [1:0][6:0]          read_x,
   output logic [1:0]               read_far,
   output logic [1:0][255:0]        far_data,
-  output vdec_pkg::row_tag_t [1:0] read_tag
+  output vdec_pkg::row_tag_t [1:0] read_tag,
+
+  output logic                     far_fetch_pending
 );
 
   import vdec_pkg::*;
@@ -678,6 +680,53 @@
     end
   end
 
+  // far-row fetch tracking from the port events a cycle late: beats requested and beats taken since
+  // the last core reset count every beat, and a far row is open from its request until the beat
+  // at its place in that count is taken
+  logic        tracking;
+  logic        fill_ready_last;
+  logic        taken_since_reset;
+  logic        requested_since_reset;
+  logic [10:0] beats_requested;
+  logic [10:0] beats_taken;
+  logic [10:0] far_last_beat;
+  logic        far_open;
+
+  // beats owed from before a warm reset are all taken before the first new request
+  assign taken_since_reset = tracking & fill_ready_last & fill_hold_valid & requested_since_reset;
+
+  always_ff @(posedge clock) begin
+    if (core_reset) begin
+      tracking <= 1'b0;
+      fill_ready_last <= 1'b0;
+      requested_since_reset <= 1'b0;
+      beats_requested <= 11'd0;
+      beats_taken <= 11'd0;
+      far_last_beat <= 11'd0;
+      far_open <= 1'b0;
+      far_fetch_pending <= 1'b0;
+    end else begin
+      tracking <= 1'b1;
+      fill_ready_last <= fill_ready;
+      if (tracking & (sent_strip | sent_far)) begin
+        requested_since_reset <= 1'b1;
+        beats_requested <= beats_requested + (sent_strip ? 11'd96 : 11'd1);
+      end
+      if (taken_since_reset) begin
+        beats_taken <= beats_taken + 11'd1;
+      end
+
+      // a new far row keeps the count open over the beat of the one before it
+      if (tracking & sent_far) begin
+        far_last_beat <= beats_requested;
+        far_open <= 1'b1;
+      end else if (taken_since_reset & beats_taken == far_last_beat) begin
+        far_open <= 1'b0;
+      end
+      far_fetch_pending <= far_open;
+    end
+  end
+
   // strips that are still arriving, counted for each slot
   logic                 luma_landed_event;
   logic                 strip_landed_event;
