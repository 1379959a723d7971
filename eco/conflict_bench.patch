--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -436,8 +436,10 @@
                      completed_since_reset));
     end
     ring_read(CORE_STATUS, status, error);
-    if (error || status[0] != mismatch_expected || status[7:1] != 7'd0 || status[31:24] != 8'd0) begin
-      fail($sformatf("CORE_STATUS %h (error %0d), SEQUENCE_MISMATCH expected %0d", status, error, mismatch_expected));
+    if (error || status[0] != mismatch_expected || status[1] != conflict_expected || status[7:2] != 6'd0
+        || status[31:24] != 8'd0) begin
+      fail($sformatf("CORE_STATUS %h (error %0d), SEQUENCE_MISMATCH expected %0d, SET_WRITE_CONFLICT %0d", status, error,
+                     mismatch_expected, conflict_expected));
     end
     for (int set_index = 0; set_index < 2; set_index++) begin
       int flight;
@@ -451,6 +453,415 @@
     check_far_fetch_cycles();
   endtask
 
+  // configuration writes against SET_IN_FLIGHT
+  function automatic void leave_unjudged(int set_index);
+    foreach (expected_output[i]) begin
+      if (int'(macroblock_header(expected_output[i])[29]) == set_index) begin
+        unjudged[expected_output[i]] = 1'b1;
+      end
+    end
+    if (!u_sink.idle() && int'(macroblock_header(u_sink.current)[29]) == set_index) begin
+      unjudged[u_sink.current] = 1'b1;
+    end
+  endfunction
+
+  task automatic read_core_status(output logic [31:0] status);
+    bit error;
+    ring_read(CORE_STATUS, status, error);
+    if (error || status[1] != conflict_expected || status[7:2] != 6'd0 || status[31:24] != 8'd0) begin
+      fail($sformatf("CORE_STATUS %h (error %0d), SET_WRITE_CONFLICT expected %0d", status, error, conflict_expected));
+    end
+  endtask
+
+  task automatic check_conflict();
+    logic [31:0] status;
+    read_core_status(status);
+  endtask
+
+  // A write of the value that a register already holds, while its set is in flight. The output is held from the
+  // read that finds the set in flight until the write is done, so that no macroblock of the set retires between.
+  task automatic raise_conflict(int set_index);
+    logic [7:0] address;
+    logic [31:0] status;
+    int ready_percent;
+    int tries;
+    address = 8'(16 + 32 * set_index + 8);
+    ready_percent = recon_ready_percent;
+    tries = 0;
+    forever begin
+      recon_ready_percent = 0;
+      @(negedge clk_out_north);
+      read_core_status(status);
+      if (status[8 + 8 * set_index +: 8] != 8'd0) begin
+        break;
+      end
+      recon_ready_percent = ready_percent;
+      tries++;
+      if (tries == 20 || finished) begin
+        fail($sformatf("set %0d was never in flight for a write", set_index));
+        return;
+      end
+      repeat (100) @(negedge clk_out_north);
+    end
+    leave_unjudged(set_index);
+    ring_write(address, core_shadow[address]);
+    leave_unjudged(set_index);
+    conflict_expected = 1'b1;
+    read_core_status(status);
+    recon_ready_percent = ready_percent;
+    note($sformatf("SET_WRITE_CONFLICT raised by a write to set %0d with %0d macroblocks of it in flight", set_index,
+                   status[8 + 8 * set_index +: 8]));
+  endtask
+
+  function automatic int coefficient_end(int macroblock);
+    for (int next = macroblock + 1; next < macroblock_count; next++) begin
+      if (macroblock_coefficient_position(next) != ABSENT) begin
+        return macroblock_coefficient_position(next);
+      end
+    end
+    return coefficient_count;
+  endfunction
+
+  // The macroblock waits with its header taken and its coefficient start beat held back. An access is queued on a
+  // fixed phase of the ring clock, and the start beat transfers a given number of core cycles later. The core
+  // takes every access queued this way the same number of cycles after it is queued, because the ring and core
+  // clocks keep their phase, so a read and a write with the same offset meet the pairing in the same cycle. The
+  // output stays held until release_macroblock.
+  task automatic timed_access(int macroblock, bit write, logic [7:0] address, logic [31:0] data, int offset);
+    longint queued;
+    recon_ready_percent = 0;
+    source_limit[0] = macroblock_header_position(macroblock) + header_beat_count(macroblock);
+    repeat (40) @(negedge clk_out_north);
+    ring_wait();
+    do begin
+      @(negedge ring_master_clock);
+    end while (u_ring.ring_cycle % 4 != 0 || u_ring.ring_cycle < u_ring.last_byte_cycle + 33);
+    #0.1;
+    queued = cycle;
+    ring_access(write, address, data, 1'b0, 1'b0, '0);
+    while (cycle < queued + offset - 1) begin
+      @(negedge clk_out_north);
+    end
+    #0.05;
+    source_limit[1] = coefficient_end(macroblock);
+    ring_wait();
+    if (coefficient_start_cycle[macroblock] != queued + offset) begin
+      fail($sformatf("coefficient start beat of %s taken in cycle %0d, planned for %0d", describe(macroblock),
+                     coefficient_start_cycle[macroblock], queued + offset));
+    end
+  endtask
+
+  task automatic release_macroblock(inout int macroblock, input int ready_percent);
+    recon_ready_percent = ready_percent;
+    wait_sources();
+    wait_done();
+    repeat (32) @(negedge clk_out_north);
+    macroblock++;
+  endtask
+
+  // whether a read queued as by timed_access finds the macroblock counted
+  task automatic counted_at(int set_index, inout int macroblock, input int offset, input int ready_percent,
+                            output bit counted);
+    logic [31:0] status;
+    timed_access(macroblock, 1'b0, CORE_STATUS, 32'h0, offset);
+    status = ring_result;
+    if (ring_error || status[1] != conflict_expected || status[8 + 8 * (1 - set_index) +: 8] != 8'd0) begin
+      fail($sformatf("CORE_STATUS %h (error %0d) with one macroblock of set %0d alone, SET_WRITE_CONFLICT expected %0d",
+                     status, ring_error, set_index, conflict_expected));
+    end
+    counted = status[8 + 8 * set_index +: 8] != 8'd0;
+    release_macroblock(macroblock, ready_percent);
+  endtask
+
+  // The largest offset at which the read still finds the macroblock counted, so that an access with it is taken
+  // in the first counted cycle, the pairing cycle plus 2. Both ends of the search must have been tried.
+  task automatic first_counted_offset(int set_index, inout int macroblock, input int ready_percent,
+                                      output int offset);
+    int early;
+    int late;
+    bit early_seen;
+    bit late_seen;
+    bit counted;
+    early = 64;
+    late = 192;
+    early_seen = 1'b0;
+    late_seen = 1'b0;
+    while (late - early > 1) begin
+      int middle;
+      middle = (early + late) / 2;
+      counted_at(set_index, macroblock, middle, ready_percent, counted);
+      if (counted) begin
+        early = middle;
+        early_seen = 1'b1;
+      end else begin
+        late = middle;
+        late_seen = 1'b1;
+      end
+    end
+    offset = early;
+    if (!early_seen || !late_seen) begin
+      fail($sformatf("set %0d: no change between counted and not counted for start beats 64 to 192 cycles after the read",
+                     set_index));
+    end
+    note($sformatf("set %0d: a start beat %0d cycles after the access is queued is the last that it finds counted",
+                   set_index, offset));
+  endtask
+
+  // Writes in the pairing cycle of a macroblock, in the next cycle and in its first counted cycle, each with a
+  // new value that is read back and then restored once the set is idle. The macroblock is undefined each time.
+  task automatic conflict_trials(int set_index, inout int macroblock, input int first, input int ready_percent);
+    for (int step = 2; step >= 0; step--) begin
+      logic [7:0] address;
+      logic [31:0] held;
+      logic [31:0] status;
+      address = 8'(16 + 32 * set_index + 8 + step);
+      held = core_shadow[address];
+      timed_access(macroblock, 1'b1, address, ~held, first + step);
+      if (ring_error) begin
+        fail($sformatf("write of register %h refused", address));
+      end
+      core_shadow[address] = ~held;
+      unjudged[macroblock] = 1'b1;
+      if (step == 0) begin
+        conflict_expected = 1'b1;
+      end
+      read_core_status(status);
+      if (status[8 + 8 * set_index +: 8] == 8'd0 || status[8 + 8 * (1 - set_index) +: 8] != 8'd0) begin
+        fail($sformatf("CORE_STATUS %h, only set %0d should be in flight", status, set_index));
+      end
+      ring_check(address, ~held);
+
+      // the other set is idle, and a write to it leaves the flag clear
+      if (step == 1) begin
+        logic [7:0] other;
+        logic [31:0] value;
+        other = 8'(16 + 32 * (1 - set_index) + 12);
+        value = core_shadow[other];
+        ring_write(other, ~value);
+        ring_check(other, ~value);
+        ring_write(other, value);
+        check_conflict();
+      end
+
+      release_macroblock(macroblock, ready_percent);
+      ring_write(address, held);
+      core_shadow[address] = held;
+      check_conflict();
+    end
+    note($sformatf("set %0d: SET_WRITE_CONFLICT clear after writes in the pairing cycle and the next, set after the third",
+                   set_index));
+  endtask
+
+  task automatic check_sticky_bits();
+    logic [31:0] status;
+    read_core_status(status);
+    if (status[0] != mismatch_expected) begin
+      fail($sformatf("CORE_STATUS %h, SEQUENCE_MISMATCH expected %0d", status, mismatch_expected));
+    end
+  endtask
+
+  task automatic run_write_conflicts(int start);
+    int macroblock;
+    int first;
+    int ready_percent;
+    int gaps [2];
+    gaps = source_gap_percent;
+    source_gap_percent = '{0, 0};
+    ready_percent = recon_ready_percent;
+    macroblock = start;
+    if (!mismatch_expected) begin
+      fail("SEQUENCE_MISMATCH should be set by the macroblocks before the write conflicts");
+    end
+    for (int set_index = 0; set_index < 2; set_index++) begin
+      first_counted_offset(set_index, macroblock, ready_percent, first);
+      conflict_trials(set_index, macroblock, first, ready_percent);
+      if (set_index == 0) begin
+        // writes of ones to the other core registers leave the flag set
+        ring_write(MB_COUNT, 32'hFFFF_FFFF);
+        ring_write(FAR_FETCH_CYCLES, 32'hFFFF_FFFF);
+        check_sticky_bits();
+
+        // bit 1 alone clears the flag, and SEQUENCE_MISMATCH stays
+        ring_write(CORE_STATUS, 32'h2);
+        conflict_expected = 1'b0;
+        check_sticky_bits();
+      end else begin
+        // bit 0 alone clears SEQUENCE_MISMATCH, and the flag stays until bit 1
+        ring_write(CORE_STATUS, 32'hFFFF_FFFC);
+        check_sticky_bits();
+        ring_write(CORE_STATUS, 32'h1);
+        mismatch_expected = 1'b0;
+        check_sticky_bits();
+        ring_write(CORE_STATUS, 32'h2);
+        conflict_expected = 1'b0;
+        check_sticky_bits();
+      end
+
+      // the rest go through as usual
+      if (set_index == 0) begin
+        while (int'(macroblock_header(macroblock)[29]) == 0) begin
+          macroblock++;
+        end
+        stream_to(macroblock);
+      end else begin
+        stream_to(-1);
+      end
+      wait_sources();
+      wait_done();
+    end
+    source_gap_percent = gaps;
+  endtask
+
+  // Writes that a short core reset meets just before the core takes them, as the reads of read_across_resets.
+  // One taken after the reset finds nothing in flight, because the streams stand still, and leaves the flag
+  // clear. One still waiting in the first cycle after the reset is refused and dropped.
+  task automatic write_across_resets(bit lock);
+    int served;
+    int refused;
+    int limits [2];
+    logic [31:0] sticky;
+    logic [7:0] address;
+    logic [31:0] held;
+    served = 0;
+    refused = 0;
+    sticky = lock ? LOCK_LOST : 32'h0;
+    address = 8'h11;
+    held = core_shadow[address];
+    limits = source_limit;
+    source_limit = source_position;
+    wait_sources();
+    for (int step = 0; step < 12; step++) begin
+      realtime sent;
+      realtime width;
+      logic [31:0] value;
+      width = 13.5 + 0.25 * real'(step);
+      value = held ^ (32'h0101_0101 * 32'(step + 1));
+      sent = ring_last_byte_ns;
+      fork
+        begin
+          ring_access(1'b1, address, value, 1'b0, 1'b0, '0);
+          ring_wait();
+        end
+        begin
+          wait (ring_last_byte_ns != sent);
+          #28.0;
+          if (lock) begin
+            drop_lock(width);
+          end else begin
+            pulse_reset(width);
+          end
+        end
+      join
+      if (ring_error) begin
+        refused++;
+        check_status(LOCK | CORE_IN_RESET_ACCESS | sticky);
+        ring_write(STATUS, CORE_IN_RESET_ACCESS | sticky);
+      end else begin
+        served++;
+        core_shadow[address] = value;
+        if (lock) begin
+          check_status(LOCK | LOCK_LOST);
+          ring_write(STATUS, LOCK_LOST);
+        end
+      end
+      ring_check(address, core_shadow[address]);
+      check_conflict();
+    end
+    note($sformatf("%0d writes to set 0 served and %0d refused across a short reset", served, refused));
+    if (served == 0 || refused == 0) begin
+      fail("the writes to set 0 did not straddle the end of a short reset");
+    end
+    ring_write(address, held);
+    core_shadow[address] = held;
+    check_conflict();
+    source_limit = limits;
+  endtask
+
+  // One restart after a PLL_CONTROL reset or a cold reset, with a write to a configuration set queued a number
+  // of ring cycles after the frame that starts the PLL. That frame is aligned with the reference clock, so that
+  // lock, the end of the core reset and the write keep the same distance at every restart.
+  task automatic write_at_restart(bit cold, int delay, logic [7:0] address, output bit served);
+    logic [31:0] value;
+    realtime sent;
+    if (cold) begin
+      assert_ring_reset();
+      #40.0;
+      ring_rst_n = 1'b1;
+      #30.0;
+    end else begin
+      hold_pll();
+    end
+    value = ~core_shadow[address];
+    while (u_ring.ring_cycle < u_ring.last_byte_cycle + 33) begin
+      @(negedge ring_clk);
+    end
+    @(posedge pll_ref_clk);
+    #0.1;
+    sent = ring_last_byte_ns;
+    served = 1'b0;
+    fork
+      start_pll();
+      begin
+        wait (ring_last_byte_ns != sent);
+        #(10.0 * real'(delay) + 0.1);
+        ring_access(1'b1, address, value, 1'b0, 1'b0, '0);
+        ring_wait();
+        served = !ring_error;
+      end
+    join
+    if (served) begin
+      core_shadow[address] = value;
+    end
+    ring_check(address, core_shadow[address]);
+    check_conflict();
+  endtask
+
+  // The first ring cycle at which such a write is served, so that the core takes it as early after the reset as
+  // the ring node lets it through, and the one before, which is refused. Lock comes 32 reference cycles after
+  // the PLL start, so the search spans 112 to 144 ring cycles.
+  task automatic writes_at_restarts(bit cold);
+    int early;
+    int late;
+    bit early_seen;
+    bit late_seen;
+    bit served;
+    logic [7:0] address;
+    address = cold ? 8'h13 : 8'h33;
+    early = 112;
+    late = 144;
+    early_seen = 1'b0;
+    late_seen = 1'b0;
+    while (late - early > 1) begin
+      int middle;
+      middle = (early + late) / 2;
+      write_at_restart(cold, middle, address, served);
+      if (served) begin
+        late = middle;
+        late_seen = 1'b1;
+      end else begin
+        early = middle;
+        early_seen = 1'b1;
+      end
+    end
+    if (!early_seen || !late_seen) begin
+      fail("no change between refused and served for writes 112 to 144 ring cycles after the PLL start");
+    end
+
+    // a refused write leaves CORE_IN_RESET_ACCESS set, which a cold reset clears again
+    if (cold && served) begin
+      check_status(LOCK);
+    end else begin
+      check_status(LOCK | CORE_IN_RESET_ACCESS);
+      ring_write(STATUS, CORE_IN_RESET_ACCESS);
+    end
+    if (cold) begin
+      note($sformatf("after a cold reset, the first write served was queued %0d ring cycles after the PLL start", late));
+    end else begin
+      note($sformatf("after a PLL_CONTROL reset, the first write served was queued %0d ring cycles after the PLL start",
+                     late));
+    end
+  endtask
+
   function automatic bit work_done();
     return u_header.idle() && u_coefficient.idle() && expected_output.size() == 0 && u_fabric.idle()
            && u_sink.idle();
@@ -527,6 +938,10 @@
     if (error || status[8 + 8 * busy_set +: 8] == 8'd0) begin
       fail($sformatf("CORE_STATUS %h after the rewrite, set %0d should still be in flight", status, busy_set));
     end
+    if (status[1] != conflict_expected) begin
+      fail($sformatf("CORE_STATUS %h after the rewrite of the idle set %0d, SET_WRITE_CONFLICT expected %0d", status,
+                     idle_set, conflict_expected));
+    end
     check_sets(idle_set);
     sink_hold_before = -1;
     wait_sources();
@@ -1037,6 +1452,7 @@
         target = macroblock;
       end
     end
+    raise_conflict(0);
 
     // first: far-row and other fetches outstanding and fill_valid held
     wait_for(3, 2, 40000);
@@ -1050,11 +1466,13 @@
       pulse_reset(72.0);
     join
     check_far_fetch_cycles();
+    check_conflict();
 
     // short pulses in mid-fetch
     wait_for(3, 1, 40000);
     read_across_resets(1'b0);
     check_far_fetch_cycles();
+    write_across_resets(1'b0);
 
     // second: the header of macroblock 101 taken while coefficients of 100 still arrive
     header_at = macroblock_header_position(target + 1);
@@ -1100,6 +1518,7 @@
     source_gap_percent[1] = 5;
     power_up();
     stream_to(-1);
+    raise_conflict(0);
     wait_for(1, 3, 40000);
     wait_for(3, 2, 40000);
     note($sformatf("lock dropped for 3 ns with %0d requests outstanding, %0d far-row cycles counted",
@@ -1109,6 +1528,7 @@
     ring_write(STATUS, LOCK_LOST);
     check_status(LOCK);
     check_far_fetch_cycles();
+    check_conflict();
     wait_for(1, 12, 40000);
     wait_for(0, 2, 40000);
     note($sformatf("lock dropped for 1 us with %0d requests outstanding", u_fabric.orders.size()));
@@ -1128,6 +1548,7 @@
     wait_for(3, 1, 40000);
     read_across_resets(1'b1);
     check_far_fetch_cycles();
+    write_across_resets(1'b1);
     wait_sources();
     wait_done();
     final_checks(LOCK);
@@ -1205,6 +1626,7 @@
     stream_to(restart);
 
     // the PLL stopped and restarted through the ring is a warm reset
+    raise_conflict(1);
     wait_for(1, 3, 40000);
     hold_pll();
     check_status(CORE_IN_RESET);
@@ -1212,8 +1634,10 @@
     start_pll();
     check_status(LOCK);
     check_far_fetch_cycles();
+    check_conflict();
 
     // cold reset by ring_rst_n alone in mid-fetch, then a scan excursion once rst_n is low too
+    raise_conflict(1);
     wait_for(1, 8, 40000);
     wait_for(3, 1, 40000);
     note($sformatf("ring_rst_n asserted with %0d requests outstanding, %0d far-row cycles counted",
@@ -1261,6 +1685,7 @@
     ring_write(PLL_CONFIG, 32'h0000_0130);
     start_pll();
     check_far_fetch_cycles();
+    check_conflict();
     measure_core_clock(48, 2);
     ring_write(PLL_CONFIG, PLL_CONFIG_RESET, 1'b1);
     check_status(LOCK | CONFIG_REFUSED | CORE_IN_RESET_ACCESS);
@@ -1310,6 +1735,10 @@
     measure_core_clock(45, 1);
     check_status(LOCK);
     final_checks(LOCK);
+
+    // writes as the core leaves a PLL_CONTROL reset and a cold reset
+    writes_at_restarts(1'b0);
+    writes_at_restarts(1'b1);
   endtask
 
   task automatic run_config_sets();
@@ -1321,6 +1750,7 @@
     check_sets(0);
     check_sets(1);
     run_stream(-1);
+    run_write_conflicts(next_restart(-1));
     final_checks(LOCK);
     ring_write(CORE_STATUS, 32'h1);
     mismatch_expected = 1'b0;
--- a/tb/vdec_tb_pkg.sv
+++ b/tb/vdec_tb_pkg.sv
@@ -66,6 +66,7 @@
   int source_limit [2] /* verilator public */;
   int source_gap_percent [2] /* verilator public */;
   longint last_header_cycle [MAX_MACROBLOCKS] /* verilator public */;
+  longint coefficient_start_cycle [MAX_MACROBLOCKS] /* verilator public */;
 
   // pairing and expectations
   int epoch /* verilator public */;
@@ -74,6 +75,7 @@
   int coefficient_started [$];
   int expected_output [$];
   bit mismatch_expected /* verilator public */;
+  bit conflict_expected /* verilator public */;
   bit trace_pairing /* verilator public */;
   bit nominal /* verilator public */ = 1'b1;
 
@@ -99,6 +101,8 @@
   longint luma_row_cycle [MAX_MACROBLOCKS] /* verilator public */;
   longint done_cycle [MAX_MACROBLOCKS] /* verilator public */;
   bit output_done [MAX_MACROBLOCKS] /* verilator public */;
+  // in flight on a set that a write reached, so undefined
+  bit unjudged [MAX_MACROBLOCKS] /* verilator public */;
   int completed_since_reset /* verilator public */;
   int completed_total /* verilator public */;
   int requests_total /* verilator public */;
@@ -298,6 +302,7 @@
     epoch = 0;
     cold_epoch = 1'b0;
     mismatch_expected = 1'b0;
+    conflict_expected = 1'b0;
     trace_pairing = 1'b0;
     nominal = 1'b1;
     window_valid = '{1'b0, 1'b0};
@@ -340,6 +345,8 @@
     ring_response_cycle = 0;
     for (int i = 0; i < MAX_MACROBLOCKS; i++) begin
       last_header_cycle[i] = -1;
+      coefficient_start_cycle[i] = -1;
+      unjudged[i] = 1'b0;
       first_beat_cycle[i] = -1;
       luma_row_cycle[i] = -1;
       done_cycle[i] = -1;
@@ -576,6 +583,7 @@
     window_valid[1] = 1'b0;
     picture_parity = 1'b0;
     mismatch_expected = 1'b0;
+    conflict_expected = 1'b0;
     completed_since_reset = 0;
     paired_by_set[0] = 0;
     paired_by_set[1] = 0;
--- a/tb/vdec_tb_sink.sv
+++ b/tb/vdec_tb_sink.sv
@@ -78,7 +78,7 @@
             beat_index = 0;
             first_beat_cycle[current] = cycle;
             expected = macroblock_word(current, 2);
-            if (data !== expected) begin
+            if (data !== expected && !unjudged[current]) begin
               fail($sformatf("%s beat 0: expected %h, got %h", describe(current), expected, data));
             end
           end
@@ -87,7 +87,7 @@
         end else begin
           beat_index++;
           expected = macroblock_word(current, 2 + beat_index);
-          if (data !== expected) begin
+          if (data !== expected && !unjudged[current]) begin
             fail($sformatf("%s beat %0d: expected %h, got %h", describe(current), beat_index, expected, data));
           end
           if (beat_index == 1) begin
--- a/tb/vdec_tb_source.sv
+++ b/tb/vdec_tb_source.sv
@@ -60,6 +60,7 @@
             last_beat_position = position + header_beat_count(owner) - 1;
             header_taken(owner);
           end else begin
+            coefficient_start_cycle[owner] = cycle;
             coefficient_taken(owner);
           end
         end
