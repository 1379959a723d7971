--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -218,12 +218,14 @@
                      | mb.header_position << 32 | mb.coefficient_position << 48)
             records += [info, where] + model.reconstruct(mb, self.pictures)
 
+        self.far_rows = fetch.far_rows
         summary = [len(self.header_stream), len(self.coefficient_stream), len(self.mbs),
-                   len(fetch_entries), len(self.writes), len(self.paired), int(self.mismatch)]
+                   len(fetch_entries), len(self.writes), len(self.paired), int(self.mismatch),
+                   self.far_rows]
         base = os.path.join(OUTPUT, self.name)
         write_hex(base + ".info.hex", summary, 8,
                   "header beats, coefficient beats, macroblocks, fetch entries, register writes, "
-                  "paired macroblocks, sequence mismatch")
+                  "paired macroblocks, sequence mismatch, far-row requests")
         write_hex(base + ".hdr.hex", self.header_stream, 16)
         write_hex(base + ".coef.hex", self.coefficient_stream, 16)
         write_hex(base + ".mb.hex", records, 16,
@@ -445,7 +447,8 @@
     case = Case("warm_reset", 19, pictures)
     case.program(0, custom_set(case.rng), 0)
     case.sequence = 70
-    picture_row(case, 2, 24, kind="B", set_index=0, pictures=(1, 2), start=True, measure=0, first_x=8)
+    picture_row(case, 2, 24, kind="B", set_index=0, pictures=(1, 2), start=True, measure=0, first_x=8,
+                far_every=3)
     picture_row(case, 3, 12, kind="P", set_index=0, pictures=(0, 0), start=True, measure=0, first_x=40)
     held = next(mb for mb in case.mbs if mb.sequence == 100)
     held.blocks = case.blocks(held, list(range(6)))
@@ -456,15 +459,17 @@
     case = Case("lock_drop", 20, pictures)
     case.program(0, custom_set(case.rng, window_above=20), 0)
     picture_row(case, 1, 30, kind="P", set_index=0, pictures=(3, 3), start=True, measure=0, first_x=2,
-                far_every=11)
-    picture_row(case, 4, 20, kind="B", set_index=0, pictures=(0, 1), start=True, measure=0, first_x=50)
+                far_every=4)
+    picture_row(case, 4, 20, kind="B", set_index=0, pictures=(0, 1), start=True, measure=0, first_x=50,
+                far_every=5)
     return case.finish()
 
 
 def ring_reset(pictures):
     case = Case("ring_reset", 21, pictures)
     case.program(1, custom_set(case.rng, window_above=36, q_scale_type=1), 0)
-    picture_row(case, 2, 24, kind="B", set_index=1, pictures=(2, 0), start=True, measure=0, first_x=12)
+    picture_row(case, 2, 24, kind="B", set_index=1, pictures=(2, 0), start=True, measure=0, first_x=12,
+                far_every=4)
     case.cold_reset_sets()
     case.program(0, custom_set(case.rng, alternate_scan=1), 1)
     restart = len(case.mbs)
@@ -510,7 +515,8 @@
     for build in CASES:
         case = build(pictures)
         print(f"{case.name}: {len(case.mbs)} macroblocks, {len(case.paired)} paired, "
-              f"{len(case.header_stream)} header beats, {len(case.coefficient_stream)} coefficient beats")
+              f"{len(case.header_stream)} header beats, {len(case.coefficient_stream)} coefficient beats, "
+              f"{case.far_rows} far rows")
 
 
 if __name__ == "__main__":
--- a/model/vdec_model.py
+++ b/model/vdec_model.py
@@ -453,6 +453,7 @@
 
     def __init__(self):
         self.serial = 0
+        self.far_rows = 0
         self.cold_reset()
 
     def cold_reset(self):
@@ -489,6 +490,7 @@
         if mb.intra:
             return []
         requests = self.strip_requests(mb) + far_requests(mb)
+        self.far_rows += sum(1 for request in requests if request.far)
         issued = []
         for request in requests:
             issued.append((request, self.serial, self.parity))
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [7:0] NODE_INFO = 8'h03;
   localparam logic [7:0] CORE_STATUS = 8'h50;
   localparam logic [7:0] MB_COUNT = 8'h51;
+  localparam logic [7:0] FAR_FETCH_CYCLES = 8'h52;
 
   localparam logic [31:0] LOCK = 32'h01;
   localparam logic [31:0] LOCK_LOST = 32'h02;
@@ -377,6 +378,49 @@
     ring_check(STATUS, expected);
   endtask
 
+  // the core takes a read after the frame's last byte and before its response starts, and returns the far-row
+  // cycles counted up to four cycles before it takes the read
+  int far_reads /* verilator public */;
+  int far_reads_moving /* verilator public */;
+
+  task automatic check_far_fetch_cycles();
+    logic [31:0] count;
+    bit error;
+    longint lower;
+    longint upper;
+    ring_read(FAR_FETCH_CYCLES, count, error);
+    lower = u_fabric.far_cycles_at(ring_last_byte_cycle - 3);
+    upper = u_fabric.far_cycles_at(ring_response_cycle - 4);
+    far_reads++;
+    if (upper > lower) begin
+      far_reads_moving++;
+    end
+    if (error || longint'(count) < lower || longint'(count) > upper) begin
+      fail($sformatf("FAR_FETCH_CYCLES %0d (error %0d), expected %0d to %0d", count, error, lower, upper));
+    end
+  endtask
+
+  // reads in mid-traffic until the streams have run out
+  bit sampling /* verilator public */;
+
+  task automatic sample_far_fetch_cycles();
+    while (sampling && !finished) begin
+      check_far_fetch_cycles();
+      repeat (150) @(negedge clk_out_north);
+    end
+  endtask
+
+  task automatic run_stream_sampled();
+    sampling = 1'b1;
+    fork
+      begin
+        run_stream(-1);
+        sampling = 1'b0;
+      end
+      sample_far_fetch_cycles();
+    join
+  endtask
+
   // core status and the macroblock count, bounded by what the testbench saw around the read
   task automatic check_core_counts();
     logic [31:0] status;
@@ -404,6 +448,7 @@
         fail($sformatf("SET_IN_FLIGHT of set %0d is %0d, at most %0d expected", set_index, flight, most));
       end
     end
+    check_far_fetch_cycles();
   endtask
 
   function automatic bit work_done();
@@ -599,6 +644,7 @@
     case (condition_kind)
       0: return u_fabric.orders.size() >= value && fill_valid;
       1: return completed_since_reset >= value;
+      3: return u_fabric.orders.size() >= value && fill_valid && u_fabric.far_row_waiting();
       default: return source_position[0] > value && source_position[1] == source_limit[1];
     endcase
   endfunction
@@ -738,6 +784,10 @@
       fail($sformatf("%0d macroblocks and %0d fetch requests, the vectors have %0d and %0d", completed_total,
                      requests_total, paired_total, fetch_count));
     end
+    if (nominal && u_fabric.far_requests != far_row_total) begin
+      fail($sformatf("%0d far-row requests at the fetch port, the vectors have %0d", u_fabric.far_requests,
+                     far_row_total));
+    end
     check_core_counts();
     check_status(status_expected);
     u_ring.expect_quiet();
@@ -753,6 +803,8 @@
     end
     $display("info  %0d core cycles, %0d macroblocks checked, %0d fetch requests, %0d fill beats (%0d far rows)", cycle,
              completed_total, requests_total, u_fabric.strip_beats + u_fabric.far_beats, u_fabric.far_beats);
+    $display("info  %0d reads of FAR_FETCH_CYCLES, %0d of them while it moved, %0d far-row cycles since the last reset",
+             far_reads, far_reads_moving, u_fabric.far_cycles_at(cycle));
     if (errors > 0) begin
       $display("%0d errors", errors);
       $display("BENCH FAIL");
@@ -770,7 +822,11 @@
     logic [7:0] frame [$];
     ring_check(8'h04, 32'h0, 1'b1);
     ring_check(8'h25, 32'h0, 1'b1);
-    ring_check(8'h52, 32'h0, 1'b1);
+    ring_check(8'h53, 32'h0, 1'b1);
+    ring_write(8'h53, 32'h8765_4321, 1'b1);
+    ring_check(FAR_FETCH_CYCLES, 32'h0);
+    ring_write(FAR_FETCH_CYCLES, 32'hFFFF_FFFF);
+    ring_check(FAR_FETCH_CYCLES, 32'h0);
     ring_check(8'hFF, 32'h0, 1'b1);
     ring_write(8'h2A, 32'h1234_5678, 1'b1);
     ring_write(NODE_INFO, 32'hFFFF_FFFF);
@@ -828,7 +884,7 @@
     fabric_latency_max = 70;
     power_up();
     fork
-      run_stream(-1);
+      run_stream_sampled();
       stall_ports();
     join
     final_checks(LOCK);
@@ -854,15 +910,20 @@
     source_gap_percent[1] = 30;
   endtask
 
-  task automatic run_far(int latency, realtime progress);
-    fabric_latency_min = latency;
-    fabric_latency_max = latency;
+  task automatic run_far(int latency_min, int latency_max, int gap, realtime progress);
+    fabric_latency_min = latency_min;
+    fabric_latency_max = latency_max;
+    fill_gap_percent = gap;
     recon_ready_percent = 85;
     fetch_ready_percent = 80;
     progress_limit_ns = progress;
     power_up();
-    run_stream(-1);
+    run_stream_sampled();
     final_checks(LOCK);
+
+    // a write leaves the count as it is
+    ring_write(FAR_FETCH_CYCLES, ~32'(u_fabric.far_cycles_at(cycle)));
+    check_far_fetch_cycles();
   endtask
 
   task automatic run_latency();
@@ -892,6 +953,74 @@
     end
   endtask
 
+  // FAR_FETCH_CYCLES reads that a short warm reset meets just before the core takes them. The ring node raises
+  // its request about 45 ns after the frame's last byte, so a reset that starts 28 ns after it comes first, and
+  // a served read must count from that reset. The widths step by a quarter of a core cycle across the point
+  // where the request reaches the core as it leaves reset. Such a request is never served and is refused with
+  // zero, so the reads must include refused ones and served ones, the first taken in the second core cycle.
+  task automatic read_across_resets(bit lock);
+    int served;
+    int refused;
+    int limits [2];
+    logic [31:0] sticky;
+    served = 0;
+    refused = 0;
+    sticky = lock ? LOCK_LOST : 32'h0;
+
+    // the streams stand still meanwhile, so that the resets cost few macroblocks
+    limits = source_limit;
+    source_limit = source_position;
+    for (int step = 0; step < 12; step++) begin
+      realtime sent;
+      realtime width;
+      logic [31:0] count;
+      bit error;
+      longint upper;
+      width = 13.5 + 0.25 * real'(step);
+      sent = ring_last_byte_ns;
+      fork
+        ring_read(FAR_FETCH_CYCLES, count, error);
+        begin
+          wait (ring_last_byte_ns != sent);
+          #28.0;
+          if (!u_fabric.far_row_waiting()) begin
+            note("no far-row request outstanding at this reset");
+          end
+          if (lock) begin
+            drop_lock(width);
+          end else begin
+            pulse_reset(width);
+          end
+        end
+      join
+      upper = u_fabric.far_cycles_at(ring_response_cycle - 4);
+      if (error) begin
+        refused++;
+        if (count != 32'h0) begin
+          fail($sformatf("refused read of FAR_FETCH_CYCLES returned %h", count));
+        end
+        check_status(LOCK | CORE_IN_RESET_ACCESS | sticky);
+        ring_write(STATUS, CORE_IN_RESET_ACCESS | sticky);
+      end else begin
+        served++;
+        if (longint'(count) > upper) begin
+          fail($sformatf("FAR_FETCH_CYCLES %0d just after a %0.1f ns reset, expected at most %0d", count, width,
+                         upper));
+        end
+        if (lock) begin
+          check_status(LOCK | LOCK_LOST);
+          ring_write(STATUS, LOCK_LOST);
+        end
+      end
+    end
+    note($sformatf("%0d reads of FAR_FETCH_CYCLES served and %0d refused across a short reset", served, refused));
+    if (served == 0 || refused == 0) begin
+      fail("the reads of FAR_FETCH_CYCLES did not straddle the end of a short reset");
+    end
+    check_status(LOCK);
+    source_limit = limits;
+  endtask
+
   task automatic run_warm_reset();
     int target;
     int header_at;
@@ -902,25 +1031,32 @@
     source_gap_percent[1] = 5;
     power_up();
     stream_to(-1);
+    target = -1;
+    for (int macroblock = 0; macroblock < macroblock_count; macroblock++) begin
+      if (macroblock_header(macroblock)[7:0] == 8'd100) begin
+        target = macroblock;
+      end
+    end
 
-    // first: fetches outstanding and fill_valid held
-    wait_for(0, 2, 40000);
-    if (!(u_fabric.orders.size() >= 2 && fill_valid)) begin
-      fail("no fetches outstanding at the first reset");
+    // first: far-row and other fetches outstanding and fill_valid held
+    wait_for(3, 2, 40000);
+    if (!(u_fabric.orders.size() >= 2 && fill_valid && u_fabric.far_row_waiting())) begin
+      fail("no far-row fetches outstanding at the first reset");
     end
-    note($sformatf("rst_n pulsed with %0d requests outstanding", u_fabric.orders.size()));
+    note($sformatf("rst_n pulsed with %0d requests outstanding, %0d far-row cycles counted", u_fabric.orders.size(),
+                   u_fabric.far_cycles_at(cycle)));
     fork
       racing_access(1'b0, 8'h10);
       pulse_reset(72.0);
     join
+    check_far_fetch_cycles();
+
+    // short pulses in mid-fetch
+    wait_for(3, 1, 40000);
+    read_across_resets(1'b0);
+    check_far_fetch_cycles();
 
     // second: the header of macroblock 101 taken while coefficients of 100 still arrive
-    target = -1;
-    for (int macroblock = 0; macroblock < macroblock_count; macroblock++) begin
-      if (macroblock_header(macroblock)[7:0] == 8'd100) begin
-        target = macroblock;
-      end
-    end
     header_at = macroblock_header_position(target + 1);
     coefficient_at = macroblock_coefficient_position(target) + 2;
     source_limit[1] = coefficient_at;
@@ -965,12 +1101,14 @@
     power_up();
     stream_to(-1);
     wait_for(1, 3, 40000);
-    wait_for(0, 2, 40000);
-    note($sformatf("lock dropped for 3 ns with %0d requests outstanding", u_fabric.orders.size()));
+    wait_for(3, 2, 40000);
+    note($sformatf("lock dropped for 3 ns with %0d requests outstanding, %0d far-row cycles counted",
+                   u_fabric.orders.size(), u_fabric.far_cycles_at(cycle)));
     drop_lock(3.0);
     check_status(LOCK | LOCK_LOST);
     ring_write(STATUS, LOCK_LOST);
     check_status(LOCK);
+    check_far_fetch_cycles();
     wait_for(1, 12, 40000);
     wait_for(0, 2, 40000);
     note($sformatf("lock dropped for 1 us with %0d requests outstanding", u_fabric.orders.size()));
@@ -984,6 +1122,12 @@
     check_status(LOCK | LOCK_LOST | CORE_IN_RESET_ACCESS);
     ring_write(STATUS, LOCK_LOST | CORE_IN_RESET_ACCESS);
     check_status(LOCK);
+    check_far_fetch_cycles();
+
+    // short drops, the first in mid-fetch
+    wait_for(3, 1, 40000);
+    read_across_resets(1'b1);
+    check_far_fetch_cycles();
     wait_sources();
     wait_done();
     final_checks(LOCK);
@@ -999,19 +1143,23 @@
   endtask
 
   // cold reset in mid-traffic
-  task automatic assert_resets();
+  task automatic assert_ring_reset();
     @(negedge clk_out_north);
     #0.1;
     ring_rst_n = 1'b0;
-    rst_n = 1'b0;
     cause_pll = 1'b1;
-    cause_reset_pin = 1'b1;
     cause_started();
     core_reset(1'b1);
     u_fabric.flush();
     defaults();
   endtask
 
+  task automatic assert_resets();
+    assert_ring_reset();
+    rst_n = 1'b0;
+    cause_reset_pin = 1'b1;
+  endtask
+
   function automatic bit handshake_outputs(bit ready_level);
     return hdr_ready == ready_level && coef_ready == ready_level && fill_ready == ready_level && !fetch_valid
            && !recon_valid;
@@ -1063,12 +1211,18 @@
     ring_write(PLL_CONFIG, PLL_CONFIG_RESET);
     start_pll();
     check_status(LOCK);
+    check_far_fetch_cycles();
 
-    // cold reset in mid-traffic, with a scan excursion while both resets are low
+    // cold reset by ring_rst_n alone in mid-fetch, then a scan excursion once rst_n is low too
     wait_for(1, 8, 40000);
-    assert_resets();
+    wait_for(3, 1, 40000);
+    note($sformatf("ring_rst_n asserted with %0d requests outstanding, %0d far-row cycles counted",
+                   u_fabric.orders.size(), u_fabric.far_cycles_at(cycle)));
+    assert_ring_reset();
     frame = '{8'h21, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
     ring_drop(frame);
+    rst_n = 1'b0;
+    cause_reset_pin = 1'b1;
     paused = 1'b1;
     stop_ring_clock();
     scan_mode = 1'b1;
@@ -1106,6 +1260,7 @@
     ring_check(PLL_CONFIG, PLL_CONFIG_RESET);
     ring_write(PLL_CONFIG, 32'h0000_0130);
     start_pll();
+    check_far_fetch_cycles();
     measure_core_clock(48, 2);
     ring_write(PLL_CONFIG, PLL_CONFIG_RESET, 1'b1);
     check_status(LOCK | CONFIG_REFUSED | CORE_IN_RESET_ACCESS);
@@ -1241,6 +1396,11 @@
       test = "workload";
     end
     void'($value$plusargs("errors=%d", error_limit));
+    if ($value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = {cases_folder, "/"};
+    end else begin
+      cases_folder = "tests/cases/";
+    end
     trace_pairing = $test$plusargs("trace_pairing");
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
@@ -1253,6 +1413,9 @@
       random_state = 1;
     end
     pll_dec_test_pkg::force_unlock = 1'b0;
+    far_reads = 0;
+    far_reads_moving = 0;
+    sampling = 1'b0;
     ring_clock_running = 1'b1;
     scan_clock_running = 1'b0;
     rst_n = 1'b0;
@@ -1267,10 +1430,10 @@
       "workload": run_workload();
       "intra": run_intra();
       "backpressure": run_backpressure();
-      "far_pan": run_far(150, 40000.0);
-      "far_both": run_far(200, 20000.0);
-      "far_strip": run_far(70, 20000.0);
-      "chroma_beats": run_far(4, 20000.0);
+      "far_pan": run_far(100, 200, 20, 40000.0);
+      "far_both": run_far(150, 250, 35, 20000.0);
+      "far_strip": run_far(40, 100, 50, 20000.0);
+      "chroma_beats": run_far(4, 4, 0, 20000.0);
       "latency": run_latency();
       "warm_reset": run_warm_reset();
       "lock_drop": run_lock_drop();
--- a/tb/vdec_tb_fabric.sv
+++ b/tb/vdec_tb_fabric.sv
@@ -12,6 +12,8 @@
 
   import vdec_tb_pkg::*;
 
+  localparam int HISTORY = 8192;
+
   typedef struct {
     logic [35:0] request;
     int          picture;
@@ -31,6 +33,11 @@
   int last_fetch_epoch /* verilator public */;
   int strip_beats /* verilator public */;
   int far_beats /* verilator public */;
+  int far_requests /* verilator public */;
+  longint far_cycles /* verilator public */;
+  int far_epoch /* verilator public */;
+  longint history_count [HISTORY] /* verilator public */;
+  int history_epoch [HISTORY] /* verilator public */;
   bit trace_fetch;
 
   initial begin
@@ -46,6 +53,13 @@
     last_fetch_epoch = 0;
     strip_beats = 0;
     far_beats = 0;
+    far_requests = 0;
+    far_cycles = 0;
+    far_epoch = 0;
+    foreach (history_count[i]) begin
+      history_count[i] = 0;
+      history_epoch[i] = -1;
+    end
     trace_fetch = $test$plusargs("trace_fetch");
   end
 
@@ -71,6 +85,27 @@
     end
   endfunction
 
+  // a far-row request taken since the last core reset whose beat has not been taken yet
+  function automatic bit far_row_waiting();
+    foreach (orders[i]) begin
+      if (orders[i].request[35] && orders[i].epoch == epoch) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // cycles with a far-row request outstanding, counted since the last core reset up to a given cycle
+  function automatic longint far_cycles_at(longint at);
+    if (at >= cycle) begin
+      return (far_epoch == epoch) ? far_cycles : 0;
+    end
+    if (at < 0 || cycle - at >= HISTORY || history_epoch[at % HISTORY] != epoch) begin
+      return 0;
+    end
+    return history_count[at % HISTORY];
+  endfunction
+
   function automatic string request_text(logic [47:0] request);
     string kind;
     kind = "strip";
@@ -92,6 +127,9 @@
     end
     request_serial = (request_serial + 1) % 2048;
     requests_total++;
+    if (request[35]) begin
+      far_requests++;
+    end
 
     if (expected_fetch.size() == 0) begin
       fail($sformatf("fetch request not expected: %s", request_text(request)));
@@ -192,6 +230,17 @@
         last_progress_ns = $realtime;
       end
     end
+
+    // a cycle counts when a far row was requested in it or before, and its beat is taken after it
+    if (far_epoch != epoch) begin
+      far_epoch = epoch;
+      far_cycles = 0;
+    end
+    if (!paused && far_row_waiting()) begin
+      far_cycles++;
+    end
+    history_count[cycle % HISTORY] = far_cycles;
+    history_epoch[cycle % HISTORY] = epoch;
   endfunction
 
 endmodule
--- a/tb/vdec_tb_pkg.sv
+++ b/tb/vdec_tb_pkg.sv
@@ -48,6 +48,8 @@
   int write_count /* verilator public */;
   int paired_total /* verilator public */;
   bit mismatch_in_vectors /* verilator public */;
+  int far_row_total /* verilator public */;
+  string cases_folder;
 
   int header_owner [MAX_HEADER_BEATS] /* verilator public */;
   int coefficient_owner [MAX_COEFFICIENT_BEATS] /* verilator public */;
@@ -148,6 +150,8 @@
   int ring_completed /* verilator public */;
   logic [31:0] ring_result /* verilator public */;
   realtime ring_last_byte_ns /* verilator public */;
+  longint ring_last_byte_cycle /* verilator public */;
+  longint ring_response_cycle /* verilator public */;
   bit ring_error /* verilator public */;
 
   function automatic void ring_push(int kind, logic [7:0] bytes [$], bit checked, bit expect_error,
@@ -332,6 +336,8 @@
     ring_result = '0;
     ring_error = 1'b0;
     ring_last_byte_ns = 0.0;
+    ring_last_byte_cycle = 0;
+    ring_response_cycle = 0;
     for (int i = 0; i < MAX_MACROBLOCKS; i++) begin
       last_header_cycle[i] = -1;
       first_beat_cycle[i] = -1;
@@ -343,14 +349,14 @@
 
   task automatic load(string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {cases_folder, name};
     $readmemh({base, ".info.hex"}, summary);
     $readmemh({base, ".hdr.hex"}, header_beats);
     $readmemh({base, ".coef.hex"}, coefficient_beats);
     $readmemh({base, ".mb.hex"}, macroblock_words);
     $readmemh({base, ".fetch.hex"}, fetch_entries);
     $readmemh({base, ".regs.hex"}, register_writes);
-    $readmemh("tests/cases/pictures.hex", picture_words);
+    $readmemh({cases_folder, "pictures.hex"}, picture_words);
     header_count = int'(summary[0]);
     coefficient_count = int'(summary[1]);
     macroblock_count = int'(summary[2]);
@@ -358,6 +364,7 @@
     write_count = int'(summary[4]);
     paired_total = int'(summary[5]);
     mismatch_in_vectors = summary[6][0];
+    far_row_total = int'(summary[7]);
     if (macroblock_count == 0 || macroblock_count > MAX_MACROBLOCKS || header_count > MAX_HEADER_BEATS
         || coefficient_count > MAX_COEFFICIENT_BEATS || fetch_count > MAX_FETCH_ENTRIES
         || write_count > MAX_WRITES) begin
--- a/tb/vdec_tb_ring.sv
+++ b/tb/vdec_tb_ring.sv
@@ -17,12 +17,14 @@
   typedef struct {
     logic [7:0] bytes [$];
     longint     start;
+    longint     core_start;
   } frame_t;
 
   longint ring_cycle;
   longint last_byte_cycle;
   logic [7:0] receiving [$];
   longint receive_start;
+  longint receive_core_start;
   frame_t received [$];
 
   initial begin
@@ -31,6 +33,7 @@
     ring_cycle = 0;
     last_byte_cycle = 0;
     receive_start = 0;
+    receive_core_start = 0;
   end
 
   always @(posedge clock) begin
@@ -49,6 +52,7 @@
       end
       if (receiving.size() == 0) begin
         receive_start = ring_cycle;
+        receive_core_start = cycle;
       end
       receiving.push_back(out_data);
     end else if (receiving.size() > 0) begin
@@ -57,6 +61,7 @@
       end
       frame.bytes = receiving;
       frame.start = receive_start;
+      frame.core_start = receive_core_start;
       received.push_back(frame);
       receiving.delete();
     end
@@ -70,6 +75,7 @@
     end
     last_byte_cycle = ring_cycle;
     ring_last_byte_ns = $realtime;
+    ring_last_byte_cycle = cycle;
     @(negedge clock);
     in_frame = 1'b0;
     in_data = 8'(random_next());
@@ -109,6 +115,7 @@
     if (!arrived) begin
       fail($sformatf("no ring response to the %s of register %h", access_name(write), bytes[2]));
     end else begin
+      ring_response_cycle = frame.core_start;
       delay = frame.start - last_byte_cycle;
       if (delay < 1 || delay > 25) begin
         fail($sformatf("ring response %0d cycles after the last byte", delay));
