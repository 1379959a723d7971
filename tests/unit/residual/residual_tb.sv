`timescale 1ns/1ps

module residual_tb;

  localparam int MACROBLOCKS = 40;
  localparam int STREAMED = 24;
  localparam int TOKEN_LIMIT = 20;
  localparam int BEAT_LIMIT = 2000;

  // clock, reset and cycle count
  logic clock = 1'b0;
  logic core_reset = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clock = !clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // configuration sets
  logic [127:0] intra_weight_set0;
  logic [127:0] intra_weight_set1;
  logic [127:0] nonintra_weight_set0;
  logic [127:0] nonintra_weight_set1;
  logic [15:0]  picture_control_set0;
  logic [15:0]  picture_control_set1;
  int           weight [2][2][4][4];
  int           q_scale_type [2];
  int           dc_precision [2];
  int           alternate_scan [2];

  // macroblocks in header order
  int          mb_sequence [MACROBLOCKS];
  bit          mb_intra [MACROBLOCKS];
  bit          mb_field_dct [MACROBLOCKS];
  bit          mb_field_order [MACROBLOCKS];
  int          mb_set [MACROBLOCKS];
  int          mb_code [MACROBLOCKS];
  int          mb_pattern [MACROBLOCKS];
  int          mb_lag [MACROBLOCKS];
  int          token_count [MACROBLOCKS][6];
  int          token_scan [MACROBLOCKS][6][TOKEN_LIMIT];
  int          token_level [MACROBLOCKS][6][TOKEN_LIMIT];
  int          prediction [MACROBLOCKS][3][8][8];
  logic [63:0] header [MACROBLOCKS];
  logic [63:0] expected [MACROBLOCKS][13];
  int          paired_at [MACROBLOCKS];

  // coefficient beats, with a macroblock that pairing discards
  logic [63:0] coef_beat [BEAT_LIMIT];
  int          coef_beats = 0;
  int          start_beat_of [MACROBLOCKS];

  // scan tables of MPEG-2, raster index v * 8 + u
  int zigzag [64] = '{0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
                      12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
                      35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
                      58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63};
  int alternate [64] = '{0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
                         41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
                         51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
                         53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63};
  int non_linear [32] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
                          24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112};
  int default_intra [16] = '{8, 16, 19, 22, 16, 16, 22, 24, 19, 22, 26, 27, 22, 22, 26, 27};

  // reference arithmetic, written from the formulas of the specification
  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int sign_of(int value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic void transform(input int x [4], output int y [4]);
    int e0;
    int e1;
    int o0;
    int o1;

    e0 = 91 * (x[0] + x[2]);
    e1 = 91 * (x[0] - x[2]);
    o0 = 118 * x[1] + 49 * x[3];
    o1 = 49 * x[1] - 118 * x[3];
    y[0] = e0 + o0;
    y[1] = e1 + o1;
    y[2] = e1 - o1;
    y[3] = e0 - o0;
  endfunction

  function automatic void block_residual(input int m, input int block, output int r [4][4]);
    int f [4][4];
    int rows [4][4];
    int x [4];
    int y [4];
    int set;
    int scale;

    set = mb_set[m];
    scale = q_scale_type[set] != 0 ? non_linear[mb_code[m]] : 2 * mb_code[m];
    for (int v = 0; v < 4; v++) begin
      for (int u = 0; u < 4; u++) begin
        f[v][u] = 0;
      end
    end
    for (int t = 0; t < token_count[m][block]; t++) begin
      int raster;
      int u;
      int v;
      int level;
      int value;

      raster = alternate_scan[set] != 0 ? alternate[token_scan[m][block][t]] : zigzag[token_scan[m][block][t]];
      u = raster % 8;
      v = raster / 8;
      level = token_level[m][block][t];
      if (u < 4 && v < 4) begin
        if (mb_intra[m] && u == 0 && v == 0) begin
          value = level * (8 >> dc_precision[set]);
        end else begin
          value = ((2 * level + (mb_intra[m] ? 0 : sign_of(level))) * weight[set][mb_intra[m] ? 1 : 0][v][u] * scale) / 32;
        end
        f[v][u] = clip(value, -2048, 2047);
      end
    end
    for (int v = 0; v < 4; v++) begin
      x = f[v];
      transform(x, y);
      for (int column = 0; column < 4; column++) begin
        rows[v][column] = (y[column] + 64) >>> 7;
      end
    end
    for (int column = 0; column < 4; column++) begin
      for (int v = 0; v < 4; v++) begin
        x[v] = rows[v][column];
      end
      transform(x, y);
      for (int row = 0; row < 4; row++) begin
        r[row][column] = clip((y[row] + 256) >>> 9, -256, 255);
      end
    end
  endfunction

  function automatic void expect_macroblock(input int m);
    int r [6][4][4];
    int pixel [3][8][8];

    for (int block = 0; block < 6; block++) begin
      block_residual(m, block, r[block]);
    end
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        int block;
        int block_row;

        if (mb_field_dct[m]) begin
          block = (row % 2) * 2 + column / 4;
          block_row = row / 2;
        end else begin
          block = (row / 4) * 2 + column / 4;
          block_row = row % 4;
        end
        pixel[0][row][column] = r[block][block_row][column % 4];
      end
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        pixel[1][row][column] = r[4][row][column];
        pixel[2][row][column] = r[5][row][column];
      end
    end
    for (int plane = 0; plane < 3; plane++) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          pixel[plane][row][column] = clip(pixel[plane][row][column] + (mb_intra[m] ? 0 : prediction[m][plane][row][column]), 0, 255);
        end
      end
    end
    expected[m][0] = header[m];
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        expected[m][1 + row][8 * column +: 8] = 8'(pixel[0][row][column]);
      end
    end
    for (int plane = 1; plane < 3; plane++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int column = 0; column < 4; column++) begin
          expected[m][7 + 2 * plane + pair][8 * column +: 8] = 8'(pixel[plane][2 * pair][column]);
          expected[m][7 + 2 * plane + pair][32 + 8 * column +: 8] = 8'(pixel[plane][2 * pair + 1][column]);
        end
      end
    end
  endfunction

  // stream building
  function automatic logic [22:0] token_slot(int block, int scan, int level, bit last);
    return {1'b1, last, 3'(block), 6'(scan), 12'(level)};
  endfunction

  task automatic add_stream(input int m, input int sequence_number, input bit separate_blocks);
    logic [22:0] pending;
    bit          holding;

    coef_beat[coef_beats] = {1'b1, 49'd0, 6'(mb_pattern[m]), 8'(sequence_number)};
    coef_beats++;
    holding = 1'b0;
    for (int block = 0; block < 6; block++) begin
      for (int t = 0; t < token_count[m][block]; t++) begin
        logic [22:0] slot;

        slot = token_slot(block, token_scan[m][block][t], token_level[m][block][t], t == token_count[m][block] - 1);
        if (holding) begin
          coef_beat[coef_beats] = {1'b0, 8'd0, slot, 9'd0, pending};
          coef_beats++;
          holding = 1'b0;
        end else begin
          pending = slot;
          holding = 1'b1;
        end
      end
      if (holding && separate_blocks) begin
        coef_beat[coef_beats] = {41'd0, pending};
        coef_beats++;
        holding = 1'b0;
      end
    end
    if (holding) begin
      coef_beat[coef_beats] = {41'd0, pending};
      coef_beats++;
    end
  endtask

  // random macroblock
  task automatic make_macroblock(input int m, input bit intra, input int pattern, input int max_tokens);
    mb_intra[m] = intra;
    mb_pattern[m] = intra ? 6'h3f : pattern;
    mb_field_dct[m] = 1'($urandom_range(0, 1));
    mb_field_order[m] = 1'($urandom_range(0, 1));
    mb_set[m] = $urandom_range(0, 1);
    mb_code[m] = $urandom_range(1, 31);
    mb_lag[m] = $urandom_range(0, 30);
    for (int block = 0; block < 6; block++) begin
      int scan;

      token_count[m][block] = 0;
      if (mb_pattern[m][block]) begin
        scan = intra ? 0 : $urandom_range(0, 3);
        while (scan < 64 && token_count[m][block] < max_tokens) begin
          int level;

          case ($urandom_range(0, 9))
            0:       level = $urandom_range(0, 1) != 0 ? 2047 : -2047;
            1:       level = $urandom_range(0, 2047) - 1023;
            default: level = $urandom_range(0, 60) - 30;
          endcase
          if (intra && scan == 0) begin
            level = $urandom_range(0, 9) == 0 ? 2047 : $urandom_range(0, 255);
          end
          token_scan[m][block][token_count[m][block]] = scan;
          token_level[m][block][token_count[m][block]] = level;
          token_count[m][block]++;
          scan += $urandom_range(1, 6);
        end
      end
    end
    for (int plane = 0; plane < 3; plane++) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          prediction[m][plane][row][column] = $urandom_range(0, 255);
        end
      end
    end
  endtask

  task automatic set_header(input int m, input int sequence_number);
    mb_sequence[m] = sequence_number;
    header[m] = {30'd0, 1'b0, 1'b0, 1'b0, !mb_intra[m], 1'(mb_set[m]), 5'(mb_code[m]), mb_field_dct[m], mb_intra[m],
                 7'(m % 64), 7'(m), 8'(sequence_number)};
  endtask

  // design
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [63:0]  coef_data = 64'd0;
  logic         pair_coef_valid;
  logic [7:0]   pair_coef_sequence;
  logic         pair_accept;
  logic         pair_coef_discard;
  logic         pair_intra;
  logic         pair_field_dct;
  logic [4:0]   pair_quantiser_scale_code;
  logic         pair_set;
  logic         block_pair_valid;
  logic [3:0]   block_pair_rows;
  logic [1:0]   block_pair_row_select;
  logic [95:0]  block_pair_row_data;
  logic         block_pair_release;
  logic         residual_valid;
  logic         residual_ready;
  logic [2:0]   residual_block;
  logic [1:0]   residual_column;
  logic [71:0]  residual_values;
  logic         descriptor_valid;
  logic         descriptor_ready;
  logic [63:0]  descriptor_header;
  logic         pred_valid = 1'b0;
  logic [1:0]   pred_plane = 2'd0;
  logic [2:0]   pred_row = 3'd0;
  logic [63:0]  pred_pixels = 64'd0;
  logic         pred_last = 1'b0;
  logic         pred_free;
  logic         recon_valid;
  logic         recon_ready = 1'b1;
  logic         recon_first;
  logic [63:0]  recon_data;
  logic         mb_retire;
  logic         mb_retire_set;

  vdec_intake u_intake (
    .clock                     (clock),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .coef_valid                (coef_valid),
    .coef_ready                (coef_ready),
    .coef_data                 (coef_data),
    .pair_coef_valid           (pair_coef_valid),
    .pair_coef_sequence        (pair_coef_sequence),
    .pair_accept               (pair_accept),
    .pair_coef_discard         (pair_coef_discard),
    .pair_intra                (pair_intra),
    .pair_field_dct            (pair_field_dct),
    .pair_quantiser_scale_code (pair_quantiser_scale_code),
    .pair_set                  (pair_set),
    .intra_weight_set0         (intra_weight_set0),
    .intra_weight_set1         (intra_weight_set1),
    .nonintra_weight_set0      (nonintra_weight_set0),
    .nonintra_weight_set1      (nonintra_weight_set1),
    .picture_control_set0      (picture_control_set0),
    .picture_control_set1      (picture_control_set1),
    .block_pair_valid          (block_pair_valid),
    .block_pair_rows           (block_pair_rows),
    .block_pair_row_select     (block_pair_row_select),
    .block_pair_row_data       (block_pair_row_data),
    .block_pair_release        (block_pair_release)
  );

  vdec_idct4 u_idct4 (
    .clock                 (clock),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .block_pair_valid      (block_pair_valid),
    .block_pair_rows       (block_pair_rows),
    .block_pair_row_select (block_pair_row_select),
    .block_pair_row_data   (block_pair_row_data),
    .block_pair_release    (block_pair_release),
    .residual_valid        (residual_valid),
    .residual_ready        (residual_ready),
    .residual_block        (residual_block),
    .residual_column       (residual_column),
    .residual_values       (residual_values)
  );

  vdec_recon u_recon (
    .clock             (clock),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .descriptor_valid  (descriptor_valid),
    .descriptor_ready  (descriptor_ready),
    .descriptor_header (descriptor_header),
    .residual_valid    (residual_valid),
    .residual_ready    (residual_ready),
    .residual_block    (residual_block),
    .residual_column   (residual_column),
    .residual_values   (residual_values),
    .pred_valid        (pred_valid),
    .pred_plane        (pred_plane),
    .pred_row          (pred_row),
    .pred_pixels       (pred_pixels),
    .pred_last         (pred_last),
    .pred_free         (pred_free),
    .recon_valid       (recon_valid),
    .recon_ready       (recon_ready),
    .recon_first       (recon_first),
    .recon_data        (recon_data),
    .mb_retire         (mb_retire),
    .mb_retire_set     (mb_retire_set)
  );

  // header side of pairing, answered in the cycle as vector scaling does
  int         header_next = 0;
  int         header_count = 0;
  int         header_head;
  int         descriptor_next = 0;
  logic [7:0] sequence_difference;

  assign header_head = header_next < MACROBLOCKS ? header_next : MACROBLOCKS - 1;
  assign sequence_difference = 8'(mb_sequence[header_head]) - pair_coef_sequence;
  assign pair_accept = pair_coef_valid & (header_next < header_count) & (sequence_difference == 8'd0);
  assign pair_coef_discard = pair_coef_valid & (header_next < header_count) & (sequence_difference != 8'd0)
                           & !sequence_difference[7];
  assign pair_intra = mb_intra[header_head];
  assign pair_field_dct = mb_field_dct[header_head];
  assign pair_quantiser_scale_code = 5'(mb_code[header_head]);
  assign pair_set = 1'(mb_set[header_head]);
  assign descriptor_valid = descriptor_next < header_next;
  assign descriptor_header = header[descriptor_next < MACROBLOCKS ? descriptor_next : 0];

  always @(posedge clock) begin
    if (pair_coef_valid & (header_next < header_count) & sequence_difference[7]) begin
      $error("header behind at %0d", cycle);
      errors++;
    end
    if (pair_accept) begin
      paired_at[header_next] <= cycle;
      header_next <= header_next + 1;
    end
    if (descriptor_valid & descriptor_ready) begin
      descriptor_next <= descriptor_next + 1;
    end
  end

  // coefficient driver with random gaps
  int coef_sent = 0;
  int coef_limit = 0;
  int coef_gap_percent = 0;
  int offered_at [BEAT_LIMIT];

  always @(posedge clock) begin
    if (coef_valid & coef_ready) begin
      coef_sent <= coef_sent + 1;
    end
  end

  always @(posedge clock) begin
    int next;

    next = coef_sent + ((coef_valid & coef_ready) ? 1 : 0);
    if (coef_valid & !coef_ready) begin
      coef_valid <= 1'b1;
    end else if (next < coef_limit && $urandom_range(0, 99) >= coef_gap_percent) begin
      coef_valid <= 1'b1;
      coef_data <= coef_beat[next];
      offered_at[next] <= cycle + 1;
    end else begin
      coef_valid <= 1'b0;
    end
  end

  // prediction rows in lane order, one credit a macroblock as window fill keeps them
  int credits_returned = 0;
  int credits_taken = 0;
  int pred_next = 0;
  int pred_lag_override = -1;

  always @(posedge clock) begin
    if (pred_free) begin
      credits_returned <= credits_returned + 1;
    end
  end

  always begin
    begin
      @(posedge clock);
      while (pred_next < header_next && mb_intra[pred_next]) begin
        pred_next++;
      end
      if (pred_next < header_next && 2 + credits_returned - credits_taken > 0
          && cycle >= paired_at[pred_next] + (pred_lag_override >= 0 ? pred_lag_override : mb_lag[pred_next])) begin
        int m;

        m = pred_next;
        credits_taken++;
        for (int index = 0; index < 16; index++) begin
          int plane;
          int row;

          if (index < 8) begin
            plane = 0;
            row = mb_field_order[m] ? (index < 4 ? 2 * index : 2 * (index - 4) + 1) : index;
          end else begin
            plane = 1 + (index % 2);
            row = (index - 8) / 2;
          end
          pred_valid <= 1'b1;
          pred_plane <= 2'(plane);
          pred_row <= 3'(row);
          pred_last <= index == 15;
          for (int column = 0; column < 8; column++) begin
            pred_pixels[8 * column +: 8] <= (plane != 0 && column >= 4) ? 8'hxx : 8'(prediction[m][plane][row][column]);
          end
          @(posedge clock);
        end
        pred_valid <= 1'b0;
        pred_last <= 1'b0;
        pred_next++;
      end
    end
  end

  // output checker
  int output_mb = 0;
  int output_beat = 0;
  int retired = 0;
  int ready_percent = 100;
  int row0_at [MACROBLOCKS];

  always @(posedge clock) begin
    recon_ready <= $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge clock) begin
    if (!core_reset & recon_valid & recon_ready) begin
      if (recon_first != (output_beat == 0) || recon_data !== expected[output_mb][output_beat]) begin
        $error("macroblock %0d beat %0d: first %0d data %016x, expected %016x", output_mb, output_beat,
               recon_first, recon_data, expected[output_mb][output_beat]);
        errors++;
      end
      if (output_beat == 1) begin
        row0_at[output_mb] <= cycle;
      end
      if (output_beat == 12) begin
        output_beat <= 0;
        output_mb <= output_mb + 1;
      end else begin
        output_beat <= output_beat + 1;
      end
    end
    if (mb_retire) begin
      if (mb_retire_set != 1'(mb_set[retired])) begin
        $error("retire set of macroblock %0d", retired);
        errors++;
      end
      retired <= retired + 1;
    end
  end

  // residual timing of the first pair
  int first_column_at [MACROBLOCKS];
  int pair_done_at [MACROBLOCKS];
  int residual_mb = 0;

  always @(posedge clock) begin
    if (residual_valid & residual_ready) begin
      if (residual_block == 3'd0 && residual_column == 2'd0) begin
        first_column_at[residual_mb] <= cycle;
      end
      if (residual_block == 3'd0 && residual_column == 2'd3) begin
        pair_done_at[residual_mb] <= cycle;
      end
      if (residual_block == 3'd4 && residual_column == 2'd3) begin
        residual_mb <= residual_mb + 1;
      end
    end
  end

  task automatic wait_output(input int count, input int limit);
    int start;

    start = cycle;
    while (output_mb < count) begin
      @(posedge clock);
      if (cycle - start > limit) begin
        $error("timeout waiting for macroblock %0d", output_mb);
        errors++;
        return;
      end
    end
  endtask

  function automatic int max_row0_delay(input int first);
    int worst;

    worst = 0;
    for (int index = first; index < MACROBLOCKS; index++) begin
      if (row0_at[index] - paired_at[index] > worst) begin
        worst = row0_at[index] - paired_at[index];
      end
    end
    return worst;
  endfunction

  task automatic report_latency(input int m, input string name);
    int offered;

    offered = offered_at[start_beat_of[m]];
    $display("%s: cycles from the start beat at the unit input: first column of Y0 and Y1 %0d, last column %0d, luma row 0 at recon_data %0d",
             name, first_column_at[m] - offered, pair_done_at[m] - offered, row0_at[m] - offered);
  endtask

  // scenario
  initial begin
    // set 0 keeps the reset values, set 1 is random with the non-linear quantizer, alternate scan and DC precision 2
    for (int v = 0; v < 4; v++) begin
      for (int u = 0; u < 4; u++) begin
        weight[0][1][v][u] = default_intra[4 * v + u];
        weight[0][0][v][u] = 16;
        weight[1][1][v][u] = $urandom_range(1, 255);
        weight[1][0][v][u] = $urandom_range(1, 255);
        intra_weight_set0[32 * v + 8 * u +: 8] = 8'(weight[0][1][v][u]);
        nonintra_weight_set0[32 * v + 8 * u +: 8] = 8'(weight[0][0][v][u]);
        intra_weight_set1[32 * v + 8 * u +: 8] = 8'(weight[1][1][v][u]);
        nonintra_weight_set1[32 * v + 8 * u +: 8] = 8'(weight[1][0][v][u]);
      end
    end
    q_scale_type = '{0, 1};
    dc_precision = '{0, 2};
    alternate_scan = '{0, 1};
    picture_control_set0 = 16'h1c00;
    picture_control_set1 = 16'h1c00 | 16'(1 | (2 << 1) | (1 << 3));

    // two latency macroblocks: three tokens in row 0, then tokens in all four rows
    make_macroblock(0, 1'b0, 6'b000011, 1);
    mb_field_dct[0] = 1'b0;
    mb_set[0] = 0;
    mb_code[0] = 8;
    token_count[0][0] = 2;
    token_scan[0][0][0] = 0;
    token_level[0][0][0] = 5;
    token_scan[0][0][1] = 1;
    token_level[0][0][1] = -3;
    token_count[0][1] = 1;
    token_scan[0][1][0] = 0;
    token_level[0][1][0] = 7;
    make_macroblock(1, 1'b0, 6'b000011, 1);
    mb_set[1] = 0;
    token_count[1][0] = 4;
    token_scan[1][0] = '{0, 2, 3, 9, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    token_level[1][0] = '{9, -4, 6, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    token_count[1][1] = 2;
    token_scan[1][1][0] = 3;
    token_level[1][1][0] = 11;
    token_scan[1][1][1] = 9;
    token_level[1][1][1] = -8;

    // directed cases: intra with set 0, field DCT with set 1, no coded block, intra with set 1
    make_macroblock(2, 1'b1, 6'h3f, 8);
    mb_set[2] = 0;
    mb_field_dct[2] = 1'b0;
    make_macroblock(3, 1'b0, 6'b100110, 10);
    mb_set[3] = 1;
    mb_field_dct[3] = 1'b1;
    make_macroblock(4, 1'b0, 6'b000000, 1);
    make_macroblock(5, 1'b1, 6'h3f, 12);
    mb_set[5] = 1;
    mb_code[5] = 31;

    // random traffic, then a paced stream
    for (int index = 6; index < MACROBLOCKS; index++) begin
      make_macroblock(index, $urandom_range(0, 3) == 0, $urandom_range(0, 63), index < STREAMED ? $urandom_range(1, 6) : 3);
    end

    for (int index = 0; index < MACROBLOCKS; index++) begin
      set_header(index, (index + 1) % 256);
      expect_macroblock(index);
      header_count = index + 1;
    end
    header_count = 0;

    // the coefficient stream of a macroblock that pairing discards precedes macroblock 3
    for (int index = 0; index < MACROBLOCKS; index++) begin
      if (index == 3) begin
        add_stream(6, mb_sequence[3] - 1, 1'b0);
      end
      start_beat_of[index] = coef_beats;
      add_stream(index, mb_sequence[index], index % 3 == 0);
    end

    repeat (4) @(posedge clock);
    @(negedge clock);
    core_reset = 1'b0;
    repeat (10) @(posedge clock);

    // latency: header and coefficients together after idle, prediction early
    pred_lag_override = 0;
    for (int index = 0; index < 2; index++) begin
      header_count = index + 1;
      coef_limit = start_beat_of[index + 1];
      wait_output(index + 1, 200);
      repeat (20) @(posedge clock);
      report_latency(index, index == 0 ? "row 0 tokens" : "four rows");
    end

    // stream with gaps, lagging prediction and output backpressure
    pred_lag_override = -1;
    coef_gap_percent = 20;
    ready_percent = 80;
    header_count = STREAMED;
    coef_limit = start_beat_of[STREAMED];
    wait_output(STREAMED, 20000);
    repeat (20) @(posedge clock);

    // one macroblock every 40 cycles with prediction 24 cycles behind the pairing
    pred_lag_override = 24;
    coef_gap_percent = 0;
    ready_percent = 100;
    for (int index = STREAMED; index < MACROBLOCKS; index++) begin
      header_count = index + 1;
      coef_limit = index + 1 < MACROBLOCKS ? start_beat_of[index + 1] : coef_beats;
      repeat (40) @(posedge clock);
    end
    wait_output(MACROBLOCKS, 2000);
    repeat (50) @(posedge clock);
    $display("paced stream: %0d macroblocks, pairing of the last %0d cycles and its row 0 %0d cycles after the first, %0d cycles from pairing to row 0 at most",
             MACROBLOCKS - STREAMED, paired_at[MACROBLOCKS - 1] - paired_at[STREAMED], row0_at[MACROBLOCKS - 1] - row0_at[STREAMED],
             max_row0_delay(STREAMED));
    if (paired_at[MACROBLOCKS - 1] - paired_at[STREAMED] > 40 * (MACROBLOCKS - STREAMED - 1)
        || max_row0_delay(STREAMED) > 28) begin
      $error("paced stream fell behind");
      errors++;
    end
    if (retired != MACROBLOCKS) begin
      $error("retired %0d of %0d", retired, MACROBLOCKS);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
