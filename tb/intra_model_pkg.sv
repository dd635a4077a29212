// Bit-exact reference model of the intra predictor and the tap-window span count
package intra_model_pkg;

  localparam int FRAME_WIDTH = 4096;
  localparam int FRAME_HEIGHT = 256;

  typedef logic [9:0] sample_t;

  localparam int PIXEL_MAX = 1023;

  // AboveRow[-16] and LeftCol[-16] sit at index 0 of the edge arrays
  localparam int EDGE_ORIGIN = 16;
  localparam int EDGE_SIZE = EDGE_ORIGIN + 160;

  // edge-store indices
  localparam int STORE_CORNER = 256;

  // prediction modes
  localparam int DC_PRED = 0;
  localparam int V_PRED = 1;
  localparam int H_PRED = 2;
  localparam int D45_PRED = 3;
  localparam int D135_PRED = 4;
  localparam int D113_PRED = 5;
  localparam int D157_PRED = 6;
  localparam int D203_PRED = 7;
  localparam int D67_PRED = 8;
  localparam int SMOOTH_PRED = 9;
  localparam int SMOOTH_V_PRED = 10;
  localparam int SMOOTH_H_PRED = 11;
  localparam int PAETH_PRED = 12;
  localparam int UV_CFL_PRED = 13;
  localparam int FILTER_INTRA_PRED = 14;

  // AV1 Bitstream and Decoding Process Specification, section 7.11.2.4
  localparam int MODE_TO_ANGLE [9] = '{0, 90, 180, 45, 135, 113, 157, 203, 67};

  // AV1 Bitstream and Decoding Process Specification, section 7.11.2.4
  localparam int DR_INTRA_DERIVATIVE [90] = '{
       0,    0,    0, 1023,    0,    0,  547,    0,    0,  372,
       0,    0,    0,    0,  273,    0,    0,  215,    0,    0,
     178,    0,    0,  151,    0,    0,  132,    0,    0,  116,
       0,    0,  102,    0,    0,    0,   90,    0,    0,   80,
       0,    0,   71,    0,    0,   64,    0,    0,   57,    0,
       0,   51,    0,    0,   45,    0,    0,    0,   40,    0,
       0,   35,    0,    0,   31,    0,    0,   27,    0,    0,
      23,    0,    0,   19,    0,    0,   15,    0,    0,    0,
       0,   11,    0,    0,    7,    0,    0,    3,    0,    0
  };

  // AV1 Bitstream and Decoding Process Specification, section 7.11.2.6
  localparam int SM_WEIGHTS_4 [4] = '{255, 149, 85, 64};
  localparam int SM_WEIGHTS_8 [8] = '{255, 197, 146, 105, 73, 50, 37, 32};
  localparam int SM_WEIGHTS_16 [16] = '{
    255, 225, 196, 170, 145, 123, 102, 84, 68, 54, 43, 33, 26, 20, 17, 16
  };
  localparam int SM_WEIGHTS_32 [32] = '{
    255, 240, 225, 210, 196, 182, 169, 157, 145, 133, 122, 111, 101, 92, 83, 74,
     66,  59,  52,  45,  39,  34,  29,  25,  21,  17,  14,  12,  10,  9,  8,  8
  };
  localparam int SM_WEIGHTS_64 [64] = '{
    255, 248, 240, 233, 225, 218, 210, 203, 196, 189, 182, 176, 169, 163, 156, 150,
    144, 138, 133, 127, 121, 116, 111, 106, 101,  96,  91,  86,  82,  77,  73,  69,
     65,  61,  57,  54,  50,  47,  44,  41,  38,  35,  32,  29,  27,  25,  22,  20,
     18,  16,  15,  13,  12,  10,   9,   8,   7,   6,   6,   5,   5,   4,   4,   4
  };

  // AV1 Bitstream and Decoding Process Specification, section 7.11.2.3
  localparam int INTRA_FILTER_TAPS [5][8][7] = '{
    '{
      '{ -6, 10,  0,  0,  0, 12,  0},
      '{ -5,  2, 10,  0,  0,  9,  0},
      '{ -3,  1,  1, 10,  0,  7,  0},
      '{ -3,  1,  1,  2, 10,  5,  0},
      '{ -4,  6,  0,  0,  0,  2, 12},
      '{ -3,  2,  6,  0,  0,  2,  9},
      '{ -3,  2,  2,  6,  0,  2,  7},
      '{ -3,  1,  2,  2,  6,  3,  5}
    },
    '{
      '{-10, 16,  0,  0,  0, 10,  0},
      '{ -6,  0, 16,  0,  0,  6,  0},
      '{ -4,  0,  0, 16,  0,  4,  0},
      '{ -2,  0,  0,  0, 16,  2,  0},
      '{-10, 16,  0,  0,  0,  0, 10},
      '{ -6,  0, 16,  0,  0,  0,  6},
      '{ -4,  0,  0, 16,  0,  0,  4},
      '{ -2,  0,  0,  0, 16,  0,  2}
    },
    '{
      '{ -8,  8,  0,  0,  0, 16,  0},
      '{ -8,  0,  8,  0,  0, 16,  0},
      '{ -8,  0,  0,  8,  0, 16,  0},
      '{ -8,  0,  0,  0,  8, 16,  0},
      '{ -4,  4,  0,  0,  0,  0, 16},
      '{ -4,  0,  4,  0,  0,  0, 16},
      '{ -4,  0,  0,  4,  0,  0, 16},
      '{ -4,  0,  0,  0,  4,  0, 16}
    },
    '{
      '{ -2,  8,  0,  0,  0, 10,  0},
      '{ -1,  3,  8,  0,  0,  6,  0},
      '{ -1,  2,  3,  8,  0,  4,  0},
      '{  0,  1,  2,  3,  8,  2,  0},
      '{ -1,  4,  0,  0,  0,  3, 10},
      '{ -1,  3,  4,  0,  0,  4,  6},
      '{ -1,  2,  3,  4,  0,  4,  4},
      '{ -1,  2,  2,  3,  4,  3,  3}
    },
    '{
      '{-12, 14,  0,  0,  0, 14,  0},
      '{-10,  0, 14,  0,  0, 12,  0},
      '{ -9,  0,  0, 14,  0, 11,  0},
      '{ -8,  0,  0,  0, 14, 10,  0},
      '{-10, 12,  0,  0,  0,  0, 14},
      '{ -9,  1, 12,  0,  0,  0, 12},
      '{ -8,  0,  0, 12,  0,  1, 11},
      '{ -7,  0,  0,  1, 12,  1,  9}
    }
  };

  // AV1 Bitstream and Decoding Process Specification, section 7.11.2.12
  localparam int INTRA_EDGE_KERNEL [3][5] = '{
    '{0, 4, 8, 4, 0},
    '{0, 5, 6, 5, 0},
    '{2, 4, 4, 4, 2}
  };

  // Descriptor fields
  typedef struct {
    int plane;
    int width;
    int height;
    int width_log2;
    int height_log2;
    int mode;
    int angle_delta;
    int filter_mode;
    int filter_type;
    bit edge_filter;
    bit wait_bit;
    int x;
    int y;
    int above_count;
    int left_count;
    int tag;
    bit reserved;
  } block_t;

  // One pixel's taps in the edge store
  typedef struct {
    int first_index;
    int weight;
    bit single;
  } tap_t;

  // Worst lane group found by the span search
  typedef struct {
    int span;
    int mode;
    int angle_delta;
    int angle;
    int width;
    int height;
    int upsample_above;
    int upsample_left;
    bit column_order;
    int first_pixel;
    int lowest_index;
    int highest_index;
  } tap_case_t;

  function automatic int clip_pixel(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > PIXEL_MAX) begin
      return PIXEL_MAX;
    end
    return value;
  endfunction

  function automatic int round_shift(input int value, input int bits);
    return (value + (1 << (bits - 1))) >>> bits;
  endfunction

  function automatic int round_shift_signed(input int value, input int bits);
    if (value < 0) begin
      return -round_shift(-value, bits);
    end
    return round_shift(value, bits);
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int absolute(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit is_directional(input int mode);
    return (mode >= V_PRED) && (mode <= D67_PRED);
  endfunction

  function automatic string mode_name(input int mode);
    case (mode)
      DC_PRED: return "DC_PRED";
      V_PRED: return "V_PRED";
      H_PRED: return "H_PRED";
      D45_PRED: return "D45_PRED";
      D135_PRED: return "D135_PRED";
      D113_PRED: return "D113_PRED";
      D157_PRED: return "D157_PRED";
      D203_PRED: return "D203_PRED";
      D67_PRED: return "D67_PRED";
      SMOOTH_PRED: return "SMOOTH_PRED";
      SMOOTH_V_PRED: return "SMOOTH_V_PRED";
      SMOOTH_H_PRED: return "SMOOTH_H_PRED";
      PAETH_PRED: return "PAETH_PRED";
      UV_CFL_PRED: return "UV_CFL_PRED";
      FILTER_INTRA_PRED: return "filter intra";
      default: return $sformatf("mode %0d", mode);
    endcase
  endfunction

  function automatic int prediction_angle(input int mode, input int angle_delta);
    return MODE_TO_ANGLE[mode] + 3 * angle_delta;
  endfunction

  function automatic int smooth_weight(input int size_log2, input int index);
    case (size_log2)
      2: return SM_WEIGHTS_4[index];
      3: return SM_WEIGHTS_8[index];
      4: return SM_WEIGHTS_16[index];
      5: return SM_WEIGHTS_32[index];
      default: return SM_WEIGHTS_64[index];
    endcase
  endfunction

  function automatic block_t decode_descriptor(input logic [63:0] descriptor);
    block_t block;
    block.plane = int'(descriptor[1:0]);
    block.width_log2 = int'(descriptor[4:2]) + 2;
    block.height_log2 = int'(descriptor[7:5]) + 2;
    block.width = 1 << block.width_log2;
    block.height = 1 << block.height_log2;
    block.mode = int'(descriptor[11:8]);
    block.angle_delta = int'($signed(descriptor[14:12]));
    block.filter_mode = int'(descriptor[17:15]);
    block.filter_type = int'(descriptor[18]);
    block.edge_filter = descriptor[19];
    block.wait_bit = descriptor[20];
    block.x = 4 * int'(descriptor[30:21]);
    block.y = 4 * int'(descriptor[40:31]);
    block.above_count = int'(descriptor[48:41]);
    block.left_count = int'(descriptor[56:49]);
    block.tag = int'(descriptor[62:57]);
    block.reserved = descriptor[63];
    return block;
  endfunction

  // AV1 Bitstream and Decoding Process Specification, section 7.11.2.9
  function automatic int edge_filter_strength(input int width, input int height,
                                              input int filter_type, input int delta);
    int distance;
    int size;
    int strength;
    distance = absolute(delta);
    size = width + height;
    strength = 0;
    if (filter_type == 0) begin
      if (size <= 8) begin
        if (distance >= 56) strength = 1;
      end else if (size <= 16) begin
        if (distance >= 40) strength = 1;
      end else if (size <= 24) begin
        if (distance >= 8) strength = 1;
        if (distance >= 16) strength = 2;
        if (distance >= 32) strength = 3;
      end else if (size <= 32) begin
        strength = 1;
        if (distance >= 4) strength = 2;
        if (distance >= 32) strength = 3;
      end else begin
        strength = 3;
      end
    end else begin
      if (size <= 8) begin
        if (distance >= 40) strength = 1;
        if (distance >= 64) strength = 2;
      end else if (size <= 16) begin
        if (distance >= 20) strength = 1;
        if (distance >= 48) strength = 2;
      end else if (size <= 24) begin
        if (distance >= 4) strength = 3;
      end else begin
        strength = 3;
      end
    end
    return strength;
  endfunction

  // AV1 Bitstream and Decoding Process Specification, section 7.11.2.10
  function automatic int upsample_select(input int width, input int height,
                                         input int filter_type, input int delta);
    int distance;
    int size;
    distance = absolute(delta);
    size = width + height;
    if (distance <= 0 || distance >= 40) begin
      return 0;
    end
    if (filter_type == 0) begin
      return (size <= 16) ? 1 : 0;
    end
    return (size <= 8) ? 1 : 0;
  endfunction

  function automatic bit uses_column_order(input int angle);
    return (angle >= 93) && (angle <= 132);
  endfunction

  function automatic int above_store_index(input int position, input int upsample_above);
    return STORE_CORNER + 1 + position + upsample_above;
  endfunction

  function automatic int left_store_index(input int position, input int upsample_left);
    return STORE_CORNER - 1 - position - upsample_left;
  endfunction

  // Taps of pixel (row, column) of a directional block as a pair E[k0], E[k0 + 1]
  // with the weight of E[k0 + 1], in edge-store indices.
  function automatic tap_t directional_tap(input int angle, input int width, input int height,
                                           input int upsample_above, input int upsample_left,
                                           input int row, input int column);
    tap_t tap;
    int dx;
    int dy;
    int position;
    int base;
    int shift;
    int max_base;
    tap.single = 0;
    tap.weight = 0;
    tap.first_index = 0;

    if (angle == 90) begin
      tap.first_index = above_store_index(column, upsample_above);
      tap.single = 1;
    end else if (angle == 180) begin
      tap.first_index = left_store_index(row, upsample_left);
      tap.single = 1;
    end else if (angle < 90) begin
      dx = DR_INTRA_DERIVATIVE[angle];
      position = (row + 1) * dx;
      base = (position >>> (6 - upsample_above)) + (column << upsample_above);
      shift = ((position << upsample_above) >>> 1) & 31;
      max_base = (width + height - 1) << upsample_above;
      if (base < max_base) begin
        tap.first_index = above_store_index(base, upsample_above);
        tap.weight = shift;
      end else begin
        tap.first_index = above_store_index(max_base, upsample_above);
        tap.single = 1;
      end
    end else if (angle < 180) begin
      dx = DR_INTRA_DERIVATIVE[180 - angle];
      dy = DR_INTRA_DERIVATIVE[angle - 90];
      position = (column << 6) - (row + 1) * dx;
      base = position >>> (6 - upsample_above);
      if (base >= -(1 << upsample_above)) begin
        shift = ((position << upsample_above) >>> 1) & 31;
        tap.first_index = above_store_index(base, upsample_above);
        tap.weight = shift;
      end else begin
        position = (row << 6) - (column + 1) * dy;
        base = position >>> (6 - upsample_left);
        shift = ((position << upsample_left) >>> 1) & 31;
        tap.first_index = left_store_index(base + 1, upsample_left);
        tap.weight = 32 - shift;
      end
    end else begin
      dy = DR_INTRA_DERIVATIVE[270 - angle];
      position = (column + 1) * dy;
      base = (position >>> (6 - upsample_left)) + (row << upsample_left);
      shift = ((position << upsample_left) >>> 1) & 31;
      tap.first_index = left_store_index(base + 1, upsample_left);
      tap.weight = 32 - shift;
    end
    return tap;
  endfunction

  // Span search over every lane group of every directional, smooth, Paeth and DC case.
  // It sits in a class, with its loop bounds in members, so that the simulator neither
  // inlines nor unrolls it (unrolled, it took minutes to compile).
  class tap_span_counter;
    tap_case_t worst;
    int smallest_log2 = 2;
    int largest_log2 = 6;
    int first_mode = DC_PRED;
    int last_mode = UV_CFL_PRED;
    // count E[k0 + 1] of single-sample pixels too, as a crossbar that always selects a pair reads it
    bit pair_always = 0;
    int upsample_cases = 3;
    int filter_types = 2;

    function int search(input int lanes, input bit column_order_for_93_to_132);
      int upsample_case_above [3];
      int upsample_case_left [3];
      int width;
      int height;
      int pixels;
      int angle;
      int delta_low;
      int delta_high;
      int upsample_above;
      int upsample_left;
      bit column_order;
      int lowest;
      int highest;
      int row;
      int column;
      tap_t tap;
      tap_case_t group;

      worst = '{default: 0};
      worst.span = 0;

      for (int width_log2 = smallest_log2; width_log2 <= largest_log2; width_log2++) begin
        for (int height_log2 = smallest_log2; height_log2 <= largest_log2; height_log2++) begin
          width = 1 << width_log2;
          height = 1 << height_log2;
          if (width > 4 * height || height > 4 * width) begin
            continue;
          end
          pixels = width * height;

          for (int mode = first_mode; mode <= last_mode; mode++) begin
            delta_low = is_directional(mode) ? -3 : 0;
            delta_high = is_directional(mode) ? 3 : 0;
            for (int delta = delta_low; delta <= delta_high; delta++) begin
              angle = is_directional(mode) ? prediction_angle(mode, delta) : 0;

              // edge filter off, then on with each filter type
              upsample_case_above[0] = 0;
              upsample_case_left[0] = 0;
              for (int filter_type = 0; filter_type < filter_types; filter_type++) begin
                upsample_case_above[filter_type + 1] =
                  is_directional(mode) ? upsample_select(width, height, filter_type, angle - 90) : 0;
                upsample_case_left[filter_type + 1] =
                  is_directional(mode) ? upsample_select(width, height, filter_type, angle - 180) : 0;
              end

              for (int upsample_case = 0; upsample_case < upsample_cases; upsample_case++) begin
                upsample_above = upsample_case_above[upsample_case];
                upsample_left = upsample_case_left[upsample_case];
                column_order = is_directional(mode) && column_order_for_93_to_132 &&
                               uses_column_order(angle);

                for (int first = 0; first < pixels; first += lanes) begin
                  lowest = 1 << 20;
                  highest = -(1 << 20);
                  for (int pixel = first; pixel < minimum(first + lanes, pixels); pixel++) begin
                    if (column_order) begin
                      column = pixel / height;
                      row = pixel % height;
                    end else begin
                      row = pixel / width;
                      column = pixel % width;
                    end
                    if (is_directional(mode)) begin
                      tap = directional_tap(angle, width, height, upsample_above, upsample_left,
                                            row, column);
                    end else begin
                      tap.first_index = above_store_index(column, 0);
                      tap.weight = 0;
                      tap.single = 1;
                    end
                    lowest = minimum(lowest, tap.first_index);
                    highest = maximum(highest, tap.first_index + ((tap.single && !pair_always) ? 0 : 1));
                  end

                  if (highest - lowest + 1 > worst.span) begin
                    group.span = highest - lowest + 1;
                    group.mode = mode;
                    group.angle_delta = delta;
                    group.angle = angle;
                    group.width = width;
                    group.height = height;
                    group.upsample_above = upsample_above;
                    group.upsample_left = upsample_left;
                    group.column_order = column_order;
                    group.first_pixel = first;
                    group.lowest_index = lowest;
                    group.highest_index = highest;
                    worst = group;
                  end
                end
              end
            end
          end
        end
      end
      return worst.span;
    endfunction
  endclass

  function automatic int tap_span_search(input int lanes, input bit column_order_for_93_to_132,
                                         output tap_case_t worst);
    tap_span_counter counter;
    counter = new();
    void'(counter.search(lanes, column_order_for_93_to_132));
    worst = counter.worst;
    return worst.span;
  endfunction

  function automatic int tap_span(input int lanes, input bit column_order_for_93_to_132);
    tap_span_counter counter;
    counter = new();
    return counter.search(lanes, column_order_for_93_to_132);
  endfunction

  function automatic string tap_case_text(input tap_case_t worst);
    return $sformatf("span %0d: mode %0d delta %0d (angle %0d) %0dx%0d upsample above %0d left %0d %s order, group from pixel %0d, k %0d to %0d",
                     worst.span, worst.mode, worst.angle_delta, worst.angle, worst.width,
                     worst.height, worst.upsample_above, worst.upsample_left,
                     worst.column_order ? "column" : "raster", worst.first_pixel,
                     worst.lowest_index, worst.highest_index);
  endfunction

  // Edge preparation works in steps of 8 samples a side: above step i holds k 256 + 8i to
  // 263 + 8i, left step i holds k 248 - 8i to 255 - 8i. A step's filter window reaches 2
  // samples past either end, across the corner into the other side (R3-10).
  localparam int STEP_SAMPLES = 8;
  localparam int WINDOW_REACH = 2;

  function automatic int above_step(input int index);
    return (index - STORE_CORNER) / STEP_SAMPLES;
  endfunction

  function automatic int left_step(input int index);
    return (STORE_CORNER - 1 - index) / STEP_SAMPLES;
  endfunction

  // Steps touched by the samples low to high on the edge line, counting each side apart
  function automatic int steps_touched(input int low, input int high);
    int count;
    int previous_side;
    int previous_step;
    int side;
    int step;
    count = 0;
    previous_side = -1;
    previous_step = -1;
    for (int index = low; index <= high; index++) begin
      side = index >= STORE_CORNER ? 0 : 1;
      step = side == 0 ? above_step(index) : left_step(index);
      if (side != previous_side || step != previous_step) count++;
      previous_side = side;
      previous_step = step;
    end
    return count;
  endfunction

  function automatic bit window_reaches(input int side, input int step, input int low, input int high);
    int first;
    int last;
    if (side == 0) begin
      first = STORE_CORNER + STEP_SAMPLES * step - WINDOW_REACH;
      last = STORE_CORNER + STEP_SAMPLES * step + STEP_SAMPLES - 1 + WINDOW_REACH;
    end else begin
      first = STORE_CORNER - STEP_SAMPLES * (step + 1) - WINDOW_REACH;
      last = STORE_CORNER - 1 - STEP_SAMPLES * step + WINDOW_REACH;
    end
    return low <= last && high >= first;
  endfunction

  class intra_model;
    sample_t frame [3][FRAME_HEIGHT][FRAME_WIDTH];
    sample_t pred [64][64];

    // State of the last block, kept for debugging
    block_t block;
    bit have_above;
    bit have_left;
    int angle;
    int upsample_above;
    int upsample_left;
    int above_row [EDGE_SIZE];
    int left_col [EDGE_SIZE];

    // Descriptors outside the interface and reads outside the frame are counted in
    // errors, and stop the simulation through $error when errors_are_fatal is set.
    bit check_interface = 1;
    bit errors_are_fatal = 1;
    int errors = 0;

    function void report_error(input string message);
      errors++;
      if (errors_are_fatal) begin
        $error("intra_model: %s", message);
      end else begin
        $display("intra_model: error: %s", message);
      end
    endfunction

    function void fill_frame(input sample_t value);
      for (int plane = 0; plane < 3; plane++) begin
        for (int row = 0; row < FRAME_HEIGHT; row++) begin
          for (int column = 0; column < FRAME_WIDTH; column++) begin
            frame[plane][row][column] = value;
          end
        end
      end
    endfunction

    function int read_frame(input int plane, input int row, input int column);
      if (row < 0 || row >= FRAME_HEIGHT || column < 0 || column >= FRAME_WIDTH) begin
        report_error($sformatf("block tag %0d reads plane %0d row %0d column %0d outside the frame",
                               block.tag, plane, row, column));
        return 0;
      end
      return int'(frame[plane][row][column]);
    endfunction

    function void check_descriptor();
      bit bad;
      bad = 0;
      if (block.plane == 3) bad = 1;
      if (block.width > 64 || block.height > 64) bad = 1;
      if (block.width > 4 * block.height || block.height > 4 * block.width) bad = 1;
      if (block.plane != 0 && (block.width > 32 || block.height > 32)) bad = 1;
      if (block.mode > FILTER_INTRA_PRED) bad = 1;
      if (block.angle_delta < -3) bad = 1;
      if (block.mode == FILTER_INTRA_PRED) begin
        if (block.plane != 0 || block.width > 32 || block.height > 32 || block.filter_mode > 4) bad = 1;
      end
      if (block.above_count > 128 || block.left_count > 128) bad = 1;
      if (block.reserved) bad = 1;
      if (check_interface && bad) begin
        report_error($sformatf("descriptor of block tag %0d is outside the interface (plane %0d, %0dx%0d, mode %0d, delta %0d, filter mode %0d, counts %0d %0d)",
                               block.tag, block.plane, block.width, block.height, block.mode,
                               block.angle_delta, block.filter_mode, block.above_count,
                               block.left_count));
      end
    endfunction

    // Edge preparation, AV1 Bitstream and Decoding Process Specification, section 7.11.2
    function void build_edges();
      int plane;
      int x;
      int y;
      int count;
      plane = block.plane;
      x = block.x;
      y = block.y;
      count = block.width + block.height;
      have_above = block.above_count != 0;
      have_left = block.left_count != 0;

      for (int index = 0; index < EDGE_SIZE; index++) begin
        above_row[index] = 0;
        left_col[index] = 0;
      end

      for (int i = 0; i < count; i++) begin
        if (have_above) begin
          above_row[EDGE_ORIGIN + i] = read_frame(plane, y - 1, x + minimum(i, block.above_count - 1));
        end else if (have_left) begin
          above_row[EDGE_ORIGIN + i] = read_frame(plane, y, x - 1);
        end else begin
          above_row[EDGE_ORIGIN + i] = (1 << 9) - 1;
        end

        if (have_left) begin
          left_col[EDGE_ORIGIN + i] = read_frame(plane, y + minimum(i, block.left_count - 1), x - 1);
        end else if (have_above) begin
          left_col[EDGE_ORIGIN + i] = read_frame(plane, y - 1, x);
        end else begin
          left_col[EDGE_ORIGIN + i] = (1 << 9) + 1;
        end
      end

      if (have_above && have_left) begin
        above_row[EDGE_ORIGIN - 1] = read_frame(plane, y - 1, x - 1);
      end else if (have_above) begin
        above_row[EDGE_ORIGIN - 1] = read_frame(plane, y - 1, x);
      end else if (have_left) begin
        above_row[EDGE_ORIGIN - 1] = read_frame(plane, y, x - 1);
      end else begin
        above_row[EDGE_ORIGIN - 1] = 1 << 9;
      end
      left_col[EDGE_ORIGIN - 1] = above_row[EDGE_ORIGIN - 1];
    endfunction

    // AV1 Bitstream and Decoding Process Specification, section 7.11.2.12
    function void filter_edge(input bit on_left, input int sample_count, input int strength);
      int samples [EDGE_SIZE];
      int copy [EDGE_SIZE];
      int sum;
      int tap_index;
      if (strength == 0) begin
        return;
      end
      samples = on_left ? left_col : above_row;
      copy = samples;
      for (int i = 1; i < sample_count; i++) begin
        sum = 0;
        for (int j = 0; j < 5; j++) begin
          tap_index = i - 2 + j;
          if (tap_index < 0) tap_index = 0;
          if (tap_index > sample_count - 1) tap_index = sample_count - 1;
          sum += INTRA_EDGE_KERNEL[strength - 1][j] * copy[EDGE_ORIGIN - 1 + tap_index];
        end
        samples[EDGE_ORIGIN - 1 + i] = (sum + 8) >> 4;
      end
      if (on_left) begin
        left_col = samples;
      end else begin
        above_row = samples;
      end
    endfunction

    // AV1 Bitstream and Decoding Process Specification, section 7.11.2.11
    function void upsample_edge(input bit on_left, input int sample_count);
      int samples [EDGE_SIZE];
      int duplicate [EDGE_SIZE];
      int sum;
      samples = on_left ? left_col : above_row;
      duplicate[0] = samples[EDGE_ORIGIN - 1];
      for (int i = -1; i < sample_count; i++) begin
        duplicate[i + 2] = samples[EDGE_ORIGIN + i];
      end
      duplicate[sample_count + 2] = samples[EDGE_ORIGIN + sample_count - 1];
      samples[EDGE_ORIGIN - 2] = duplicate[0];
      for (int i = 0; i < sample_count; i++) begin
        sum = -duplicate[i] + 9 * duplicate[i + 1] + 9 * duplicate[i + 2] - duplicate[i + 3];
        samples[EDGE_ORIGIN + 2 * i - 1] = clip_pixel(round_shift(sum, 4));
        samples[EDGE_ORIGIN + 2 * i] = duplicate[i + 2];
      end
      if (on_left) begin
        left_col = samples;
      end else begin
        above_row = samples;
      end
    endfunction

    // Taps of the first east group (pixels 0 to 15 in issue order, so both lane groups with
    // 8 lanes): the lowest k0 and the highest k0 + 1 with a non-zero weight (R3-13), and the
    // last step of each side that the group reads. DC and filter intra read no step.
    int group_low;
    int group_high;
    int group_steps;
    int group_read_last [2];

    function void first_group_taps();
      int pixels;
      int row;
      int column;
      int reach;
      bit column_order;
      tap_t tap;
      pixels = minimum(16, block.width * block.height);
      column_order = is_directional(block.mode) && uses_column_order(angle);
      group_low = 1 << 20;
      group_high = -(1 << 20);
      group_read_last[0] = -1;
      group_read_last[1] = -1;
      for (int pixel = 0; pixel < pixels; pixel++) begin
        if (column_order) begin
          column = pixel / block.height;
          row = pixel % block.height;
        end else begin
          row = pixel / block.width;
          column = pixel % block.width;
        end
        if (is_directional(block.mode)) begin
          tap = directional_tap(angle, block.width, block.height, upsample_above, upsample_left,
                                row, column);
        end else begin
          tap.first_index = above_store_index(column, 0);
          tap.weight = 0;
          tap.single = 1;
        end
        reach = tap.first_index + ((tap.single || tap.weight == 0) ? 0 : 1);
        group_low = minimum(group_low, tap.first_index);
        group_high = maximum(group_high, reach);
        if (block.mode == DC_PRED || block.mode == UV_CFL_PRED) continue;
        for (int index = tap.first_index; index <= reach; index++) begin
          if (index >= STORE_CORNER) group_read_last[0] = maximum(group_read_last[0], above_step(index));
          if (index <= STORE_CORNER) group_read_last[1] = maximum(group_read_last[1], left_step(minimum(index, STORE_CORNER - 1)));
        end
      end
      if (block.mode == FILTER_INTRA_PRED) begin
        group_low = 0;
        group_high = -1;
        group_steps = 0;
      end else begin
        group_steps = steps_touched(group_low, group_high);
      end
    endfunction

    // Redone steps that the first east group waits for after a beat lands on the edge.
    // The beat changed AboveRow[above_first..above_last] and LeftCol[left_first..left_last]
    // (first above last when a side is untouched) and the corner when corner_hit is set.
    // Each side redoes from the first step whose window reaches a changed sample, to the
    // step after the beat, or to its last step when the beat holds the last available
    // sample. A changed corner, an upsampled side and a first pixel that fills a missing
    // side redo the whole side. The sides run side by side, so n is the larger side.
    function int redo_steps(input int above_first, input int above_last, input int left_first,
                            input int left_last, input bit corner_hit);
      int low [2];
      int high [2];
      int last_step [2];
      bit whole [2];
      bit tail [2];
      int first;
      int stop;
      int n;
      int count;
      bit have_changes;
      if (block.mode == FILTER_INTRA_PRED || block.mode == DC_PRED || block.mode == UV_CFL_PRED) return 0;
      last_step[0] = above_step(above_store_index((block.width + block.height - 1) << upsample_above, upsample_above));
      last_step[1] = left_step(left_store_index((block.width + block.height - 1) << upsample_left, upsample_left));
      low[0] = 1 << 20;
      high[0] = -(1 << 20);
      low[1] = 1 << 20;
      high[1] = -(1 << 20);
      whole[0] = corner_hit;
      whole[1] = corner_hit;
      tail[0] = 0;
      tail[1] = 0;
      if (above_first <= above_last) begin
        low[0] = above_store_index(above_first << upsample_above, upsample_above);
        high[0] = above_store_index(above_last << upsample_above, upsample_above);
        if (above_last == block.above_count - 1) begin
          tail[0] = 1;
          high[0] = above_store_index((block.width + block.height - 1) << upsample_above, upsample_above);
        end
        if (upsample_above != 0) whole[0] = 1;
        if (block.left_count == 0 && above_first == 0) whole[1] = 1;
      end
      if (left_first <= left_last) begin
        high[1] = left_store_index(left_first << upsample_left, upsample_left);
        low[1] = left_store_index(left_last << upsample_left, upsample_left);
        if (left_last == block.left_count - 1) begin
          tail[1] = 1;
          low[1] = left_store_index((block.width + block.height - 1) << upsample_left, upsample_left);
        end
        if (upsample_left != 0) whole[1] = 1;
        if (block.above_count == 0 && left_first == 0) whole[0] = 1;
      end
      n = 0;
      for (int side = 0; side < 2; side++) begin
        first = -1;
        if (whole[side]) begin
          first = 0;
        end else begin
          for (int step = 0; step <= last_step[side] && first < 0; step++) begin
            have_changes = 0;
            for (int other = 0; other < 2; other++) begin
              if (low[other] <= high[other] && window_reaches(side, step, low[other], high[other])) have_changes = 1;
            end
            if (have_changes) first = step;
          end
        end
        if (first < 0) continue;
        if (whole[side] || tail[side]) begin
          stop = last_step[side];
        end else if (low[side] <= high[side]) begin
          stop = 1 + (side == 0 ? above_step(high[side]) : left_step(low[side]));
        end else begin
          stop = first;
        end
        stop = minimum(stop, last_step[side]);
        stop = minimum(stop, group_read_last[side]);
        count = stop >= first ? stop - first + 1 : 0;
        n = maximum(n, count);
      end
      return n;
    endfunction

    function int above(input int position);
      return above_row[EDGE_ORIGIN + position];
    endfunction

    function int left(input int position);
      return left_col[EDGE_ORIGIN + position];
    endfunction

    function int interpolate(input int first, input int second, input int shift);
      return round_shift(first * (32 - shift) + second * shift, 5);
    endfunction

    // AV1 Bitstream and Decoding Process Specification, section 7.11.2.4
    function void predict_directional();
      int width;
      int height;
      int strength;
      int sample_count;
      int corner;
      int dx;
      int dy;
      int position;
      int base;
      int shift;
      int max_base;
      width = block.width;
      height = block.height;

      if (block.edge_filter) begin
        if (angle != 90 && angle != 180) begin
          // corner filter, AV1 Bitstream and Decoding Process Specification, section 7.11.2.7
          if (angle > 90 && angle < 180 && width + height >= 24) begin
            corner = round_shift(left(0) * 5 + above(-1) * 6 + above(0) * 5, 4);
            above_row[EDGE_ORIGIN - 1] = corner;
            left_col[EDGE_ORIGIN - 1] = corner;
          end
          if (have_above) begin
            strength = edge_filter_strength(width, height, block.filter_type, angle - 90);
            sample_count = minimum(width, block.above_count) + ((angle < 90) ? height : 0) + 1;
            filter_edge(0, sample_count, strength);
          end
          if (have_left) begin
            strength = edge_filter_strength(width, height, block.filter_type, angle - 180);
            sample_count = minimum(height, block.left_count) + ((angle > 180) ? width : 0) + 1;
            filter_edge(1, sample_count, strength);
          end
        end
        upsample_above = upsample_select(width, height, block.filter_type, angle - 90);
        if (upsample_above != 0) begin
          upsample_edge(0, width + ((angle < 90) ? height : 0));
        end
        upsample_left = upsample_select(width, height, block.filter_type, angle - 180);
        if (upsample_left != 0) begin
          upsample_edge(1, height + ((angle > 180) ? width : 0));
        end
      end

      // zone 1
      if (angle < 90) begin
        dx = DR_INTRA_DERIVATIVE[angle];
        max_base = (width + height - 1) << upsample_above;
        for (int i = 0; i < height; i++) begin
          position = (i + 1) * dx;
          shift = ((position << upsample_above) >> 1) & 31;
          for (int j = 0; j < width; j++) begin
            base = (position >> (6 - upsample_above)) + (j << upsample_above);
            if (base < max_base) begin
              pred[i][j] = sample_t'(interpolate(above(base), above(base + 1), shift));
            end else begin
              pred[i][j] = sample_t'(above(max_base));
            end
          end
        end

      // zone 2
      end else if (angle > 90 && angle < 180) begin
        dx = DR_INTRA_DERIVATIVE[180 - angle];
        dy = DR_INTRA_DERIVATIVE[angle - 90];
        for (int i = 0; i < height; i++) begin
          for (int j = 0; j < width; j++) begin
            position = (j << 6) - (i + 1) * dx;
            base = position >>> (6 - upsample_above);
            if (base >= -(1 << upsample_above)) begin
              shift = ((position << upsample_above) >>> 1) & 31;
              pred[i][j] = sample_t'(interpolate(above(base), above(base + 1), shift));
            end else begin
              position = (i << 6) - (j + 1) * dy;
              base = position >>> (6 - upsample_left);
              shift = ((position << upsample_left) >>> 1) & 31;
              pred[i][j] = sample_t'(interpolate(left(base), left(base + 1), shift));
            end
          end
        end

      // zone 3
      end else if (angle > 180) begin
        dy = DR_INTRA_DERIVATIVE[270 - angle];
        for (int j = 0; j < width; j++) begin
          position = (j + 1) * dy;
          shift = ((position << upsample_left) >> 1) & 31;
          for (int i = 0; i < height; i++) begin
            base = (position >> (6 - upsample_left)) + (i << upsample_left);
            pred[i][j] = sample_t'(interpolate(left(base), left(base + 1), shift));
          end
        end

      end else if (angle == 90) begin
        for (int i = 0; i < height; i++) begin
          for (int j = 0; j < width; j++) begin
            pred[i][j] = sample_t'(above(j));
          end
        end

      end else begin
        for (int i = 0; i < height; i++) begin
          for (int j = 0; j < width; j++) begin
            pred[i][j] = sample_t'(left(i));
          end
        end
      end
    endfunction

    // AV1 Bitstream and Decoding Process Specification, section 7.11.2.5
    function void predict_dc();
      int sum;
      int average;
      sum = 0;
      if (have_above && have_left) begin
        for (int j = 0; j < block.width; j++) sum += above(j);
        for (int i = 0; i < block.height; i++) sum += left(i);
        sum += (block.width + block.height) >> 1;
        average = sum / (block.width + block.height);
      end else if (have_left) begin
        for (int i = 0; i < block.height; i++) sum += left(i);
        average = clip_pixel((sum + (block.height >> 1)) >> block.height_log2);
      end else if (have_above) begin
        for (int j = 0; j < block.width; j++) sum += above(j);
        average = clip_pixel((sum + (block.width >> 1)) >> block.width_log2);
      end else begin
        average = 1 << 9;
      end
      for (int i = 0; i < block.height; i++) begin
        for (int j = 0; j < block.width; j++) begin
          pred[i][j] = sample_t'(average);
        end
      end
    endfunction

    // AV1 Bitstream and Decoding Process Specification, section 7.11.2.6
    function void predict_smooth();
      int width;
      int height;
      int weight_row;
      int weight_column;
      int sum;
      width = block.width;
      height = block.height;
      for (int i = 0; i < height; i++) begin
        weight_row = smooth_weight(block.height_log2, i);
        for (int j = 0; j < width; j++) begin
          weight_column = smooth_weight(block.width_log2, j);
          if (block.mode == SMOOTH_PRED) begin
            sum = weight_row * above(j) + (256 - weight_row) * left(height - 1) +
                  weight_column * left(i) + (256 - weight_column) * above(width - 1);
            pred[i][j] = sample_t'(round_shift(sum, 9));
          end else if (block.mode == SMOOTH_V_PRED) begin
            sum = weight_row * above(j) + (256 - weight_row) * left(height - 1);
            pred[i][j] = sample_t'(round_shift(sum, 8));
          end else begin
            sum = weight_column * left(i) + (256 - weight_column) * above(width - 1);
            pred[i][j] = sample_t'(round_shift(sum, 8));
          end
        end
      end
    endfunction

    // AV1 Bitstream and Decoding Process Specification, section 7.11.2.2
    function void predict_paeth();
      int base;
      int distance_left;
      int distance_top;
      int distance_corner;
      for (int i = 0; i < block.height; i++) begin
        for (int j = 0; j < block.width; j++) begin
          base = above(j) + left(i) - above(-1);
          distance_left = absolute(base - left(i));
          distance_top = absolute(base - above(j));
          distance_corner = absolute(base - above(-1));
          if (distance_left <= distance_top && distance_left <= distance_corner) begin
            pred[i][j] = sample_t'(left(i));
          end else if (distance_top <= distance_corner) begin
            pred[i][j] = sample_t'(above(j));
          end else begin
            pred[i][j] = sample_t'(above(-1));
          end
        end
      end
    endfunction

    // AV1 Bitstream and Decoding Process Specification, section 7.11.2.3
    function void predict_filter_intra();
      int neighbor [7];
      int sum;
      int row;
      int column;
      int filter_mode;
      filter_mode = (block.filter_mode > 4) ? 0 : block.filter_mode;
      for (int i2 = 0; i2 < block.height / 2; i2++) begin
        for (int j4 = 0; j4 < block.width / 4; j4++) begin
          for (int i = 0; i < 5; i++) begin
            if (i2 == 0) begin
              neighbor[i] = above(4 * j4 + i - 1);
            end else if (j4 == 0 && i == 0) begin
              neighbor[i] = left(2 * i2 - 1);
            end else begin
              neighbor[i] = int'(pred[2 * i2 - 1][4 * j4 + i - 1]);
            end
          end
          for (int i = 5; i < 7; i++) begin
            if (j4 == 0) begin
              neighbor[i] = left(2 * i2 + i - 5);
            end else begin
              neighbor[i] = int'(pred[2 * i2 + i - 5][4 * j4 - 1]);
            end
          end
          for (int i = 0; i < 8; i++) begin
            sum = 0;
            for (int j = 0; j < 7; j++) begin
              sum += INTRA_FILTER_TAPS[filter_mode][i][j] * neighbor[j];
            end
            row = 2 * i2 + i / 4;
            column = 4 * j4 + i % 4;
            pred[row][column] = sample_t'(clip_pixel(round_shift_signed(sum, 4)));
          end
        end
      end
    endfunction

    function void predict(input logic [63:0] descriptor);
      block = decode_descriptor(descriptor);
      check_descriptor();
      if (block.plane == 3) begin
        block.plane = 0;
      end
      angle = 0;
      upsample_above = 0;
      upsample_left = 0;
      build_edges();

      if (block.mode == FILTER_INTRA_PRED) begin
        predict_filter_intra();
      end else if (is_directional(block.mode)) begin
        angle = prediction_angle(block.mode, block.angle_delta);
        predict_directional();
      end else if (block.mode >= SMOOTH_PRED && block.mode <= SMOOTH_H_PRED) begin
        predict_smooth();
      end else if (block.mode == PAETH_PRED) begin
        predict_paeth();
      end else begin
        predict_dc();
      end
    endfunction

  endclass

endpackage
