`timescale 1ns/1ps

module support_tb;

  localparam logic [7:0] NODE = 8'h21;
  localparam logic [7:0] COMMAND_WRITE = 8'h80;
  localparam logic [7:0] DONE = 8'h40;
  localparam logic [7:0] ERROR = 8'h20;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #20 ref_clk = !ref_clk;
  always #5 ring_clk = !ring_clk;

  // ring stimulus and response
  logic [7:0] in_data = '0;
  logic       in_frame = 1'b0;
  logic [7:0] out_data;
  logic       out_frame;

  // design
  logic        pll_clock;
  logic        pll_lock;
  logic        pll_reset;
  logic        pll_held;
  logic [15:0] pll_config;
  logic        core_clock;
  logic        ring_clock;
  logic        core_reset;
  logic        core_cold_reset;
  logic        ring_reset;
  logic        lock_lost_clear;
  logic        lock_live;
  logic        lock_lost;
  logic        core_in_reset;
  logic        register_request;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic        register_acknowledge;
  logic [31:0] register_read_data;
  logic [127:0] luma_filter_set0;
  logic [127:0] luma_filter_set1;
  logic [127:0] chroma_filter_set0;
  logic [127:0] chroma_filter_set1;
  logic [127:0] intra_weight_set0;
  logic [127:0] intra_weight_set1;
  logic [127:0] nonintra_weight_set0;
  logic [127:0] nonintra_weight_set1;
  logic [15:0]  picture_control_set0;
  logic [15:0]  picture_control_set1;

  vdec_pll u_pll (
    .reference_clock (ref_clk),
    .reset           (pll_reset),
    .configuration   (pll_config),
    .clock           (pll_clock),
    .lock            (pll_lock)
  );

  vdec_clkrst u_clkrst (
    .pll_clock       (pll_clock),
    .ring_clock_in   (ring_clk),
    .scan_clock      (scan_clk),
    .scan_mode       (scan_mode),
    .core_clock      (core_clock),
    .ring_clock      (ring_clock),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .pll_reset       (pll_reset),
    .pll_held        (pll_held),
    .pll_lock        (pll_lock),
    .core_reset      (core_reset),
    .core_cold_reset (core_cold_reset),
    .ring_reset      (ring_reset),
    .lock_lost_clear (lock_lost_clear),
    .lock_live       (lock_live),
    .lock_lost       (lock_lost),
    .core_in_reset   (core_in_reset)
  );

  vdec_ring #(.LANES(4), .RING_NODE(NODE)) u_ring (
    .clock                (ring_clock),
    .reset                (ring_reset),
    .ring_rst_n           (ring_rst_n),
    .scan_mode            (scan_mode),
    .in_data              (in_data),
    .in_frame             (in_frame),
    .out_data             (out_data),
    .out_frame            (out_frame),
    .pll_reset            (pll_reset),
    .pll_held             (pll_held),
    .pll_config           (pll_config),
    .lock_live            (lock_live),
    .lock_lost            (lock_lost),
    .core_in_reset        (core_in_reset),
    .lock_lost_clear      (lock_lost_clear),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_acknowledge (register_acknowledge),
    .register_read_data   (register_read_data)
  );

  logic pair_mismatch = 1'b0;
  logic mb_accept = 1'b0;
  logic mb_accept_set = 1'b0;
  logic mb_retire = 1'b0;
  logic mb_retire_set = 1'b0;

  vdec_regs u_regs (
    .clock                (core_clock),
    .core_reset           (core_reset),
    .core_cold_reset      (core_cold_reset),
    .scan_en              (scan_en),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_acknowledge (register_acknowledge),
    .register_read_data   (register_read_data),
    .pair_mismatch        (pair_mismatch),
    .mb_accept            (mb_accept),
    .mb_accept_set        (mb_accept_set),
    .mb_retire            (mb_retire),
    .mb_retire_set        (mb_retire_set),
    .luma_filter_set0     (luma_filter_set0),
    .luma_filter_set1     (luma_filter_set1),
    .chroma_filter_set0   (chroma_filter_set0),
    .chroma_filter_set1   (chroma_filter_set1),
    .intra_weight_set0    (intra_weight_set0),
    .intra_weight_set1    (intra_weight_set1),
    .nonintra_weight_set0 (nonintra_weight_set0),
    .nonintra_weight_set1 (nonintra_weight_set1),
    .picture_control_set0 (picture_control_set0),
    .picture_control_set1 (picture_control_set1)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  // response collection
  logic [7:0] response [$];
  int         response_frames = 0;
  logic       out_frame_before = 1'b0;

  always @(posedge ring_clk) begin
    if (out_frame) begin
      response.push_back(out_data);
    end
    if (out_frame_before && !out_frame) begin
      response_frames++;
    end
    out_frame_before <= out_frame;
  end

  // frame tasks
  task automatic send_bytes(input logic [7:0] bytes [], input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge ring_clk);
      in_frame = 1'b1;
      in_data = bytes[index];
    end
    @(negedge ring_clk);
    in_frame = 1'b0;
    in_data = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // sends one frame and returns the response, or none within the limit
  task automatic transact(input logic [7:0] bytes [7], output logic [7:0] answer [7], output bit answered);
    int frames_before;
    logic [7:0] copy [];
    copy = new[7];
    foreach (bytes[index]) copy[index] = bytes[index];
    response.delete();
    frames_before = response_frames;
    send_bytes(copy, 7);
    answered = 1'b0;
    for (int cycle = 0; cycle < 40 && !answered; cycle++) begin
      @(negedge ring_clk);
      answered = response_frames != frames_before;
    end
    if (answered) begin
      check(response.size() == 7, $sformatf("response of %0d bytes", response.size()));
      foreach (answer[index]) answer[index] = response[index];
    end
    idle(32);
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit error);
    logic [7:0] frame [7];
    logic [7:0] answer [7];
    bit answered;
    frame = '{NODE, write ? COMMAND_WRITE : 8'h00, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    transact(frame, answer, answered);
    check(answered, $sformatf("no response to address %02h", address));
    check(answer[0] == NODE, "node byte changed");
    check((answer[1] & DONE) != 0, "done not set");
    check(answer[2] == address, "address byte changed");
    value = {answer[6], answer[5], answer[4], answer[3]};
    error = (answer[1] & ERROR) != 0;
    if (write) begin
      check(value == data, "write data not returned unchanged");
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input bit expected_error);
    logic [31:0] value;
    bit error;
    access(1'b0, address, '0, value, error);
    check(value == expected, $sformatf("read %02h gave %08h, expected %08h", address, value, expected));
    check(error == expected_error, $sformatf("read %02h error %0b, expected %0b", address, error, expected_error));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input bit expected_error);
    logic [31:0] value;
    bit error;
    access(1'b1, address, data, value, error);
    check(error == expected_error, $sformatf("write %02h error %0b, expected %0b", address, error, expected_error));
  endtask

  // PLL period and lock timing
  realtime release_time;
  realtime lock_time;
  realtime first_edge;

  task automatic check_pll_period;
    int edges;
    @(posedge pll_clock);
    first_edge = $realtime;
    edges = 0;
    repeat (900) begin
      @(posedge pll_clock);
      edges++;
    end
    check((($realtime - first_edge) / edges) > 0.8888 && (($realtime - first_edge) / edges) < 0.8890,
          $sformatf("mean PLL period %f ns", ($realtime - first_edge) / edges));
  endtask

  // core reset leaves on the third core clock edge after lock
  logic cold_at_lock;

  task automatic check_core_reset_release;
    int edges;
    wait (pll_lock);
    lock_time = $realtime;
    cold_at_lock = core_cold_reset;
    edges = 0;
    while (core_reset) begin
      @(posedge core_clock);
      #0.01;
      edges++;
    end
    check(edges == 3, $sformatf("core reset left after %0d core edges", edges));
  endtask

  // a restart of the PLL: lock only after the lock time, then the core reset and the cold reset with it
  task automatic check_restart(input logic cold);
    check_core_reset_release();
    check(lock_time - release_time > 31 * 40.0 && lock_time - release_time <= 32 * 40.0,
          $sformatf("lock %f ns after reset release", lock_time - release_time));
    check(cold_at_lock === cold, $sformatf("cold reset %b at lock, expected %b", cold_at_lock, cold));
    check(core_cold_reset === 1'b0, "cold reset still asserted after the core reset ended");
  endtask

  // the cold reset ends on the core clock edge on which the core reset ends, outside scan mode
  cold_release_with_core_reset : assert property (
    @(posedge core_clock) disable iff (scan_mode) $fell(core_cold_reset) |-> $fell(core_reset)
  );

  // counted from the power-up reset, since a random start may show a fall at time zero
  bit resets_applied = 1'b0;
  int cold_releases = 0;
  int cold_assertions = 0;

  always @(negedge core_cold_reset) begin
    if (resets_applied && !scan_mode) begin
      cold_releases++;
    end
  end

  always @(posedge core_cold_reset) begin
    cold_assertions++;
  end

  logic [15:0] config_at_release;

  always @(negedge pll_reset) begin
    config_at_release = pll_config;
    release_time = $realtime;
  end

  // the configuration pins never move while the PLL runs
  always @(pll_config) begin
    if ($realtime > 0.0) begin
      check(pll_reset === 1'b1, "PLL configuration moved while the PLL was running");
    end
  end

  initial begin
    logic [7:0] frame [7];
    logic [7:0] answer [7];
    logic [7:0] short_frame [];
    bit answered;
    logic [31:0] value;
    bit error;
    int cold_count;

    // cold start, with edges on both resets for the asynchronous flops
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    resets_applied = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    idle(10);
    check(pll_reset === 1'b1, "PLL not in reset after the ring reset");
    check(pll_config === 16'h002D, "PLL configuration pins not at their reset value");

    // ring registers
    expect_read(8'h03, 32'h0000_0421, 1'b0);
    expect_read(8'h00, 32'h0000_0001, 1'b0);
    expect_read(8'h01, 32'h0000_002D, 1'b0);
    expect_read(8'h02, 32'h0000_0010, 1'b0);
    expect_write(8'h03, 32'h0000_FFFF, 1'b0);
    expect_read(8'h03, 32'h0000_0421, 1'b0);

    // core register access while the core is in reset
    expect_read(8'h12, 32'h0, 1'b1);
    expect_read(8'h02, 32'h0000_0018, 1'b0);
    expect_write(8'h02, 32'h0000_0008, 1'b0);
    expect_read(8'h02, 32'h0000_0010, 1'b0);

    // unmapped addresses
    expect_read(8'h04, 32'h0, 1'b1);
    expect_write(8'h21, 32'h1234_5678, 1'b1);
    expect_read(8'h53, 32'h0, 1'b1);

    // configuration loads while the PLL is in reset, then the PLL starts
    expect_write(8'h01, 32'h0000_302D, 1'b0);
    expect_read(8'h01, 32'h0000_302D, 1'b0);
    check(pll_config === 16'h302D, "PLL configuration pins did not follow while in reset");
    expect_write(8'h00, 32'h0, 1'b0);
    check(config_at_release === 16'h302D, "PLL sampled the wrong configuration");
    check_restart(1'b1);
    check_pll_period();
    idle(5);
    expect_read(8'h02, 32'h0000_0001, 1'b0);

    // refused configuration write while the PLL runs
    expect_write(8'h01, 32'h0000_0001, 1'b1);
    expect_read(8'h01, 32'h0000_302D, 1'b0);
    expect_read(8'h02, 32'h0000_0005, 1'b0);
    expect_write(8'h02, 32'h0000_0004, 1'b0);
    expect_read(8'h02, 32'h0000_0001, 1'b0);

    // core registers
    expect_read(8'h10, 32'h0000_4000, 1'b0);
    expect_read(8'h12, 32'hFC24_24FC, 1'b0);
    expect_read(8'h1B, 32'h1B1A_1616, 1'b0);
    expect_read(8'h20, 32'h0000_1C00, 1'b0);
    expect_read(8'h3C, 32'h1010_1010, 1'b0);
    expect_write(8'h31, 32'hF00D_CAFE, 1'b0);
    expect_write(8'h40, 32'hFFFF_FFFF, 1'b0);
    expect_read(8'h31, 32'hF00D_CAFE, 1'b0);
    expect_read(8'h40, 32'h0000_3F0F, 1'b0);
    expect_read(8'h11, 32'hFE10_36FC, 1'b0);
    check(luma_filter_set1[63:32] == 32'hF00D_CAFE, "set 1 luma filter output");
    check(luma_filter_set0[63:32] == 32'hFE10_36FC, "set 0 luma filter output");
    check(picture_control_set1 == 16'h3F0F, "set 1 picture control output");
    check(intra_weight_set0 == 128'h1B1A1616_1B1A1613_18161010_16131008, "set 0 intra weights output");
    expect_read(8'h50, 32'h0, 1'b0);
    expect_read(8'h51, 32'h0, 1'b0);

    // counters and sticky status
    @(posedge core_clock);
    mb_accept <= 1'b1;
    mb_accept_set <= 1'b1;
    pair_mismatch <= 1'b1;
    @(posedge core_clock);
    mb_accept <= 1'b0;
    pair_mismatch <= 1'b0;
    @(posedge core_clock);
    mb_retire <= 1'b1;
    mb_retire_set <= 1'b0;
    mb_accept <= 1'b1;
    mb_accept_set <= 1'b1;
    @(posedge core_clock);
    mb_retire <= 1'b0;
    mb_accept <= 1'b0;
    expect_read(8'h50, 32'h0002_FF01, 1'b0);
    expect_read(8'h51, 32'h0000_0001, 1'b0);
    expect_write(8'h50, 32'h0000_0001, 1'b0);
    expect_read(8'h50, 32'h0002_FF00, 1'b0);

    // frames for other nodes and served frames pass unchanged
    frame = '{8'h22, 8'h00, 8'h03, 8'h11, 8'h22, 8'h33, 8'h44};
    transact(frame, answer, answered);
    check(answered && answer == frame, "frame for another node changed");
    frame = '{NODE, DONE, 8'h03, 8'h55, 8'h66, 8'h77, 8'h88};
    transact(frame, answer, answered);
    check(answered && answer == frame, "served frame changed");

    // short and long frames are dropped and set FRAME_ERROR
    short_frame = new[6];
    foreach (short_frame[index]) short_frame[index] = 8'(index);
    short_frame[0] = NODE;
    response.delete();
    send_bytes(short_frame, 6);
    idle(40);
    check(response.size() == 0, "short frame answered");
    expect_read(8'h02, 32'h0000_0021, 1'b0);
    expect_write(8'h02, 32'h0000_0020, 1'b0);
    short_frame = new[8];
    foreach (short_frame[index]) short_frame[index] = 8'(index);
    short_frame[0] = NODE;
    response.delete();
    send_bytes(short_frame, 8);
    idle(40);
    check(response.size() == 0, "long frame answered");
    expect_read(8'h02, 32'h0000_0021, 1'b0);
    expect_write(8'h02, 32'h0000_0020, 1'b0);

    // warm reset keeps the sets and clears the status
    rst_n = 1'b0;
    idle(3);
    expect_read(8'h31, 32'h0, 1'b1);
    rst_n = 1'b1;
    idle(3);
    expect_read(8'h31, 32'hF00D_CAFE, 1'b0);
    expect_read(8'h50, 32'h0, 1'b0);
    expect_read(8'h02, 32'h0000_0009, 1'b0);
    expect_write(8'h02, 32'h0000_0008, 1'b0);

    // a lock drop of 3 ns sets LOCK_LOST and resets the core
    cold_count = cold_assertions;
    pll_dec_test_pkg::force_unlock = 1'b1;
    #3;
    check(core_reset === 1'b1, "core not in reset during the lock drop");
    pll_dec_test_pkg::force_unlock = 1'b0;
    idle(5);
    expect_read(8'h02, 32'h0000_0003, 1'b0);
    expect_write(8'h02, 32'h0000_0002, 1'b0);
    expect_read(8'h02, 32'h0000_0001, 1'b0);

    // a long lock drop during an access
    fork
      begin
        idle(4);
        pll_dec_test_pkg::force_unlock = 1'b1;
        #1000;
        pll_dec_test_pkg::force_unlock = 1'b0;
      end
      begin
        access(1'b0, 8'h31, '0, value, error);
        check(error, "access during a lock drop did not report an error");
      end
    join
    idle(10);
    expect_read(8'h31, 32'hF00D_CAFE, 1'b0);
    expect_read(8'h02, 32'h0000_000B, 1'b0);
    expect_write(8'h02, 32'h0000_000A, 1'b0);

    // a PLL_CONTROL restart is a warm reset
    expect_write(8'h00, 32'h1, 1'b0);
    check(pll_lock === 1'b0 && core_reset === 1'b1, "PLL_CONTROL did not stop the PLL and reset the core");
    expect_read(8'h02, 32'h0000_0010, 1'b0);
    expect_write(8'h00, 32'h0, 1'b0);
    check_restart(1'b0);
    idle(5);
    expect_read(8'h02, 32'h0000_0001, 1'b0);
    expect_read(8'h31, 32'hF00D_CAFE, 1'b0);
    check(cold_assertions == cold_count, "a lock drop or a PLL_CONTROL restart asserted the cold reset");

    // the PLL reset stops the clock, and a cold reset restores the sets
    expect_write(8'h00, 32'h1, 1'b0);
    check(pll_lock === 1'b0, "lock high with the PLL in reset");
    expect_read(8'h02, 32'h0000_0010, 1'b0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    idle(4);
    check(out_frame === 1'b0, "ring output frame during the ring reset");
    check(core_cold_reset === 1'b1, "no cold reset during the ring reset");
    ring_rst_n = 1'b1;
    idle(4);
    expect_read(8'h01, 32'h0000_002D, 1'b0);
    expect_write(8'h00, 32'h0, 1'b0);
    check_restart(1'b1);
    idle(4);
    expect_read(8'h31, 32'hFE10_36FC, 1'b0);
    check(cold_releases == 2, $sformatf("the cold reset ended %0d times outside scan mode, 2 expected", cold_releases));

    // scan shift leaves the PLL pins alone
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle(4);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      in_frame = cycle[0];
      in_data = 8'(cycle * 37);
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      check(pll_reset === 1'b1 && pll_config === 16'h002D, "PLL pins moved in scan shift");
    end
    in_frame = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    idle(4);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    idle(4);
    expect_read(8'h02, 32'h0000_0010, 1'b0);

    if (errors == 0) begin
      $display("SUPPORT PASS");
    end else begin
      $error("SUPPORT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400us;
    $error("watchdog");
    $finish;
  end

endmodule
