module interp_tb #(
  parameter int LANES = 4
);

  import vdec_pkg::*;

  logic               clock = 1'b0;
  logic               core_reset = 1'b1;
  logic [1:0]         row_valid = '0;
  logic [1:0][87:0]   row_pixels = '0;
  row_tag_t [1:0]     row_tag = '0;
  logic [1:0][127:0]  luma_filter;
  logic [1:0][127:0]  chroma_filter;
  logic               pred_valid;
  logic [1:0]         pred_plane;
  logic [2:0]         pred_row;
  logic [63:0]        pred_pixels;
  logic               pred_last;

  always #1 clock = ~clock;

  vdec_interp #(
    .LANES (LANES)
  ) dut (
    .clock              (clock),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .row_valid          (row_valid),
    .row_pixels         (row_pixels),
    .row_tag            (row_tag),
    .luma_filter_set0   (luma_filter[0]),
    .luma_filter_set1   (luma_filter[1]),
    .chroma_filter_set0 (chroma_filter[0]),
    .chroma_filter_set1 (chroma_filter[1]),
    .pred_valid         (pred_valid),
    .pred_plane         (pred_plane),
    .pred_row           (pred_row),
    .pred_pixels        (pred_pixels),
    .pred_last          (pred_last)
  );

  // source rows of one macroblock and direction, in lane order
  typedef struct {
    logic [87:0] pixels;
    row_tag_t    tag;
  } source_row_t;

  // expected prediction rows
  logic [1:0]  expected_plane [$];
  logic [2:0]  expected_row [$];
  logic [63:0] expected_pixels [$];
  logic        expected_last [$];
  int          rows_checked = 0;
  int          errors = 0;

  always @(posedge clock) begin
    if (pred_valid) begin
      if (expected_plane.size() == 0) begin
        $error("prediction row without a source");
        errors++;
      end else begin
        logic [63:0] mask;
        mask = (expected_plane[0] == PLANE_LUMA) ? '1 : 64'h0000_0000_ffff_ffff;
        if (pred_plane != expected_plane[0] || pred_row != expected_row[0] || pred_last != expected_last[0]
            || (pred_pixels & mask) != expected_pixels[0]) begin
          $error("prediction %0d: plane %0d row %0d last %0d pixels %h, expected plane %0d row %0d last %0d pixels %h",
                 rows_checked, pred_plane, pred_row, pred_last, pred_pixels & mask,
                 expected_plane[0], expected_row[0], expected_last[0], expected_pixels[0]);
          errors++;
        end
        void'(expected_plane.pop_front());
        void'(expected_row.pop_front());
        void'(expected_pixels.pop_front());
        void'(expected_last.pop_front());
        rows_checked++;
      end
    end
  end

  function automatic int tap_of(input logic [127:0] filter, input int phase, input int tap);
    return int'($signed(filter[32 * phase + 8 * tap +: 8]));
  endfunction

  // one output pixel, computed directly
  function automatic int predict(input source_row_t rows [$], input int first, input int stride, input int column,
                                 input logic [127:0] filter, input int phase_x, input int phase_y);
    int vertical;
    int value;
    vertical = 0;
    for (int vertical_tap = 0; vertical_tap < 4; vertical_tap++) begin
      int horizontal;
      horizontal = 0;
      for (int tap = 0; tap < 4; tap++) begin
        horizontal += tap_of(filter, phase_x, tap) * int'(rows[first + stride * vertical_tap].pixels[8 * (column + tap) +: 8]);
      end
      vertical += tap_of(filter, phase_y, vertical_tap) * horizontal;
    end
    value = (vertical + 2048) >>> 12;
    if (value < 0) begin
      value = 0;
    end else if (value > 255) begin
      value = 255;
    end
    return value;
  endfunction

  // rows of one direction: luma by half, then Cb and Cr alternating, half 0 first
  task automatic make_rows(output source_row_t rows [$], input logic direction, input logic set,
                           input logic bidirectional, input logic field_motion);
    int luma_rows;
    int chroma_rows;
    int halves;
    logic [1:0] phase [2][2][2];
    rows = {};
    halves = field_motion ? 2 : 1;
    luma_rows = field_motion ? 7 : 11;
    chroma_rows = field_motion ? 5 : 7;
    for (int half = 0; half < 2; half++) begin
      for (int chroma = 0; chroma < 2; chroma++) begin
        phase[half][chroma][0] = 2'($urandom);
        phase[half][chroma][1] = 2'($urandom);
      end
    end
    for (int half = 0; half < halves; half++) begin
      for (int row = 0; row < luma_rows; row++) begin
        source_row_t source;
        source.pixels = {$urandom, $urandom, $urandom};
        source.tag = '0;
        source.tag.direction = direction;
        source.tag.plane = PLANE_LUMA;
        source.tag.half = 1'(half);
        source.tag.row = 4'(row);
        source.tag.phase_x = phase[half][0][0];
        source.tag.phase_y = phase[half][0][1];
        source.tag.set = set;
        source.tag.bidirectional = bidirectional;
        source.tag.field_motion = field_motion;
        rows.push_back(source);
      end
    end
    for (int half = 0; half < halves; half++) begin
      for (int row = 0; row < chroma_rows; row++) begin
        for (int component = 0; component < 2; component++) begin
          source_row_t source;
          source.pixels = {$urandom, $urandom, $urandom};
          source.tag = '0;
          source.tag.direction = direction;
          source.tag.plane = (component == 0) ? PLANE_CB : PLANE_CR;
          source.tag.half = 1'(half);
          source.tag.row = 4'(row);
          source.tag.phase_x = phase[half][1][0];
          source.tag.phase_y = phase[half][1][1];
          source.tag.set = set;
          source.tag.bidirectional = bidirectional;
          source.tag.field_motion = field_motion;
          rows.push_back(source);
        end
      end
    end
  endtask

  // expected rows of one direction, in the order the lanes finish them
  task automatic expect_rows(input source_row_t rows [$], output logic [63:0] pixels [$], output logic [1:0] planes [$],
                             output logic [2:0] frame_rows [$]);
    pixels = {};
    planes = {};
    frame_rows = {};
    for (int index = 0; index < rows.size(); index++) begin
      row_tag_t tag;
      tag = rows[index].tag;
      if (tag.row >= 3) begin
        logic [127:0] filter;
        logic [63:0]  value;
        int           columns;
        int           stride;
        int           output_row;
        filter = (tag.plane == PLANE_LUMA) ? luma_filter[tag.set] : chroma_filter[tag.set];
        columns = (tag.plane == PLANE_LUMA) ? 8 : 4;
        stride = (tag.plane == PLANE_LUMA) ? 1 : 2;
        value = '0;
        for (int column = 0; column < columns; column++) begin
          value[8 * column +: 8] = 8'(predict(rows, index - 3 * stride, stride, column, filter,
                                              int'(tag.phase_x), int'(tag.phase_y)));
        end
        output_row = int'(tag.row) - 3;
        pixels.push_back(value);
        planes.push_back(tag.plane);
        frame_rows.push_back(tag.field_motion ? 3'(2 * output_row + int'(tag.half)) : 3'(output_row));
      end
    end
  endtask

  // one macroblock, with random idle cycles between rows unless dense
  task automatic macroblock(input logic use_forward, input logic use_backward, input logic field_motion,
                            input logic dense);
    source_row_t forward_rows [$];
    source_row_t backward_rows [$];
    logic [63:0] forward_pixels [$];
    logic [63:0] backward_pixels [$];
    logic [1:0]  planes [$];
    logic [2:0]  frame_rows [$];
    logic        set;
    logic        bidirectional;
    int          count;
    set = 1'($urandom);
    bidirectional = use_forward && use_backward;
    make_rows(forward_rows, 1'b0, set, bidirectional, field_motion);
    make_rows(backward_rows, 1'b1, set, bidirectional, field_motion);
    expect_rows(forward_rows, forward_pixels, planes, frame_rows);
    expect_rows(backward_rows, backward_pixels, planes, frame_rows);
    count = forward_pixels.size();
    for (int index = 0; index < count; index++) begin
      logic [63:0] value;
      if (bidirectional) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          value[8 * pixel +: 8] = 8'((int'(forward_pixels[index][8 * pixel +: 8])
                                      + int'(backward_pixels[index][8 * pixel +: 8]) + 1) >> 1);
        end
      end else begin
        value = use_forward ? forward_pixels[index] : backward_pixels[index];
      end
      if (planes[index] != PLANE_LUMA) begin
        value[63:32] = '0;
      end
      expected_pixels.push_back(value);
      expected_plane.push_back(planes[index]);
      expected_row.push_back(frame_rows[index]);
      expected_last.push_back(index == count - 1);
    end
    forward_rows[forward_rows.size() - 1].tag.last = !use_backward;
    backward_rows[backward_rows.size() - 1].tag.last = 1'b1;

    for (int index = 0; index < forward_rows.size(); index++) begin
      if (bidirectional && LANES == 8 && index % 2 == 0) begin
        // a forward and a backward row together
        @(negedge clock);
        row_valid = 2'b11;
        row_pixels[0] = forward_rows[index].pixels;
        row_tag[0] = forward_rows[index].tag;
        row_pixels[1] = backward_rows[index].pixels;
        row_tag[1] = backward_rows[index].tag;
      end else begin
        if (use_forward) begin
          @(negedge clock);
          row_valid = 2'b01;
          row_pixels[0] = forward_rows[index].pixels;
          row_tag[0] = forward_rows[index].tag;
          row_pixels[1] = {$urandom, $urandom, $urandom};
          row_tag[1] = row_tag_t'($urandom);
        end
        if (use_backward) begin
          if (!dense && $urandom_range(3) == 0) begin
            @(negedge clock);
            row_valid = 2'b00;
          end
          @(negedge clock);
          row_valid = 2'b10;
          row_pixels[1] = backward_rows[index].pixels;
          row_tag[1] = backward_rows[index].tag;
          row_pixels[0] = {$urandom, $urandom, $urandom};
          row_tag[0] = row_tag_t'($urandom);
        end
      end
      if (!dense && $urandom_range(3) == 0) begin
        @(negedge clock);
        row_valid = 2'b00;
      end
    end
    @(negedge clock);
    row_valid = 2'b00;
  endtask

  initial begin
    // the reset tables of the configuration sets, and random ones with the extreme taps
    luma_filter[0] = {8'hfc, 8'd54, 8'd16, 8'hfe, 8'hfc, 8'd36, 8'd36, 8'hfc, 8'hfe, 8'd16, 8'd54, 8'hfc, 8'd0, 8'd0, 8'd64, 8'd0};
    chroma_filter[0] = luma_filter[0];
    luma_filter[1] = {$urandom, $urandom, $urandom, $urandom};
    chroma_filter[1] = {8'h80, 8'h80, 8'h80, 8'h80, 8'h7f, 8'h7f, 8'h7f, 8'h7f, $urandom, $urandom};
    repeat (4) @(negedge clock);
    core_reset = 1'b0;

    // frame motion, field motion and bidirectional macroblocks, sparse and back to back
    for (int round = 0; round < 4; round++) begin
      macroblock(1'b1, 1'b0, 1'b0, round[0]);
      macroblock(1'b0, 1'b1, 1'b0, round[0]);
      macroblock(1'b1, 1'b0, 1'b1, round[0]);
      macroblock(1'b1, 1'b1, 1'b0, round[0]);
      macroblock(1'b1, 1'b1, 1'b1, round[0]);
      macroblock(1'b0, 1'b1, 1'b1, round[0]);
    end

    repeat (12) @(negedge clock);
    if (expected_plane.size() != 0) begin
      $error("%0d prediction rows never came", expected_plane.size());
      errors++;
    end
    if (errors == 0) begin
      $display("interp_tb LANES=%0d PASS: %0d prediction rows", LANES, rows_checked);
    end else begin
      $display("interp_tb LANES=%0d FAIL: %0d errors in %0d prediction rows", LANES, errors, rows_checked);
    end
    $finish;
  end

endmodule
