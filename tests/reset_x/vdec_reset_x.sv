`timescale 1ns/1ps

module vdec_reset_x;

  logic         pll_ref_clk;
  logic         rst_n;
  logic         coef_valid;
  logic         coef_ready;
  logic [63:0]  coef_data;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [63:0]  hdr_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [47:0]  fetch_data;
  logic         recon_valid;
  logic         recon_ready;
  logic         recon_first;
  logic [63:0]  recon_data;
  logic         clk_out_north;
  logic         clk_out_south;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bit pins_known;
  bit pins_held;
  bit outputs_checked;
  int failures;

  vdec dut (
    .pll_ref_clk    (pll_ref_clk),
    .rst_n          (rst_n),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .recon_valid    (recon_valid),
    .recon_ready    (recon_ready),
    .recon_first    (recon_first),
    .recon_data     (recon_data),
    .clk_out_north  (clk_out_north),
    .clk_out_south  (clk_out_south),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bind pll_dec vdec_reset_x_pll_watch pll_watch (
    .reset      (reset),
    .pll_config (cfg)
  );

  // clocks
  bit scan_running;

  initial begin
    pll_ref_clk = 1'b0;
    forever #20.0 pll_ref_clk = !pll_ref_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5.0 ring_clk = !ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_running);
      while (scan_running || scan_clk) begin
        #5.0;
        scan_clk = !scan_clk;
      end
    end
  end

  // control outputs of the block
  task automatic check_controls(string moment);
    if ($isunknown({hdr_ready, coef_ready, fill_ready, fetch_valid, fetch_data[35], recon_valid, recon_first,
                    ring_out_frame, clk_out_north, clk_out_south, scan_out})) begin
      failures++;
      $error("%s: control output unknown: hdr_ready %b coef_ready %b fill_ready %b fetch_valid %b fetch kind %b recon_valid %b recon_first %b ring_out_frame %b clk_out %b%b scan_out %b",
             moment, hdr_ready, coef_ready, fill_ready, fetch_valid, fetch_data[35], recon_valid, recon_first,
             ring_out_frame, clk_out_north, clk_out_south, scan_out);
    end
  endtask

  always @(negedge clk_out_north) begin
    if (outputs_checked) begin
      check_controls("functional mode");
    end
  end

  always @(negedge ring_clk) begin
    if (outputs_checked && $isunknown(ring_out_frame)) begin
      failures++;
      $error("ring_out_frame unknown");
    end
  end

  // one register write through a ring frame
  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] frame [7];
    frame = '{8'h21, 8'h80, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_data = frame[i];
      ring_in_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    repeat (40) @(negedge ring_clk);
  endtask

  task automatic start_core();
    ring_write(8'h00, 32'h0);
    #3000.0;
    $display("%0.1f ns: hdr_ready %b coef_ready %b fill_ready %b fetch_valid %b recon_valid %b ring_out_frame %b scan_out %h",
             $realtime, hdr_ready, coef_ready, fill_ready, fetch_valid, recon_valid, ring_out_frame, scan_out);
    check_controls("after reset");
    outputs_checked = 1'b1;
    #1000.0;
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    coef_valid = 1'b0;
    coef_data = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    fetch_ready = 1'b1;
    recon_ready = 1'b1;
    ring_in_data = '0;
    ring_in_frame = 1'b0;

    // power-up
    #100.0;
    ring_rst_n = 1'b1;
    #50.0;
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    pins_known = 1'b1;
    start_core();

    // functional mode with the PLL running
    pins_held = 1'b1;
    #2000.0;
    pins_held = 1'b0;

    // scan shift: the mode changes with both resets low and the clocks low
    outputs_checked = 1'b0;
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    @(negedge ring_clk);
    pins_held = 1'b1;
    scan_mode = 1'b1;
    #20.0;
    scan_en = 1'b1;
    ring_rst_n = 1'b1;
    scan_running = 1'b1;
    repeat (2000) begin
      @(negedge scan_clk);
      scan_in = 8'($urandom);
    end
    scan_running = 1'b0;
    wait (!scan_clk);
    #20.0;
    scan_en = 1'b0;
    ring_rst_n = 1'b0;
    #20.0;
    @(negedge ring_clk);
    scan_mode = 1'b0;
    #100.0;

    // functional mode again, the PLL still held by its control register
    ring_rst_n = 1'b1;
    #50.0;
    rst_n = 1'b1;
    #2000.0;
    pins_held = 1'b0;
    start_core();

    if (failures == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
