// The testbench's parser: AV1 block order, transform blocks and neighbor counts
package block_parser_pkg;

  // Descriptor presentation policies
  localparam int PRESENT_FREE = 0;
  localparam int PRESENT_AFTER_ALL = 1;
  localparam int PRESENT_AFTER_DEPS = 2;

  // Group shapes on the pixel port
  localparam int SHAPE_ROW = 0;
  localparam int SHAPE_COLUMN = 1;
  localparam int SHAPE_PATCH = 2;

  // Partition choice profiles
  localparam int PART_RANDOM = 0;
  localparam int PART_QUAD = 1;
  localparam int PART_NARROW = 2;
  localparam int PART_FILTER = 3;
  localparam int PART_LARGE = 4;
  localparam int PART_SMALL = 5;
  localparam int PART_TOUR = 6;

  // Mode choice profiles
  localparam int MODES_RANDOM = 0;
  localparam int MODES_COVER = 1;
  localparam int MODES_FLAT = 2;
  localparam int MODES_FILTER = 3;
  localparam int MODES_STREAM = 4;
  localparam int MODES_CORNER = 5;

  localparam int PARTITION_NONE = 0;
  localparam int PARTITION_HORZ = 1;
  localparam int PARTITION_VERT = 2;
  localparam int PARTITION_SPLIT = 3;
  localparam int PARTITION_HORZ_A = 4;
  localparam int PARTITION_HORZ_B = 5;
  localparam int PARTITION_VERT_A = 6;
  localparam int PARTITION_VERT_B = 7;
  localparam int PARTITION_HORZ_4 = 8;
  localparam int PARTITION_VERT_4 = 9;

  localparam int MAX_WIDTH = 4096;
  localparam int MAX_HEIGHT = 256;

  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(input int low, input int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One transform block, as the parser sends it and as the scoreboard follows it
  typedef struct {
    logic [63:0] desc;
    int index;
    int tile;
    int plane;
    int x;
    int y;
    int w;
    int h;
    int mode;
    int delta;
    int shape;
    int above;
    int left;
    int dep;
    int policy;
    bit sb_origin;
    int quad_level;
    bit narrow;
    bit unaligned;
    bit below_narrow;
    bit corner_read;
    bit tile_first;
    bit tile_last;
    // filled in by the scoreboard
    bit wait_bit;
    bit presented;
    bit accepted;
    bit done;
    bit lost;
    bit failed;
    int accept_cycle;
    int first_cycle;
    int last_cycle;
    int wb_cycle;
    int prlow_first;
    int alarm_first;
    int alarm_accept;
    bit back_to_back;
  } block_rec_t;

  function automatic int log2i(input int value);
    int result;
    result = 0;
    while ((1 << (result + 1)) <= value) result++;
    return result;
  endfunction

  function automatic int min2(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int mode_angle(input int mode);
    case (mode)
      1: return 90;
      2: return 180;
      3: return 45;
      4: return 135;
      5: return 113;
      6: return 157;
      7: return 203;
      8: return 67;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_directional(input int mode);
    return mode >= 1 && mode <= 8;
  endfunction

  function automatic bit is_smooth(input int mode);
    return mode >= 9 && mode <= 11;
  endfunction

  function automatic int block_shape(input int mode, input int delta);
    int angle;
    if (mode == 14) return SHAPE_PATCH;
    if (!is_directional(mode)) return SHAPE_ROW;
    angle = mode_angle(mode) + 3 * delta;
    if (angle >= 93 && angle <= 132) return SHAPE_COLUMN;
    return SHAPE_ROW;
  endfunction

  // A transform shape is one of the 19 AV1 sizes, indexed by log2 width and height minus 2
  function automatic bit valid_shape(input int wlog, input int hlog);
    if (wlog < 0 || hlog < 0 || wlog > 4 || hlog > 4) return 0;
    return (wlog - hlog <= 2) && (hlog - wlog <= 2);
  endfunction

  // AV1 Split_Tx_Size, applied to a transform size
  function automatic void split_tx(inout int w, inout int h);
    if (w == h) begin
      if (w > 4) begin
        w = w / 2;
        h = h / 2;
      end
    end else if (w > h) begin
      if (w == 2 * h) w = h;
      else w = w / 2;
    end else begin
      if (h == 2 * w) h = w;
      else h = h / 2;
    end
  endfunction

  class block_parser;
    bench_random rng;

    int width;
    int height;
    int tile;
    int part_profile = PART_RANDOM;
    int mode_profile = MODES_RANDOM;
    int after_all_pct = 0;
    int after_deps_pct = 0;
    int quad_hold_pct = 50;
    int corner_hold_pct = 0;
    bit edge_filter = 1;
    bit isolated = 0;
    int next_index = 0;

    block_rec_t blocks[$];

    // Scripted partitions and transform depths, taken in decode order while they last
    int script_parts[$];
    int script_depths[$];
    int script_flat[$];

    // Which written-back pixel each line-buffer column and left-store row holds
    int lb_row [3][MAX_WIDTH];
    int lb_owner [3][MAX_WIDTH];
    int ls_col [3][MAX_HEIGHT];
    int ls_owner [3][MAX_HEIGHT];
    // Owner of every written-back pixel at row and column 3 mod 4 (the corners)
    int corner_owner [3][MAX_HEIGHT / 4][MAX_WIDTH / 4];
    int quad_origin [int];

    // Blocks made so far for each plane kind, shape and mode
    int made [2][5][5][15];
    int made_angle [8][7];

    function new(input bench_random source);
      rng = source;
      for (int k = 0; k < 2; k++)
        for (int wl = 0; wl < 5; wl++)
          for (int hl = 0; hl < 5; hl++)
            for (int m = 0; m < 15; m++) made[k][wl][hl][m] = 0;
      for (int m = 0; m < 8; m++) for (int d = 0; d < 7; d++) made_angle[m][d] = 0;
    endfunction

    function int plane_width(input int plane);
      return plane == 0 ? width : width / 2;
    endfunction

    function int plane_height(input int plane);
      return plane == 0 ? height : height / 2;
    endfunction

    function int position(input int index);
      if (blocks.size() == 0 || index < blocks[0].index) return -1;
      if (index - blocks[0].index >= blocks.size()) return -1;
      return index - blocks[0].index;
    endfunction

    function int block_width(input int index);
      int i;
      i = position(index);
      return i < 0 ? 0 : blocks[i].w;
    endfunction

    function int owner_mode(input int index);
      int i;
      i = position(index);
      return i < 0 ? 0 : blocks[i].mode;
    endfunction

    // Start a tile: nothing is written back, and the first block index is the caller's
    function void start_tile(input int tile_width, input int tile_height, input int first_index,
                             input int tile_number);
      width = tile_width;
      height = tile_height;
      next_index = first_index;
      tile = tile_number;
      blocks.delete();
      quad_origin.delete();
      for (int p = 0; p < 3; p++) begin
        for (int c = 0; c < MAX_WIDTH; c++) begin
          lb_row[p][c] = -1;
          lb_owner[p][c] = -1;
        end
        for (int r = 0; r < MAX_HEIGHT; r++) begin
          ls_col[p][r] = -1;
          ls_owner[p][r] = -1;
        end
        for (int r = 0; r < MAX_HEIGHT / 4; r++) begin
          for (int c = 0; c < MAX_WIDTH / 4; c++) begin
            corner_owner[p][r][c] = -1;
          end
        end
      end
    endfunction

    // A tile of 4 x 4 blocks only
    function void push_split_script(input int tile_size);
      for (int size = tile_size; size >= 8; size /= 2) begin
        for (int i = 0; i < (tile_size / size) * (tile_size / size); i++) script_parts.push_back(PARTITION_SPLIT);
      end
    endfunction

    function void make_tile();
      for (int y = 0; y < height; y += 128) begin
        for (int x = 0; x < width; x += 128) begin
          partition(x, y, 128);
        end
      end
      if (blocks.size() > 0) begin
        blocks[0].tile_first = 1;
        blocks[blocks.size() - 1].tile_last = 1;
      end
    endfunction

    // Partition choice, weights in the order NONE HORZ VERT SPLIT HA HB VA VB H4 V4
    function int pick_weighted(input int weights [10], input bit allowed [10]);
      int total;
      int pick;
      total = 0;
      for (int i = 0; i < 10; i++) if (allowed[i]) total += weights[i];
      if (total == 0) return PARTITION_SPLIT;
      pick = rng.range(0, total - 1);
      for (int i = 0; i < 10; i++) begin
        if (allowed[i]) begin
          if (pick < weights[i]) return i;
          pick -= weights[i];
        end
      end
      return PARTITION_SPLIT;
    endfunction

    function int choose_partition(input int y, input int size);
      int weights [10];
      bit allowed [10];
      for (int i = 0; i < 10; i++) allowed[i] = 1;
      if (size == 8) begin
        for (int i = 4; i < 10; i++) allowed[i] = 0;
      end
      if (size == 128) begin
        allowed[PARTITION_HORZ_4] = 0;
        allowed[PARTITION_VERT_4] = 0;
      end
      case (part_profile)
        PART_QUAD: begin
          weights = '{2, 1, 1, 12, 1, 1, 1, 1, 1, 1};
          if (size == 128) weights = '{0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
        end
        PART_NARROW: begin
          if ((y % 64) < 32 || size > 32) weights = '{1, 1, 4, 6, 0, 0, 2, 2, 0, 6};
          else weights = '{6, 4, 1, 1, 1, 1, 0, 0, 4, 0};
          if (size == 128) weights = '{0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
        end
        PART_FILTER: begin
          if (size > 32) weights = '{0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
          else weights = '{4, 2, 2, 4, 1, 1, 1, 1, 1, 1};
        end
        PART_LARGE: begin
          if (size == 128) weights = '{1, 1, 1, 4, 0, 0, 0, 0, 0, 0};
          else if (size == 64) weights = '{10, 2, 2, 1, 0, 0, 0, 0, 1, 1};
          else weights = '{4, 1, 1, 1, 0, 0, 0, 0, 0, 0};
        end
        PART_SMALL: begin
          weights = '{1, 2, 2, 8, 1, 1, 1, 1, 2, 2};
        end
        PART_TOUR: begin
          if (size == 128) weights = '{1, 1, 1, 6, 1, 1, 1, 1, 0, 0};
          else weights = '{3, 3, 3, 4, 1, 1, 1, 1, 5, 5};
        end
        default: begin
          if (size == 128) weights = '{2, 2, 2, 10, 1, 1, 1, 1, 0, 0};
          else weights = '{4, 2, 2, 5, 1, 1, 1, 1, 1, 1};
        end
      endcase
      return pick_weighted(weights, allowed);
    endfunction

    // AV1 partition walk; at the tile edge only the partitions that keep blocks fits
    function void partition(input int x, input int y, input int size);
      int half;
      int quarter;
      int kind;
      bit fits;
      half = size / 2;
      quarter = size / 4;
      if (x >= width || y >= height) return;
      fits = (x + size <= width) && (y + size <= height);
      if (fits && script_parts.size() > 0) begin
        kind = script_parts.pop_front();
      end else if (fits) begin
        kind = choose_partition(y, size);
      end else if (x + size <= width && y + half == height && rng.chance(50)) begin
        kind = PARTITION_HORZ;
      end else if (y + size <= height && x + half == width && rng.chance(50)) begin
        kind = PARTITION_VERT;
      end else begin
        kind = PARTITION_SPLIT;
      end
      case (kind)
        PARTITION_NONE: coding_block(x, y, size, size);
        PARTITION_HORZ: begin
          coding_block(x, y, size, half);
          if (y + half < height) coding_block(x, y + half, size, half);
        end
        PARTITION_VERT: begin
          coding_block(x, y, half, size);
          if (x + half < width) coding_block(x + half, y, half, size);
        end
        PARTITION_SPLIT: begin
          quad_origin[(y + half) * MAX_WIDTH + x + half] = size;
          if (half == 4) begin
            coding_block(x, y, 4, 4);
            coding_block(x + 4, y, 4, 4);
            coding_block(x, y + 4, 4, 4);
            coding_block(x + 4, y + 4, 4, 4);
          end else begin
            partition(x, y, half);
            partition(x + half, y, half);
            partition(x, y + half, half);
            partition(x + half, y + half, half);
          end
        end
        PARTITION_HORZ_A: begin
          coding_block(x, y, half, half);
          coding_block(x + half, y, half, half);
          coding_block(x, y + half, size, half);
        end
        PARTITION_HORZ_B: begin
          coding_block(x, y, size, half);
          coding_block(x, y + half, half, half);
          coding_block(x + half, y + half, half, half);
        end
        PARTITION_VERT_A: begin
          coding_block(x, y, half, half);
          coding_block(x, y + half, half, half);
          coding_block(x + half, y, half, size);
        end
        PARTITION_VERT_B: begin
          coding_block(x, y, half, size);
          coding_block(x + half, y, half, half);
          coding_block(x + half, y + half, half, half);
        end
        PARTITION_HORZ_4: begin
          for (int i = 0; i < 4; i++) coding_block(x, y + i * quarter, size, quarter);
        end
        default: begin
          for (int i = 0; i < 4; i++) coding_block(x + i * quarter, y, quarter, size);
        end
      endcase
    endfunction

    // A mode not yet made for this shape, when the profile asks for coverage
    function int uncovered_mode(input int kind, input int wlog, input int hlog, input bit filter_ok,
                                input bit cfl_ok);
      int candidates[$];
      int fewest;
      fewest = 1 << 30;
      for (int m = 0; m < 15; m++) begin
        if (m == 14 && !filter_ok) continue;
        if (m == 13 && !cfl_ok) continue;
        if (made[kind][wlog][hlog][m] < fewest) fewest = made[kind][wlog][hlog][m];
      end
      for (int m = 0; m < 15; m++) begin
        if (m == 14 && !filter_ok) continue;
        if (m == 13 && !cfl_ok) continue;
        if (made[kind][wlog][hlog][m] == fewest) candidates.push_back(m);
      end
      return candidates[rng.range(0, candidates.size() - 1)];
    endfunction

    function int choose_mode(input int plane, input int bx, input int by, input int bw, input int bh,
                             input int txw, input int txh);
      bit filter_ok;
      bit cfl_ok;
      int mode;
      int lane_modes [7];
      filter_ok = plane == 0 && bw <= 32 && bh <= 32;
      cfl_ok = plane != 0 && bw <= 32 && bh <= 32;
      lane_modes = '{0, 1, 2, 9, 10, 11, 12};
      case (mode_profile)
        MODES_COVER: begin
          mode = uncovered_mode(plane == 0 ? 0 : 1, log2i(txw) - 2, log2i(txh) - 2, filter_ok, cfl_ok);
        end
        MODES_FLAT: begin
          mode = lane_modes[rng.range(0, 6)];
          if (mode == 1 || mode == 2) mode = 0;
          if (cfl_ok && rng.chance(15)) mode = 13;
        end
        MODES_FILTER: begin
          if (filter_ok && rng.chance(85)) mode = 14;
          else mode = rng.range(0, 12);
        end
        MODES_STREAM: begin
          mode = lane_modes[rng.range(0, 6)];
        end
        MODES_CORNER: begin
          if ((bx % 128) == 0 && (by % 128) == 0 || quad_origin.exists(by * MAX_WIDTH + bx)) begin
            case (rng.range(0, 3))
              0: mode = 12;
              1: mode = 4;
              2: mode = 6;
              default: mode = filter_ok ? 14 : 5;
            endcase
          end else begin
            mode = rng.range(0, 12);
          end
        end
        default: begin
          mode = rng.range(0, 12);
          if (filter_ok && rng.chance(10)) mode = 14;
          if (cfl_ok && rng.chance(8)) mode = 13;
        end
      endcase
      return mode;
    endfunction

    function int choose_delta(input int mode, input int bw, input int bh);
      int fewest;
      int candidates[$];
      if (!is_directional(mode) || bw < 8 || bh < 8) return 0;
      if (mode_profile != MODES_COVER) return rng.range(-3, 3);
      fewest = 1 << 30;
      for (int d = 0; d < 7; d++) if (made_angle[mode - 1][d] < fewest) fewest = made_angle[mode - 1][d];
      for (int d = 0; d < 7; d++) if (made_angle[mode - 1][d] == fewest) candidates.push_back(d - 3);
      return candidates[rng.range(0, candidates.size() - 1)];
    endfunction

    // Edge filter type: the above or left coding block of this plane uses a smooth mode
    function bit filter_type(input int plane, input int px, input int py);
      bit smooth;
      smooth = 0;
      if (py > 0 && lb_row[plane][px] == py - 1) smooth |= is_smooth(owner_mode(lb_owner[plane][px]));
      if (px > 0 && ls_col[plane][py] == px - 1) smooth |= is_smooth(owner_mode(ls_owner[plane][py]));
      return smooth;
    endfunction

    // One coding block: luma transform blocks, then each chroma plane, per 64 x 64 chunk
    function void coding_block(input int bx, input int by, input int bw, input int bh);
      int txw;
      int txh;
      int depth;
      int luma_mode;
      int luma_delta;
      int filter_mode;
      int uv_mode;
      int uv_delta;
      bit has_chroma;
      int uvw;
      int uvh;
      int uv_txw;
      int uv_txh;
      int cx0;
      int cy0;
      bit luma_type;
      bit chroma_type [3];
      txw = min2(bw, 64);
      txh = min2(bh, 64);
      depth = rng.range(0, 2);
      if (part_profile == PART_LARGE) depth = rng.chance(80) ? 0 : 1;
      if (script_depths.size() > 0) depth = script_depths.pop_front();
      for (int d = 0; d < depth; d++) split_tx(txw, txh);
      luma_mode = choose_mode(0, bx, by, bw, bh, txw, txh);
      if (script_flat.size() > 0) begin
        if (script_flat.pop_front() != 0) luma_mode = rng.chance(50) ? 0 : rng.range(9, 12);
      end
      if (luma_mode == 14) begin
        while (txw > 32 || txh > 32) split_tx(txw, txh);
      end
      luma_delta = choose_delta(luma_mode, bw, bh);
      filter_mode = rng.range(0, 4);
      luma_type = filter_type(0, bx, by);

      has_chroma = !(bw == 4 && (bx % 8) == 0) && !(bh == 4 && (by % 8) == 0);
      uvw = max2(bw / 2, 4);
      uvh = max2(bh / 2, 4);
      uv_txw = min2(uvw, 32);
      uv_txh = min2(uvh, 32);
      cx0 = bw == 4 ? (bx - 4) / 2 : bx / 2;
      cy0 = bh == 4 ? (by - 4) / 2 : by / 2;
      uv_mode = choose_mode(1, bx, by, bw, bh, uv_txw, uv_txh);
      uv_delta = choose_delta(uv_mode, uvw, uvh);
      chroma_type[1] = 0;
      chroma_type[2] = 0;
      if (has_chroma) begin
        chroma_type[1] = filter_type(1, cx0, cy0);
        chroma_type[2] = filter_type(2, cx0, cy0);
      end

      for (int cy = by; cy < by + bh; cy += 64) begin
        for (int cx = bx; cx < bx + bw; cx += 64) begin
          int cw;
          int ch;
          cw = min2(64, bw);
          ch = min2(64, bh);
          for (int ty = cy; ty < cy + ch; ty += txh) begin
            for (int tx = cx; tx < cx + cw; tx += txw) begin
              emit(0, tx, ty, txw, txh, luma_mode, luma_delta, filter_mode, luma_type);
            end
          end
          if (has_chroma) begin
            int ax;
            int ay;
            int aw;
            int ah;
            ax = bw == 4 ? cx0 : cx / 2;
            ay = bh == 4 ? cy0 : cy / 2;
            aw = max2(cw / 2, 4);
            ah = max2(ch / 2, 4);
            for (int plane = 1; plane < 3; plane++) begin
              for (int ty = ay; ty < ay + ah; ty += uv_txh) begin
                for (int tx = ax; tx < ax + aw; tx += uv_txw) begin
                  emit(plane, tx, ty, uv_txw, uv_txh, uv_mode, uv_delta, 0, chroma_type[plane]);
                end
              end
            end
          end
        end
      end
    endfunction

    function int pixel_owner(input int plane, input int column, input int row);
      if (lb_row[plane][column] == row) return lb_owner[plane][column];
      if (ls_col[plane][row] == column) return ls_owner[plane][row];
      return -2;
    endfunction

    // Neighbor counts from what is written back, then the block's own edges are written
    function void emit(input int plane, input int x, input int y, input int w, input int h, input int mode,
                       input int delta, input int filter_mode, input bit type_bit);
      block_rec_t b;
      int pw;
      int ph;
      int sb;
      int sbx;
      int sby;
      int above;
      int left;
      int dep;
      bit ok;
      int key;
      pw = plane_width(plane);
      ph = plane_height(plane);
      sb = plane == 0 ? 128 : 64;
      sbx = x - x % sb;
      sby = y - y % sb;

      above = 0;
      if (y > 0) begin
        for (int c = x; c < x + w; c++) begin
          if (lb_row[plane][c] != y - 1) $fatal(1, "parser: column %0d of plane %0d above (%0d,%0d) not written back", c, plane, x, y);
        end
        above = w;
        if (x + w < pw && (y != sby || x + 2 * w <= sbx + sb)) begin
          ok = 1;
          for (int c = x + w; c < min2(x + 2 * w, pw); c++) begin
            if (lb_row[plane][c] != y - 1) ok = 0;
          end
          if (ok) above = min2(2 * w, pw - x);
        end
      end

      left = 0;
      if (x > 0) begin
        for (int r = y; r < y + h; r++) begin
          if (ls_col[plane][r] != x - 1) $fatal(1, "parser: row %0d of plane %0d left of (%0d,%0d) %0dx%0d not written back (holds column %0d)", r, plane, x, y, w, h, ls_col[plane][r]);
        end
        left = h;
        if (y + h < ph && y + 2 * h <= sby + sb) begin
          ok = 1;
          for (int r = y + h; r < min2(y + 2 * h, ph); r++) begin
            if (ls_col[plane][r] != x - 1) ok = 0;
          end
          if (ok) left = min2(2 * h, ph - y);
        end
      end

      // Isolated blocks read no neighbor, so none waits for another's writeback
      if (isolated) begin
        above = 0;
        left = 0;
      end

      dep = -1;
      for (int c = x; c < x + above; c++) dep = max2(dep, lb_owner[plane][c]);
      for (int r = y; r < y + left; r++) dep = max2(dep, ls_owner[plane][r]);
      if (above > 0 && left > 0) begin
        int corner;
        corner = corner_owner[plane][(y - 1) / 4][(x - 1) / 4];
        if (corner < 0) $fatal(1, "parser: corner of (%0d,%0d) plane %0d never written back", x, y, plane);
        dep = max2(dep, corner);
      end

      b = '{default: 0};
      b.index = next_index;
      b.tile = tile;
      b.plane = plane;
      b.x = x;
      b.y = y;
      b.w = w;
      b.h = h;
      b.mode = mode;
      b.delta = delta;
      b.shape = block_shape(mode, delta);
      b.above = above;
      b.left = left;
      b.dep = dep;
      b.sb_origin = (x % sb) == 0 && (y % sb) == 0;
      b.accept_cycle = -1;
      b.first_cycle = -1;
      b.last_cycle = -1;
      b.wb_cycle = -1;
      key = plane == 0 ? y * MAX_WIDTH + x : 2 * y * MAX_WIDTH + 2 * x;
      b.quad_level = 0;
      if (quad_origin.exists(key)) begin
        if (plane == 0 || quad_origin[key] >= 16) b.quad_level = quad_origin[key];
      end
      b.narrow = w <= 8;
      b.unaligned = (x % 16) != 0;
      b.below_narrow = 0;
      for (int c = x; c < x + above; c++) begin
        if (lb_owner[plane][c] >= 0 && block_width(lb_owner[plane][c]) <= 8) b.below_narrow = 1;
      end
      b.corner_read = above > 0 && left > 0 && (mode == 12 || mode == 14 ||
                      (is_directional(mode) && mode_angle(mode) + 3 * delta > 90 &&
                       mode_angle(mode) + 3 * delta < 180));
      b.policy = PRESENT_FREE;
      if (rng.chance(after_all_pct)) b.policy = PRESENT_AFTER_ALL;
      else if (rng.chance(after_deps_pct)) b.policy = PRESENT_AFTER_DEPS;
      if (b.quad_level != 0) b.policy = rng.chance(quad_hold_pct) ? PRESENT_AFTER_ALL : PRESENT_FREE;
      if (mode == 14 && w == 32 && h == 32 && above > 0 && left > 0 && rng.chance(corner_hold_pct)) begin
        b.policy = PRESENT_AFTER_ALL;
      end

      b.desc = '0;
      b.desc[1:0] = 2'(plane);
      b.desc[4:2] = 3'(log2i(w) - 2);
      b.desc[7:5] = 3'(log2i(h) - 2);
      b.desc[11:8] = 4'(mode);
      b.desc[14:12] = 3'(delta);
      b.desc[17:15] = 3'(mode == 14 ? filter_mode : 0);
      b.desc[18] = type_bit;
      b.desc[19] = edge_filter;
      b.desc[30:21] = 10'(x / 4);
      b.desc[40:31] = 10'(y / 4);
      b.desc[48:41] = 8'(above);
      b.desc[56:49] = 8'(left);
      b.desc[62:57] = 6'(b.index % 64);
      blocks.push_back(b);
      made[plane == 0 ? 0 : 1][log2i(w) - 2][log2i(h) - 2][mode]++;
      if (is_directional(mode)) made_angle[mode - 1][delta + 3]++;
      next_index++;

      // The block's bottom row and right column are written back in this order
      for (int c = x; c < x + w; c++) begin
        lb_row[plane][c] = y + h - 1;
        lb_owner[plane][c] = b.index;
      end
      for (int r = y; r < y + h; r++) begin
        ls_col[plane][r] = x + w - 1;
        ls_owner[plane][r] = b.index;
      end
      for (int c = x + 3; c < x + w; c += 4) corner_owner[plane][(y + h - 1) / 4][c / 4] = b.index;
      for (int r = y + 3; r < y + h; r += 4) corner_owner[plane][r / 4][(x + w - 1) / 4] = b.index;
    endfunction

    function void push_list(input int parts [$], input int depths [$], input bit flat);
      foreach (parts[i]) script_parts.push_back(parts[i]);
      foreach (depths[i]) begin
        script_depths.push_back(depths[i]);
        script_flat.push_back(int'(flat));
      end
    endfunction

    // One 64 x 64 node whose first transform block has the given luma shape
    function void push_target(input int w, input int h);
      case ({8'(w), 8'(h)})
        {8'd64, 8'd64}: push_list('{PARTITION_NONE}, '{0}, 0);
        {8'd32, 8'd32}: push_list('{PARTITION_NONE}, '{1}, 0);
        {8'd16, 8'd16}: push_list('{PARTITION_NONE}, '{2}, 0);
        {8'd64, 8'd32}: push_list('{PARTITION_HORZ}, '{0, 0}, 0);
        {8'd32, 8'd64}: push_list('{PARTITION_VERT}, '{0, 0}, 0);
        {8'd32, 8'd16}: push_list('{PARTITION_SPLIT, PARTITION_HORZ, 0, 0, 0}, '{0, 0, 0, 0, 0}, 0);
        {8'd16, 8'd32}: push_list('{PARTITION_SPLIT, PARTITION_VERT, 0, 0, 0}, '{0, 0, 0, 0, 0}, 0);
        {8'd64, 8'd16}: push_list('{PARTITION_HORZ_4}, '{0, 0, 0, 0}, 0);
        {8'd16, 8'd64}: push_list('{PARTITION_VERT_4}, '{0, 0, 0, 0}, 0);
        {8'd32, 8'd8}: push_list('{PARTITION_SPLIT, PARTITION_HORZ_4, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0}, 0);
        {8'd8, 8'd32}: push_list('{PARTITION_SPLIT, PARTITION_VERT_4, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0}, 0);
        {8'd16, 8'd8}: push_list('{PARTITION_SPLIT, PARTITION_HORZ_4, 0, 0, 0}, '{1, 1, 1, 1, 0, 0, 0}, 0);
        {8'd8, 8'd16}: push_list('{PARTITION_SPLIT, PARTITION_VERT_4, 0, 0, 0}, '{1, 1, 1, 1, 0, 0, 0}, 0);
        {8'd8, 8'd8}: push_list('{PARTITION_SPLIT, 0, 0, 0, 0}, '{2, 0, 0, 0}, 0);
        {8'd16, 8'd4}: push_list('{PARTITION_SPLIT, PARTITION_SPLIT, PARTITION_HORZ_4, 0, 0, 0, 0, 0, 0},
                                 '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 0);
        {8'd4, 8'd16}: push_list('{PARTITION_SPLIT, PARTITION_SPLIT, PARTITION_VERT_4, 0, 0, 0, 0, 0, 0},
                                 '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 0);
        {8'd8, 8'd4}: push_list('{PARTITION_SPLIT, PARTITION_SPLIT, PARTITION_SPLIT, PARTITION_HORZ, 0, 0, 0, 0, 0, 0, 0, 0},
                                '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 0);
        {8'd4, 8'd8}: push_list('{PARTITION_SPLIT, PARTITION_SPLIT, PARTITION_SPLIT, PARTITION_VERT, 0, 0, 0, 0, 0, 0, 0, 0},
                                '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 0);
        default: push_list('{PARTITION_SPLIT, PARTITION_SPLIT, 0, 0, 0, 0, 0, 0, 0}, '{2, 0, 0, 0, 0, 0, 0}, 0);
      endcase
    endfunction

    // Every luma transform shape as the first block of a 64 x 64 node, each behind a 64 x 64
    // smooth, Paeth or DC block whose chroma gives the time to write its edges back (640 x 256)
    function void push_shape_tour();
      int shapes [19][2];
      shapes = '{'{64, 64}, '{32, 32}, '{16, 16}, '{64, 32}, '{32, 64}, '{32, 16}, '{16, 32}, '{64, 16},
                 '{16, 64}, '{32, 8}, '{8, 32}, '{16, 8}, '{8, 16}, '{8, 8}, '{16, 4}, '{4, 16}, '{8, 4},
                 '{4, 8}, '{4, 4}};
      for (int i = 0; i < 20; i += 2) begin
        script_parts.push_back(PARTITION_SPLIT);
        for (int half = 0; half < 2; half++) begin
          push_list('{PARTITION_NONE}, '{0}, 1);
          if (i + half < 19) push_target(shapes[i + half][0], shapes[i + half][1]);
          else push_target(64, 64);
        end
      end
    endfunction

  endclass

endpackage
