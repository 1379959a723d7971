module winfill_tb;

  import vdec_pkg::*;

  typedef struct {
    bit       direction;
    bit [1:0] plane;
    bit       half;
    int       row;
    int       x0;
    int       line;
    bit [1:0] phase_x;
    bit [1:0] phase_y;
    bit       outside;
    bit       last;
    bit       first;
    bit       set;
    bit       bidirectional;
    bit       field;
  } row_t;

  typedef struct {
    bit       far_row;
    bit       reference;
    bit [1:0] plane;
    int       x;
    int       y;
    bit       parity;
    int       ordinal;
  } request_t;

  // clock, resets and counters
  logic clock = 1'b0;
  logic core_reset = 1'b1;
  logic core_cold_reset = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clock = !clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // units under test
  logic                  hdr_valid = 1'b0;
  logic                  hdr_ready;
  logic [63:0]           hdr_data = '0;
  logic                  pair_coef_valid = 1'b0;
  logic [7:0]            pair_coef_sequence = '0;
  logic                  pair_accept;
  logic                  pair_coef_discard;
  logic                  pair_intra;
  logic                  pair_field_dct;
  logic [4:0]            pair_quantiser_scale_code;
  logic                  pair_set;
  logic                  pair_mismatch;
  logic                  mb_accept;
  logic                  mb_accept_set;
  logic                  command_valid;
  logic                  command_ready;
  mb_command_t           command;
  logic                  descriptor_valid;
  logic [63:0]           descriptor_header;
  logic                  fetch_valid;
  logic                  fetch_ready = 1'b1;
  logic [47:0]           fetch_data;
  logic                  fill_valid = 1'b0;
  logic                  fill_ready;
  logic [255:0]          fill_data = '0;
  logic                  pred_free = 1'b0;
  logic [1:0]            write_valid;
  logic [1:0]            write_chroma;
  logic [1:0]            write_component;
  logic [1:0][5:0]       write_line;
  logic [1:0][3:0]       write_column;
  logic [1:0][255:0]     write_data;
  logic [1:0]            read_valid;
  logic [1:0][1:0]       read_plane;
  logic [1:0][5:0]       read_line;
  logic [1:0][6:0]       read_x;
  logic [1:0]            read_far;
  logic [1:0][255:0]     far_data;
  row_tag_t [1:0]        read_tag;

  vdec_mvscale u_mvscale (
    .clock                     (clock),
    .core_reset                (core_reset),
    .hdr_valid                 (hdr_valid),
    .hdr_ready                 (hdr_ready),
    .hdr_data                  (hdr_data),
    .pair_coef_valid           (pair_coef_valid),
    .pair_coef_sequence        (pair_coef_sequence),
    .pair_accept               (pair_accept),
    .pair_coef_discard         (pair_coef_discard),
    .pair_intra                (pair_intra),
    .pair_field_dct            (pair_field_dct),
    .pair_quantiser_scale_code (pair_quantiser_scale_code),
    .pair_set                  (pair_set),
    .pair_mismatch             (pair_mismatch),
    .mb_accept                 (mb_accept),
    .mb_accept_set             (mb_accept_set),
    .picture_control_set0      (16'h1C00),
    .picture_control_set1      (16'h1800),
    .command_valid             (command_valid),
    .command_ready             (command_ready),
    .command                   (command),
    .descriptor_valid          (descriptor_valid),
    .descriptor_ready          (1'b1),
    .descriptor_header         (descriptor_header)
  );

  vdec_winfill u_winfill (
    .clock           (clock),
    .core_reset      (core_reset),
    .core_cold_reset (core_cold_reset),
    .scan_en         (1'b0),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command         (command),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_data      (fetch_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .pred_free       (pred_free),
    .write_valid     (write_valid),
    .write_chroma    (write_chroma),
    .write_component (write_component),
    .write_line      (write_line),
    .write_column    (write_column),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_plane      (read_plane),
    .read_line       (read_line),
    .read_x          (read_x),
    .read_far        (read_far),
    .far_data        (far_data),
    .read_tag        (read_tag)
  );

  // reference pictures
  function automatic byte unsigned pixel(int reference, int plane, int x, int y);
    return 8'((x * 7) ^ (y * 29) ^ (plane * 85) ^ (reference * 51) ^ ((x + 3 * y) >>> 2));
  endfunction

  // expected behaviour, written from the interface specification
  row_t     expected_rows [$];
  request_t expected_requests [$];
  bit       window_valid [2];
  int       window_group [2];
  int       window_row [2];
  int       window_above [2];
  bit       parity = 1'b0;
  int       header_last [$];
  int       coef_queue [$];
  int       paired [$];
  int       mismatches = 0;
  int       macroblocks_done = 0;
  int       macroblocks_planned = 0;

  function automatic int above_of(bit set);
    return set ? 24 : 28;
  endfunction

  task automatic plan_strips(int reference, int mb_x, int mb_y, int above, int ordinal);
    int  group;
    bit  current;

    group = mb_x >>> 2;
    current = window_valid[reference] && window_row[reference] == mb_y && window_above[reference] == above;
    if (!current || group != window_group[reference]) begin
      for (int strip = group - 1; strip <= group + 2; strip++) begin
        if (!current || group != window_group[reference] + 1 || strip == group + 2) begin
          expected_requests.push_back('{1'b0, 1'(reference), 2'd0, 32 * strip, 8 * mb_y - above, parity, ordinal});
        end
      end
    end
    window_valid[reference] = 1'b1;
    window_group[reference] = group;
    window_row[reference] = mb_y;
    window_above[reference] = above;
  endtask

  // rows of one direction, in lane order
  task automatic plan_rows(
    output row_t rows [$],
    input  int   direction,
    input  int   mb_x,
    input  int   mb_y,
    input  bit   field,
    input  int   above,
    input  int   vector [2][2],
    input  bit   select [2]
  );
    int group;

    rows.delete();
    group = mb_x >>> 2;
    for (int chroma = 0; chroma < 2; chroma++) begin
      for (int half = 0; half < (field ? 2 : 1); half++) begin
        int   vx;
        int   vy;
        int   x;
        int   y;
        int   count;
        int   first_line;
        int   last_line;
        bit   outside;
        row_t block [$];

        vx = chroma ? vector[half][0] / 2 : vector[half][0];
        vy = chroma ? vector[half][1] / 2 : vector[half][1];
        x = (chroma ? 4 : 8) * mb_x + (vx >>> 2);
        if (field) begin
          y = (chroma ? 2 : 4) * mb_y + (vy >>> 2);
        end else begin
          y = (chroma ? 4 : 8) * mb_y + (vy >>> 2);
        end
        count = chroma ? (field ? 5 : 7) : (field ? 7 : 11);
        for (int row = 0; row < count; row++) begin
          row_t entry;

          entry.direction = 1'(direction);
          entry.half = 1'(half);
          entry.row = row;
          entry.x0 = x - 1;
          entry.line = field ? 2 * (y - 1 + row) + int'(select[half]) : y - 1 + row;
          entry.phase_x = 2'(vx);
          entry.phase_y = 2'(vy);
          block.push_back(entry);
        end
        first_line = block[0].line;
        last_line = block[count - 1].line;
        if (chroma) begin
          outside = x - 1 < 16 * (group - 1) || x + 5 > 16 * (group + 2) + 15
                 || first_line < 4 * mb_y - above / 2 || last_line > 4 * mb_y - above / 2 + 31;
        end else begin
          outside = x - 1 < 32 * (group - 1) || x + 9 > 32 * (group + 2) + 31
                 || first_line < 8 * mb_y - above || last_line > 8 * mb_y - above + 63;
        end
        for (int row = 0; row < count; row++) begin
          block[row].outside = outside;
          if (!chroma) begin
            block[row].plane = 2'd0;
            rows.push_back(block[row]);
          end else begin
            block[row].plane = 2'd1;
            rows.push_back(block[row]);
            block[row].plane = 2'd2;
            rows.push_back(block[row]);
          end
        end
      end
    end
  endtask

  // one macroblock: header beats, coefficient start beat and what must follow
  task automatic send_macroblock(
    int number,
    int mb_x,
    int mb_y,
    bit intra,
    bit forward,
    bit backward,
    bit field,
    bit set,
    bit picture_start,
    int vector [2][2][2],
    bit select [2][2],
    bit pairs,
    bit send_coef
  );
    logic [63:0] first;
    row_t        rows [2][$];
    row_t        merged [$];
    int          above;

    first = '0;
    first[63] = 1'b1;
    first[7:0] = 8'(number);
    first[14:8] = 7'(mb_x);
    first[21:15] = 7'(mb_y);
    first[22] = intra;
    first[28:24] = 5'd9;
    first[29] = set;
    first[30] = forward;
    first[31] = backward;
    first[32] = field;
    first[33] = picture_start;
    header_last.push_back(intra ? 1 : 1 + int'(forward) + int'(backward));
    if (send_coef) begin
      coef_queue.push_back(number);
    end
    above = above_of(set);

    if (pairs) begin
      if (picture_start) begin
        parity = !parity;
        window_valid[0] = 1'b0;
        window_valid[1] = 1'b0;
      end
      if (!intra) begin
        for (int direction = 0; direction < 2; direction++) begin
          if (direction ? backward : forward) begin
            plan_strips(direction, mb_x, mb_y, above, macroblocks_planned);
            plan_rows(rows[direction], direction, mb_x, mb_y, field, above,
                      vector[direction], select[direction]);
          end
        end
        for (int index = 0; index < (field ? 34 : 25); index++) begin
          for (int direction = 0; direction < 2; direction++) begin
            if (direction ? backward : forward) begin
              row_t entry;

              entry = rows[direction][index];
              entry.set = set;
              entry.bidirectional = forward && backward;
              entry.field = field;
              entry.first = merged.size() == 0;
              merged.push_back(entry);
            end
          end
        end
        merged[merged.size() - 1].last = 1'b1;
        macroblocks_planned++;
        foreach (merged[index]) begin
          if (merged[index].outside) begin
            expected_requests.push_back('{1'b1, merged[index].direction, merged[index].plane,
                                         (merged[index].x0 >>> 3) * 8, merged[index].line, parity,
                                         macroblocks_planned});
          end
          expected_rows.push_back(merged[index]);
        end
      end
    end

    header_queue_push(first);
    if (!intra) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (direction ? backward : forward) begin
          logic [63:0] beat;

          beat = '0;
          beat[13:0] = 14'(vector[direction][0][0]);
          beat[27:14] = 14'(vector[direction][0][1]);
          beat[28] = select[direction][0];
          beat[42:29] = 14'(vector[direction][1][0]);
          beat[56:43] = 14'(vector[direction][1][1]);
          beat[57] = select[direction][1];
          header_queue_push(beat);
        end
      end
    end
  endtask

  // header stream
  logic [63:0] header_queue [$];
  int          header_beats_left = 0;
  int          latency_start = -1;
  int          latency_result = -1;
  bit          latency_armed = 1'b0;

  function automatic void header_queue_push(logic [63:0] beat);
    header_queue.push_back(beat);
  endfunction

  always @(posedge clock) begin
    if (hdr_valid && hdr_ready) begin
      void'(header_queue.pop_front());
      if (header_beats_left == 0) begin
        header_beats_left = header_last.pop_front();
      end
      header_beats_left = header_beats_left - 1;
      if (header_beats_left == 0 && latency_armed) begin
        latency_start = cycle;
      end
    end
    hdr_valid <= header_queue.size() != 0;
    hdr_data <= header_queue.size() != 0 ? header_queue[0] : '0;
  end

  // coefficient start beats as the intake offers them
  always @(posedge clock) begin
    if (pair_accept) begin
      paired.push_back(int'(pair_coef_sequence));
    end
    if (pair_accept || pair_coef_discard) begin
      void'(coef_queue.pop_front());
    end
    if (pair_mismatch) begin
      mismatches = mismatches + 1;
    end
    if ((pair_accept || pair_coef_discard) && pair_coef_valid !== 1'b1) begin
      $error("pairing answer without an offer");
      errors++;
    end
    pair_coef_valid <= coef_queue.size() != 0 && !core_reset;
    pair_coef_sequence <= coef_queue.size() != 0 ? 8'(coef_queue[0]) : 8'd0;
  end

  // memory fabric
  logic [47:0] fabric_requests [$];
  int          fabric_times [$];
  int          fabric_beat = 0;
  int          fabric_latency = 6;
  int          fabric_gap = 0;
  int          fetch_stall = 30;
  int          fabric_delivered = 0;
  int          serial = 0;

  function automatic logic [255:0] fill_beat(logic [47:0] request, int index);
    int          x;
    int          y;
    int          reference;
    logic [255:0] beat;

    x = int'($signed(request[15:0]));
    y = int'($signed(request[31:16]));
    reference = int'(request[34]);
    for (int position = 0; position < 32; position++) begin
      if (request[35]) begin
        beat[8 * position +: 8] = pixel(reference, int'(request[33:32]), x + position, y);
      end else if (index < 64) begin
        beat[8 * position +: 8] = pixel(reference, 0, x + position, y + index);
      end else begin
        beat[8 * position +: 8] = pixel(reference, 1 + (index - 64) / 16, x / 2 + position % 16,
                                         y / 2 + 2 * ((index - 64) % 16) + position / 16);
      end
    end
    return beat;
  endfunction

  always @(posedge clock) begin
    if (fetch_valid && fetch_ready) begin
      request_t expected;

      if (expected_requests.size() == 0) begin
        $error("unexpected fetch request %h", fetch_data);
        errors++;
      end else begin
        expected = expected_requests.pop_front();
        if (fetch_data[35] !== expected.far_row || fetch_data[34] !== expected.reference
            || fetch_data[33:32] !== expected.plane || $signed(fetch_data[15:0]) != expected.x
            || $signed(fetch_data[31:16]) != expected.y || fetch_data[47] !== expected.parity) begin
          $error("fetch request %h, expected far %0d reference %0d plane %0d x %0d y %0d parity %0d",
                 fetch_data, expected.far_row, expected.reference, expected.plane, expected.x,
                 expected.y, expected.parity);
          errors++;
        end
      end
      if (!fetch_data[35] && macroblocks_done < expected.ordinal) begin
        $error("strip request of macroblock %0d before macroblock %0d finished its reads", expected.ordinal,
               macroblocks_done);
        errors++;
      end
      if (int'(fetch_data[46:36]) != serial % 2048) begin
        $error("serial %0d, expected %0d", fetch_data[46:36], serial % 2048);
        errors++;
      end
      serial++;
      fabric_requests.push_back(fetch_data);
      fabric_times.push_back(cycle);
    end

    if (fill_valid && fill_ready) begin
      if (fabric_requests[0][35] && !draining()) begin
        far_waiting = 1'b1;
      end
      fabric_beat++;
      fabric_delivered++;
      if (fabric_beat == (fabric_requests[0][35] ? 1 : 96)) begin
        void'(fabric_requests.pop_front());
        void'(fabric_times.pop_front());
        fabric_beat = 0;
      end
    end
    fetch_ready <= $urandom_range(99) >= fetch_stall;
    if (!(fill_valid && !fill_ready)) begin
      if (fabric_requests.size() != 0 && cycle >= fabric_times[0] + fabric_latency
          && $urandom_range(99) >= fabric_gap) begin
        fill_valid <= 1'b1;
        fill_data <= fill_beat(fabric_requests[0], fabric_beat);
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // reconstruction frees a prediction buffer some time after the last row
  int free_times [$];
  int free_delay = 12;
  int credits = 2;

  always @(posedge clock) begin
    if (pred_free) begin
      credits++;
    end
    pred_free <= free_times.size() != 0 && free_times[0] <= cycle;
    if (free_times.size() != 0 && free_times[0] <= cycle) begin
      void'(free_times.pop_front());
    end
  end

  // window model and read checks
  byte unsigned luma_memory [2][64][128];
  byte unsigned chroma_memory [2][2][32][64];
  int           reads = 0;
  int           far_reads = 0;
  bit           far_waiting = 1'b0;

  task automatic check_read(int reference);
    row_t expected;
    int   count;

    if (expected_rows.size() == 0) begin
      $error("unexpected read on reference %0d", reference);
      errors++;
      return;
    end
    expected = expected_rows.pop_front();
    if (expected.first && latency_start >= 0 && latency_result < 0) begin
      latency_result = cycle - latency_start;
    end
    if (expected.first) begin
      credits--;
      if (credits < 0) begin
        $error("macroblock read without a free prediction buffer");
        errors++;
      end
    end
    if (read_tag[reference].direction !== expected.direction || 1'(reference) !== expected.direction
        || read_tag[reference].plane !== expected.plane || read_plane[reference] !== expected.plane
        || read_tag[reference].half !== expected.half || int'(read_tag[reference].row) != expected.row
        || read_tag[reference].phase_x !== expected.phase_x || read_tag[reference].phase_y !== expected.phase_y
        || read_tag[reference].set !== expected.set || read_tag[reference].bidirectional !== expected.bidirectional
        || read_tag[reference].field_motion !== expected.field || read_tag[reference].last !== expected.last
        || read_far[reference] !== expected.outside) begin
      $error("read on reference %0d: tag %p far %0d, expected %p", reference, read_tag[reference],
             read_far[reference], expected);
      errors++;
    end
    count = expected.plane == 2'd0 ? 11 : 7;
    for (int index = 0; index < count; index++) begin
      byte unsigned got;
      byte unsigned want;

      if (read_far[reference]) begin
        got = far_data[reference][8 * (int'(read_x[reference][2:0]) + index) +: 8];
      end else if (read_plane[reference] == 2'd0) begin
        got = luma_memory[reference][read_line[reference]][(int'(read_x[reference]) + index) % 128];
      end else begin
        got = chroma_memory[reference][read_plane[reference] - 1][read_line[reference][4:0]]
                           [(int'(read_x[reference]) + index) % 64];
      end
      want = pixel(reference, int'(expected.plane), expected.x0 + index, expected.line);
      if (got != want) begin
        $error("read on reference %0d plane %0d row %0d line %0d pixel %0d: %0d, expected %0d", reference,
               expected.plane, expected.row, expected.line, index, got, want);
        errors++;
        break;
      end
    end
    if (read_far[reference]) begin
      far_waiting = 1'b0;
      far_reads++;
    end
    if (expected.last) begin
      free_times.push_back(cycle + free_delay);
      macroblocks_done++;
    end
    reads++;
  endtask

  task automatic apply_write(int reference);
    int lines;
    int words;

    lines = write_chroma[reference] ? 2 : 1;
    words = write_chroma[reference] ? 2 : 4;
    for (int line = 0; line < lines; line++) begin
      for (int word = 0; word < words; word++) begin
        for (int position = 0; position < 8; position++) begin
          byte unsigned value;

          value = write_data[reference][64 * (line * 2 + word) + 8 * position +: 8];
          if (!write_chroma[reference]) begin
            luma_memory[reference][write_line[reference]][8 * ((int'(write_column[reference]) + word) % 16) + position]
              = value;
          end else begin
            chroma_memory[reference][write_component[reference]][(int'(write_line[reference]) + line) % 32]
                         [8 * ((int'(write_column[reference]) + word) % 8) + position] = value;
          end
        end
      end
    end
  endtask

  // a read and a write of the same bank word in one cycle must never happen
  task automatic check_collision(int reference);
    int read_word;
    int read_last;
    int span;

    if (read_far[reference]) begin
      return;
    end
    if ((read_plane[reference] == 2'd0) == bit'(write_chroma[reference])) begin
      return;
    end
    if (write_chroma[reference] && read_plane[reference] - 1 != 2'(write_component[reference])) begin
      return;
    end
    span = read_plane[reference] == 2'd0 ? 16 : 8;
    read_word = int'(read_x[reference]) / 8;
    if (read_plane[reference] == 2'd0) begin
      read_last = read_x[reference][2:0] >= 3'd6 ? 2 : 1;
    end else begin
      read_last = read_x[reference][2:0] >= 3'd2 ? 1 : 0;
    end
    for (int line = 0; line < (write_chroma[reference] ? 2 : 1); line++) begin
      if ((int'(write_line[reference]) + line) % (span * 4) == int'(read_line[reference])) begin
        for (int word = 0; word < (write_chroma[reference] ? 2 : 4); word++) begin
          for (int touched = 0; touched <= read_last; touched++) begin
            if ((int'(write_column[reference]) + word) % span == (read_word + touched) % span) begin
              $error("read and write of one word on reference %0d line %0d", reference, read_line[reference]);
              errors++;
              return;
            end
          end
        end
      end
    end
  endtask

  int owed_at_reset = -1;
  int delivered_at_reset = 0;
  int reset_cycles = 1;

  function automatic bit draining();
    return owed_at_reset >= 0 && fabric_delivered - delivered_at_reset < owed_at_reset;
  endfunction

  always @(posedge clock) begin
    if (read_valid[0] && read_valid[1]) begin
      $error("two reads in one cycle");
      errors++;
    end
    for (int reference = 0; reference < 2; reference++) begin
      if (read_valid[reference] && write_valid[reference]) begin
        check_collision(reference);
      end
      if (read_valid[reference]) begin
        check_read(reference);
      end
    end
    for (int reference = 0; reference < 2; reference++) begin
      if (write_valid[reference]) begin
        apply_write(reference);
      end
    end
    if (!core_reset && reset_cycles == 0 && !fill_ready && !far_waiting) begin
      $error("fill_ready low without a far row waiting");
      errors++;
    end
    if (core_reset && reset_cycles > 1 && (fill_ready || hdr_ready || fetch_valid || read_valid != 2'b00)) begin
      $error("a port is open during reset");
      errors++;
    end
    if (draining() && (fetch_valid || write_valid != 2'b00)) begin
      $error("request or write while owed beats drain");
      errors++;
    end
    reset_cycles <= core_reset ? reset_cycles + 1 : (reset_cycles != 0 && !core_reset ? -1 : 0);
  end

  // scenario tasks
  int vector_zero [2][2][2];
  bit select_zero [2][2];

  task automatic wait_idle(int limit);
    int start;

    start = cycle;
    while (expected_rows.size() != 0 || expected_requests.size() != 0 || fabric_requests.size() != 0
           || header_queue.size() != 0) begin
      @(posedge clock);
      if (cycle - start > limit) begin
        $error("no progress: %0d rows, %0d requests and %0d fills left", expected_rows.size(),
               expected_requests.size(), fabric_requests.size());
        errors++;
        $finish;
      end
    end
    repeat (20) @(posedge clock);
  endtask

  function automatic void small_vector(output int vector [2][2][2], input int range);
    for (int direction = 0; direction < 2; direction++) begin
      for (int half = 0; half < 2; half++) begin
        vector[direction][half][0] = $urandom_range(2 * range) - range;
        vector[direction][half][1] = $urandom_range(2 * range) - range;
      end
    end
  endfunction

  function automatic void flush_expectations();
    expected_rows.delete();
    expected_requests.delete();
    header_queue.delete();
    header_last.delete();
    header_beats_left = 0;
    coef_queue.delete();
    free_times.delete();
    credits = 2;
    window_valid[0] = 1'b0;
    window_valid[1] = 1'b0;
    parity = 1'b0;
    far_waiting = 1'b0;
    macroblocks_planned = macroblocks_done;
  endfunction

  int next_number = 0;

  task automatic macroblock(int mb_x, int mb_y, bit forward, bit backward, bit field, bit picture_start,
                            int vector [2][2][2], bit select [2][2]);
    send_macroblock(next_number, mb_x, mb_y, !forward && !backward, forward, backward, field, 1'b0,
                    picture_start, vector, select, 1'b1, 1'b1);
    next_number = (next_number + 1) % 256;
  endtask

  // scenarios
  initial begin
    int vector [2][2][2];
    bit select [2][2];
    int macroblocks;

    select = '{'{1'b0, 1'b1}, '{1'b1, 1'b0}};
    repeat (4) @(negedge clock);
    core_reset = 1'b0;
    core_cold_reset = 1'b0;
    repeat (2) @(posedge clock);

    // pairing: header 0 is behind coefficient 1, coefficient 2 is behind header 3
    coef_queue.push_back(1);
    send_macroblock(0, 0, 2, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, vector_zero, select_zero, 1'b0, 1'b0);
    coef_queue.push_back(2);
    next_number = 1;
    small_vector(vector, 16);
    send_macroblock(1, 0, 2, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, vector, select, 1'b1, 1'b0);
    next_number = 3;

    // pan along row 2: a strip every four macroblocks, one intra and one field macroblock among them
    for (int mb_x = 1; mb_x < 16; mb_x++) begin
      small_vector(vector, 16);
      if (mb_x == 6) begin
        macroblock(mb_x, 2, 1'b0, 1'b0, 1'b0, 1'b0, vector_zero, select_zero);
      end else begin
        macroblock(mb_x, 2, 1'b1, 1'b0, mb_x == 9, 1'b0, vector, select);
      end
    end
    wait_idle(20000);

    // vectors at the window edges, frame and field motion, with slow buffer release
    free_delay = 150;
    for (int index = 0; index < 48; index++) begin
      int edge_x [10] = '{-124, -125, -127, -128, -129, 344, 347, 348, 351, 0};
      int edge_y [12] = '{-108, -109, -111, -112, 104, 107, 108, -52, -53, -56, 51, 52};

      for (int half = 0; half < 2; half++) begin
        vector[0][half][0] = edge_x[$urandom_range(9)];
        vector[0][half][1] = edge_y[$urandom_range(11)];
      end
      select[0][0] = 1'($urandom_range(1));
      select[0][1] = 1'($urandom_range(1));
      macroblock(12, 2, 1'b1, 1'b0, 1'(index % 2), 1'b0, vector, select);
    end
    wait_idle(40000);
    free_delay = 12;
    select = '{'{1'b0, 1'b1}, '{1'b1, 1'b0}};
    if (paired.size() < 2 || paired[0] != 1 || paired[1] != 3 || mismatches != 2) begin
      $error("pairing: first pairs %p, %0d mismatches", paired, mismatches);
      errors++;
    end

    // latency of a single and of a bidirectional macroblock, windows landed and nothing in flight
    small_vector(vector, 8);
    latency_armed = 1'b1;
    latency_start = -1;
    latency_result = -1;
    macroblock(14, 2, 1'b1, 1'b0, 1'b0, 1'b0, vector, select);
    wait_idle(2000);
    $display("LATENCY header beat to first read command, single: %0d cycles", latency_result);
    macroblock(13, 2, 1'b0, 1'b1, 1'b0, 1'b0, vector, select);
    wait_idle(2000);
    latency_start = -1;
    latency_result = -1;
    macroblock(12, 2, 1'b1, 1'b1, 1'b0, 1'b0, vector, select);
    wait_idle(2000);
    $display("LATENCY header beat to first read command, bidirectional: %0d cycles", latency_result);
    latency_armed = 1'b0;

    // new picture opened by an intra macroblock, new row, then bidirectional macroblocks
    macroblock(0, 3, 1'b0, 1'b0, 1'b0, 1'b1, vector_zero, select_zero);
    vector = vector_zero;
    vector[0][0][1] = 100;
    macroblock(1, 3, 1'b1, 1'b0, 1'b0, 1'b0, vector, select);
    for (int mb_x = 2; mb_x < 6; mb_x++) begin
      small_vector(vector, 16);
      macroblock(mb_x, 3, 1'b1, 1'b1, mb_x == 3, 1'b0, vector, select);
    end
    wait_idle(20000);

    // far blocks: frame motion, then field motion with one far half
    vector = vector_zero;
    vector[0][0][0] = 480;
    macroblock(6, 3, 1'b1, 1'b0, 1'b0, 1'b0, vector, select);
    vector = vector_zero;
    vector[1][1][1] = -400;
    macroblock(7, 3, 1'b0, 1'b1, 1'b1, 1'b0, vector, select);
    wait_idle(20000);

    // macroblock N-1 reads backward strip 0, which macroblock N replaces while its forward block is far
    fabric_latency = 60;
    vector = vector_zero;
    vector[1][0][0] = -160;
    macroblock(7, 3, 1'b0, 1'b1, 1'b0, 1'b0, vector, select);
    vector = vector_zero;
    vector[0][0][0] = -700;
    vector[1][0][0] = 20;
    macroblock(8, 3, 1'b1, 1'b1, 1'b0, 1'b0, vector, select);
    wait_idle(20000);

    // warm reset with a full window reload outstanding, owed beats drained before new requests
    fabric_latency = 30;
    fabric_gap = 50;
    small_vector(vector, 16);
    macroblock(0, 5, 1'b1, 1'b0, 1'b0, 1'b1, vector, select);
    macroblock(1, 5, 1'b1, 1'b0, 1'b0, 1'b0, vector, select);
    delivered_at_reset = fabric_delivered;
    while (fabric_delivered < delivered_at_reset + 100) begin
      @(posedge clock);
    end
    fabric_gap = 0;
    while (!(fill_valid && fill_ready)) begin
      @(posedge clock);
    end
    @(negedge clock);
    core_reset = 1'b1;
    repeat (4) @(negedge clock);
    flush_expectations();
    owed_at_reset = 0;
    foreach (fabric_requests[index]) begin
      owed_at_reset += fabric_requests[index][35] ? 1 : 96;
    end
    owed_at_reset -= fabric_beat;
    delivered_at_reset = fabric_delivered;
    $display("warm reset with %0d beats owed", owed_at_reset);
    core_reset = 1'b0;
    header_queue_push(64'h0000_0000_0000_1234);
    header_last.push_back(1);
    small_vector(vector, 16);
    macroblock(0, 5, 1'b1, 1'b0, 1'b0, 1'b0, vector, select);
    macroblock(1, 5, 1'b1, 1'b1, 1'b1, 1'b0, vector, select);
    macroblock(4, 5, 1'b1, 1'b0, 1'b0, 1'b0, vector, select);
    wait_idle(40000);

    macroblocks = macroblocks_done;
    if (errors == 0 && macroblocks >= 78) begin
      $display("UNIT PASS: %0d macroblocks, %0d reads (%0d far), %0d fetch requests", macroblocks, reads,
               far_reads, serial);
    end else begin
      $error("UNIT FAIL: %0d errors, %0d macroblocks", errors, macroblocks);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
