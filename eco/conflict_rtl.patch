--- a/rtl/vdec_regs.sv
+++ b/rtl/vdec_regs.sv
@@ -146,6 +146,26 @@
 
   assign status_clear = write_access && register_address == ADDRESS_CORE_STATUS && register_write_data[0];
 
+  // a write taken to a configuration set while SET_IN_FLIGHT of that set, as a
+  // read in the same cycle returns it, is nonzero; sticky, write 1 to clear
+  logic       set_write_conflict;
+  logic       conflict_clear;
+  logic [1:0] set_conflict;
+
+  assign conflict_clear = write_access && register_address == ADDRESS_CORE_STATUS && register_write_data[1];
+  assign set_conflict[0] = write_access && set_hit[0] && in_flight[0] != 8'd0;
+  assign set_conflict[1] = write_access && set_hit[1] && in_flight[1] != 8'd0;
+
+  always_ff @(posedge clock) begin
+    if (core_reset) begin
+      set_write_conflict <= 1'b0;
+    end else if (set_conflict != 2'b00) begin
+      set_write_conflict <= 1'b1;
+    end else if (conflict_clear) begin
+      set_write_conflict <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (core_reset) begin
       sequence_mismatch <= 1'b0;
@@ -205,7 +225,7 @@
       end
     end
     if (register_address == ADDRESS_CORE_STATUS) begin
-      read_value = {8'd0, in_flight[1], in_flight[0], 7'd0, sequence_mismatch};
+      read_value = {8'd0, in_flight[1], in_flight[0], 6'd0, set_write_conflict, sequence_mismatch};
     end
     if (register_address == ADDRESS_MB_COUNT) begin
       read_value = mb_count;
