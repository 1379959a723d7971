module window_tb;

  import vdec_pkg::*;

  logic         clock = 1'b0;
  logic         core_reset = 1'b1;
  logic         write_valid = 1'b0;
  logic         write_chroma = 1'b0;
  logic         write_component = 1'b0;
  logic [5:0]   write_line = '0;
  logic [3:0]   write_column = '0;
  logic [255:0] write_data = '0;
  logic         read_valid = 1'b0;
  logic [1:0]   read_plane = '0;
  logic [5:0]   read_line = '0;
  logic [6:0]   read_x = '0;
  logic         read_far = 1'b0;
  logic [255:0] far_data = '0;
  row_tag_t     read_tag = '0;
  logic         row_valid;
  logic [87:0]  row_pixels;
  row_tag_t     row_tag;

  always #1 clock = ~clock;

  vdec_window dut (
    .clock           (clock),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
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
    .read_tag        (read_tag),
    .row_valid       (row_valid),
    .row_pixels      (row_pixels),
    .row_tag         (row_tag)
  );

  // reference picture of the window
  logic [7:0] luma [64][128];
  logic [7:0] chroma [2][32][64];

  // expected rows in command order
  logic [87:0] expected_pixels [$];
  logic [6:0]  expected_width [$];
  row_tag_t    expected_tag [$];
  int          expected_cycle [$];
  int          cycle = 0;
  int          rows_checked = 0;
  int          errors = 0;
  int          serial = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  always @(posedge clock) begin
    if (row_valid) begin
      if (expected_pixels.size() == 0) begin
        $error("row without a command");
        errors++;
      end else begin
        logic [87:0] mask;
        mask = (88'd1 << (8 * expected_width[0])) - 88'd1;
        if ((row_pixels & mask) != (expected_pixels[0] & mask) || row_tag != expected_tag[0]) begin
          $error("row %0d: got %h tag %h, expected %h tag %h", rows_checked, row_pixels & mask, row_tag,
                 expected_pixels[0] & mask, expected_tag[0]);
          errors++;
        end
        if (cycle != expected_cycle[0] + 2) begin
          $error("row %0d came %0d cycles after its command", rows_checked, cycle - expected_cycle[0]);
          errors++;
        end
        void'(expected_pixels.pop_front());
        void'(expected_width.pop_front());
        void'(expected_tag.pop_front());
        void'(expected_cycle.pop_front());
        rows_checked++;
      end
    end
  end

  // commands change on the falling edge, one a cycle
  task automatic clear_commands();
    write_valid = 1'b0;
    read_valid = 1'b0;
    read_far = 1'b0;
  endtask

  task automatic luma_beat(input int line, input int column);
    logic [255:0] beat;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      beat[8 * byte_index +: 8] = 8'($urandom);
      luma[line][8 * column + byte_index] = beat[8 * byte_index +: 8];
    end
    write_valid = 1'b1;
    write_chroma = 1'b0;
    write_component = 1'b0;
    write_line = 6'(line);
    write_column = 4'(column);
    write_data = beat;
  endtask

  task automatic chroma_beat(input int component, input int line, input int column);
    logic [255:0] beat;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      beat[8 * byte_index +: 8] = 8'($urandom);
    end
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      chroma[component][line][8 * column + byte_index] = beat[8 * byte_index +: 8];
      chroma[component][line + 1][8 * column + byte_index] = beat[128 + 8 * byte_index +: 8];
    end
    write_valid = 1'b1;
    write_chroma = 1'b1;
    write_component = 1'(component);
    write_line = 6'(line);
    write_column = 4'(column);
    write_data = beat;
  endtask

  task automatic read_row(input logic [1:0] plane, input int line, input int x);
    logic [87:0] pixels;
    row_tag_t    tag;
    for (int pixel = 0; pixel < 11; pixel++) begin
      if (plane == PLANE_LUMA) begin
        pixels[8 * pixel +: 8] = luma[line][(x + pixel) % 128];
      end else begin
        pixels[8 * pixel +: 8] = chroma[plane - 1][line][(x + pixel) % 64];
      end
    end
    tag = row_tag_t'(serial);
    serial++;
    read_valid = 1'b1;
    read_far = 1'b0;
    read_plane = plane;
    read_line = 6'(line);
    read_x = 7'(x);
    read_tag = tag;
    expected_pixels.push_back(pixels);
    expected_width.push_back(plane == PLANE_LUMA ? 7'd11 : 7'd7);
    expected_tag.push_back(tag);
    expected_cycle.push_back(cycle);
  endtask

  task automatic read_far_row(input int offset);
    logic [255:0] beat;
    row_tag_t     tag;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      beat[8 * byte_index +: 8] = 8'($urandom);
    end
    tag = row_tag_t'(serial);
    serial++;
    read_valid = 1'b1;
    read_far = 1'b1;
    read_plane = PLANE_LUMA;
    read_line = 6'($urandom);
    read_x = {4'($urandom), 3'(offset)};
    far_data = beat;
    read_tag = tag;
    expected_pixels.push_back(beat[8 * offset +: 88]);
    expected_width.push_back(7'd11);
    expected_tag.push_back(tag);
    expected_cycle.push_back(cycle);
  endtask

  initial begin
    repeat (4) @(negedge clock);
    core_reset = 1'b0;

    // fill the whole window
    for (int line = 0; line < 64; line++) begin
      for (int column = 0; column < 16; column += 4) begin
        @(negedge clock);
        clear_commands();
        luma_beat(line, column);
      end
    end
    for (int component = 0; component < 2; component++) begin
      for (int line = 0; line < 32; line += 2) begin
        for (int column = 0; column < 8; column += 2) begin
          @(negedge clock);
          clear_commands();
          chroma_beat(component, line, column);
        end
      end
    end

    // luma rows at every x while other lines of the same banks and chroma are refilled,
    // and chroma rows at every x while luma is refilled
    for (int line = 0; line < 64; line += 5) begin
      for (int x = 0; x < 128; x++) begin
        @(negedge clock);
        clear_commands();
        read_row(PLANE_LUMA, line, x);
        if (x % 2 == 0) begin
          chroma_beat(int'($urandom_range(1)), 2 * int'($urandom_range(15)), 2 * int'($urandom_range(3)));
        end else begin
          luma_beat((line + 2 * int'($urandom_range(1, 31))) % 64, 4 * int'($urandom_range(3)));
        end
      end
    end
    for (int line = 0; line < 32; line += 3) begin
      for (int x = 0; x < 64; x++) begin
        @(negedge clock);
        clear_commands();
        read_row((x % 2 == 0) ? PLANE_CB : PLANE_CR, line, x);
        if (x % 3 == 0) begin
          luma_beat(int'($urandom_range(63)), 4 * int'($urandom_range(3)));
        end
      end
    end

    // far rows at every offset, back to back and between window rows
    for (int offset = 0; offset < 8; offset++) begin
      @(negedge clock);
      clear_commands();
      read_far_row(offset);
      @(negedge clock);
      clear_commands();
      read_far_row(7 - offset);
      @(negedge clock);
      clear_commands();
      read_row(PLANE_LUMA, int'($urandom_range(63)), int'($urandom_range(127)));
    end

    @(negedge clock);
    clear_commands();
    repeat (4) @(posedge clock);

    if (expected_pixels.size() != 0) begin
      $error("%0d rows never came", expected_pixels.size());
      errors++;
    end
    if (errors == 0) begin
      $display("window_tb PASS: %0d rows", rows_checked);
    end else begin
      $display("window_tb FAIL: %0d errors in %0d rows", errors, rows_checked);
    end
    $finish;
  end

endmodule
