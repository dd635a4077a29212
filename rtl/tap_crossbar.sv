// Per-lane directional taps, edge-store window read and tap selection
//
// Each lane group gets one 32-sample window of the edge store, and every lane
// picks its two taps E[k0] and E[k0 + 1] out of it. The window start comes from
// the one lane that holds the lowest k0 for the group's zone and shape, and the
// (i + 1) * dx and (j + 1) * dy products of that lane and of lane 0 are kept
// one group ahead, so the read address leaves the tap register without a
// multiplier in its path. The other lanes add small multiples of dx and dy to
// lane 0 in the next cycle, and their tap choice is made while the edge store
// is read.
module tap_crossbar
  import intra_pred_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic reset,

  input  logic iss_valid,
  input  issue_t iss,

  // Hold of the tap register (t+1) for a group of a half still in preparation
  input  logic group_valid_q1,
  input  logic alarm,
  input  logic [1:0] half_settled,
  input  logic clear_seen,
  input  logic [5:0] written,
  input  logic [4:0] above_last_step,
  input  logic [4:0] left_last_step,
  input  logic side_ready,
  input  logic dc_current,
  output logic hold,

  output logic [7:0] es_ren,
  output logic [7:0][4:0] es_raddr,
  input  logic [7:0][39:0] es_rdata,

  input  pixel_t [1:0][63:0] side_left,
  input  pixel_t [1:0] side_corner,
  input  pixel_t [1:0] side_above_last,
  input  pixel_t [1:0] side_left_last,
  input  pixel_t [1:0] side_dc,

  // Crossbar register (t+4)
  output pixel_t [LANES-1:0] tap_near,
  output pixel_t [LANES-1:0] tap_far,
  output logic [LANES-1:0][7:0] weight_y,
  output logic [LANES-1:0] flip_y,
  output logic [LANES-1:0][7:0] weight_x,
  output logic [LANES-1:0] flip_x,
  output pixel_t [LANES-1:0] left_pixel,
  output pixel_t corner,
  output pixel_t above_last,
  output pixel_t left_last,
  output pixel_t dc
);

  localparam int LB = $clog2(LANES);
  localparam int GB = 12 - LB;

  // A weight over 128 leaves as 256 - w with the flip bit set
  function automatic logic [8:0] folded_weight(input logic [7:0] weight);
    if (weight > 8'd128) return {1'b1, 8'd0 - weight};
    return {1'b0, weight};
  endfunction

  // Offset of a lane from lane 0 along rows and columns, for a run of 2^run_log pixels
  function automatic int lane_row(input int lane, input bit column, input int run_log);
    if (column) return (run_log >= LB) ? lane : lane % (1 << run_log);
    return (run_log >= LB) ? 0 : lane >> run_log;
  endfunction

  function automatic int lane_col(input int lane, input bit column, input int run_log);
    if (column) return (run_log >= LB) ? 0 : lane >> run_log;
    return (run_log >= LB) ? lane : lane % (1 << run_log);
  endfunction

  // Group shape
  logic [2:0] wlog2;
  logic [2:0] hlog2;
  logic [2:0] run_log;
  logic column;
  logic wide;
  logic [11:0] group_start;
  logic [5:0] fast0;
  logic [5:0] slow0;
  logic [5:0] row_start;
  logic [5:0] col_start;
  logic wrap;

  always_comb begin
    wlog2 = iss.block.wlog + 3'd2;
    hlog2 = iss.block.hlog + 3'd2;
    column = iss.params.column_order;
    run_log = column ? hlog2 : wlog2;
    wide = run_log >= 3'(LB);
    group_start = {iss.first_pixel[11:LB], LB'(0)};
    fast0 = 6'(group_start & ((12'd1 << run_log) - 12'd1));
    slow0 = 6'(group_start >> run_log);
    row_start = column ? fast0 : slow0;
    col_start = column ? slow0 : fast0;
    // A wide run wraps after its group whose start has every bit from LB up to the run's length set
    wrap = 1'b0;
    for (int r = LB; r <= 6; r++) begin
      if (run_log == 3'(r)) begin
        wrap = (group_start | ~((12'd1 << r) - 12'd1) | ((12'd1 << LB) - 12'd1)) == '1;
      end
    end
  end

  // Tap forms of the block
  logic directional;
  logic zone2;
  logic left_only;
  logic up_above;
  logic up_left;
  logic [15:0] dx;
  logic [15:0] dy;
  logic [9:0] kmax;

  always_comb begin
    directional = iss.params.pred_class == CLASS_DIRECTIONAL;
    zone2 = directional && iss.params.zone == ZONE_2;
    left_only = directional && (iss.params.zone == ZONE_3 || iss.params.zone == ZONE_HORIZONTAL);
    up_above = iss.params.upsample_above;
    up_left = iss.params.upsample_left;
    dx = 16'(iss.params.dx);
    dy = 16'(iss.params.dy);
    kmax = 10'd257 + 10'(up_above) + ((10'(7'd1 << wlog2) + 10'(7'd1 << hlog2) - 10'd1) << up_above);
  end

  // Lanes that hold the lowest k0: lane 0 for the above row, the last row's
  // first column in zone 2, and the last lane for the left column
  logic [5:0] last_row;

  always_comb begin
    if (column) begin
      last_row = wide ? 6'(LANES - 1) : 6'((7'd1 << hlog2) - 7'd1);
    end else begin
      last_row = wide ? 6'd0 : 6'((LANES >> wlog2) - 1);
    end
  end

  // Products of the current group, kept one group ahead
  // The top lane's above product is kept too, for the read step. Its row is one below a power of
  // two in every shape, so its first product is a shift of dx.
  logic [15:0] first_row_min;
  logic [15:0] first_col_min;
  logic [15:0] first_top;
  logic [15:0] ahead_row0;
  logic [15:0] ahead_col0;
  logic [15:0] ahead_row_min;
  logic [15:0] ahead_col_min;
  logic [15:0] ahead_top;
  logic [5:0] ahead_row;
  logic [5:0] ahead_column;
  logic [5:0] row0;
  logic [5:0] col0;
  logic [15:0] prod_row0;
  logic [15:0] prod_col0;

  // The first group's products and steps are dx or dy shifted by 0 to 4, and a table of the shape
  // gives each shift one-hot. A step in the direction that restarts is 0, so that the first group's
  // next product is always its own product plus its step.
  typedef struct packed {
    logic [4:0] row_min;
    logic [4:0] col_min;
    logic [4:0] top;
    logic [4:0] step_row;
    logic [4:0] step_col;
  } first_shifts_t;

  typedef first_shifts_t [255:0] first_shift_table_t;

  function automatic first_shift_table_t first_shift_table();
    first_shift_table_t entries;
    for (int index = 0; index < 256; index++) begin
      int in_zone2;
      int by_column;
      int wide_log;
      int high_log;
      int run;
      int is_wide;
      int row_log;
      int col_log;
      int top;
      in_zone2 = index >> 7;
      by_column = (index >> 6) & 1;
      wide_log = ((index >> 3) & 7) + 2;
      high_log = (index & 7) + 2;
      run = by_column != 0 ? high_log : wide_log;
      is_wide = run >= LB ? 1 : 0;
      entries[index] = '0;
      if (by_column != 0) begin
        row_log = is_wide != 0 ? LB : high_log;
        col_log = is_wide != 0 ? 0 : LB - high_log;
        top = is_wide != 0 ? LB : run;
        if (is_wide == 0) begin
          entries[index].step_col = 5'(1 << (LB - high_log));
        end else if (run == LB) begin
          entries[index].step_col = 5'd1;
        end else begin
          entries[index].step_row = 5'(1 << LB);
        end
      end else begin
        row_log = is_wide != 0 ? 0 : LB - wide_log;
        col_log = is_wide != 0 ? LB : wide_log;
        top = is_wide != 0 ? 0 : LB - run;
        if (is_wide == 0) begin
          entries[index].step_row = 5'(1 << (LB - wide_log));
        end else if (run == LB) begin
          entries[index].step_row = 5'd1;
        end else begin
          entries[index].step_col = 5'(1 << LB);
        end
      end
      if (in_zone2 != 0) begin
        col_log = 0;
      end else begin
        row_log = 0;
      end
      entries[index].row_min = 5'(1 << row_log);
      entries[index].col_min = 5'(1 << col_log);
      entries[index].top = 5'(1 << top);
    end
    return entries;
  endfunction

  localparam first_shift_table_t FIRST_SHIFTS = first_shift_table();

  function automatic logic [15:0] shifted(input logic [15:0] value, input logic [4:0] shift);
    logic [15:0] result;
    result = '0;
    for (int k = 0; k < 5; k++) begin
      result = result | ({16{shift[k]}} & (value << k));
    end
    return result;
  endfunction

  first_shifts_t first_shifts;
  logic [15:0] first_step_row;
  logic [15:0] first_step_col;

  always_comb begin
    first_shifts = FIRST_SHIFTS[{zone2, column, iss.block.wlog, iss.block.hlog}];
    first_row_min = shifted(dx, first_shifts.row_min);
    first_col_min = shifted(dy, first_shifts.col_min);
    first_top = shifted(dx, first_shifts.top);
    first_step_row = shifted(dx, first_shifts.step_row);
    first_step_col = shifted(dy, first_shifts.step_col);
    row0 = iss.first_group ? '0 : ahead_row;
    col0 = iss.first_group ? '0 : ahead_column;
    if (iss.first_group) begin
      prod_row0 = dx;
      prod_col0 = dy;
    end else begin
      prod_row0 = ahead_row0;
      prod_col0 = ahead_col0;
    end
  end

  // Step to the next group, for a group that ends its run (wrap) and for one that does not
  logic [15:0] plain_row;
  logic [15:0] plain_col;
  logic [5:0] plain_line;
  logic [5:0] plain_column;
  logic [15:0] wrap_row;
  logic [15:0] wrap_col;
  logic [5:0] wrap_line;
  logic [5:0] wrap_column;
  logic [11:0] run_mask;

  always_comb begin
    plain_row = '0;
    plain_col = '0;
    plain_line = '0;
    plain_column = '0;
    if (!column) begin
      if (!wide) begin
        plain_row = dx << (3'(LB) - wlog2);
        plain_line = 6'(LANES) >> wlog2;
      end else begin
        plain_col = dy << LB;
        plain_column = 6'(LANES);
      end
    end else begin
      if (!wide) begin
        plain_col = dy << (3'(LB) - hlog2);
        plain_column = 6'(LANES) >> hlog2;
      end else begin
        plain_row = dx << LB;
        plain_line = 6'(LANES);
      end
    end
    wrap_row = plain_row;
    wrap_col = plain_col;
    wrap_line = plain_line;
    wrap_column = plain_column;
    if (wide) begin
      wrap_row = column ? '0 : dx;
      wrap_col = column ? dy : '0;
      wrap_line = column ? 6'd0 : 6'd1;
      wrap_column = column ? 6'd1 : 6'd0;
    end
    run_mask = ((12'd1 << run_log) - 12'd1) & ~((12'd1 << LB) - 12'd1);
  end

  // The steps are the block's own, so later groups take them from registers loaded with the first
  // group, and only the wrap test reads the issue register's first pixel.
  logic [15:0] block_plain_row;
  logic [15:0] block_plain_col;
  logic [5:0] block_plain_line;
  logic [5:0] block_plain_column;
  logic [15:0] block_wrap_row;
  logic [15:0] block_wrap_col;
  logic [5:0] block_wrap_line;
  logic [5:0] block_wrap_column;
  logic [11:0] block_run_mask;
  logic block_wide;
  logic block_column;

  always_ff @(posedge clk) begin
    if (iss_valid && iss.first_group) begin
      block_plain_row <= plain_row;
      block_plain_col <= plain_col;
      block_plain_line <= plain_line;
      block_plain_column <= plain_column;
      block_wrap_row <= wrap_row;
      block_wrap_col <= wrap_col;
      block_wrap_line <= wrap_line;
      block_wrap_column <= wrap_column;
      block_run_mask <= run_mask;
      block_wide <= wide;
      block_column <= column;
    end
  end

  logic first_wrap;
  logic later_wrap;
  logic first_restart_row;
  logic first_restart_col;
  logic later_restart_row;
  logic later_restart_col;
  logic [5:0] first_step_line;
  logic [5:0] first_step_column;

  always_comb begin
    // The first group starts at pixel 0, so it ends its run exactly when a run is LANES long
    first_wrap = run_log == 3'(LB);
    first_restart_row = column && first_wrap;
    first_restart_col = !column && first_wrap;
    first_step_line = first_wrap ? wrap_line : plain_line;
    first_step_column = first_wrap ? wrap_column : plain_column;
    later_wrap = block_wide && (iss.first_pixel & block_run_mask) == block_run_mask;
    later_restart_row = block_column && later_wrap;
    later_restart_col = !block_column && later_wrap;
  end

  // Both sums are formed and the group picks between them, which keeps the issue register's
  // first_group and first pixel off the adders.
  always_ff @(posedge clk) begin
    if (iss_valid) begin
      if (iss.first_group) begin
        ahead_row0 <= dx + first_step_row;
        ahead_row_min <= first_row_min + first_step_row;
        ahead_top <= first_top + first_step_row;
        ahead_row <= first_restart_row ? '0 : first_step_line;
        ahead_col0 <= dy + first_step_col;
        ahead_col_min <= first_col_min + first_step_col;
        ahead_column <= first_restart_col ? '0 : first_step_column;
      end else begin
        if (later_restart_row) begin
          ahead_row0 <= dx;
          ahead_row_min <= first_row_min;
          ahead_top <= first_top;
          ahead_row <= '0;
        end else if (later_wrap) begin
          ahead_row0 <= ahead_row0 + block_wrap_row;
          ahead_row_min <= ahead_row_min + block_wrap_row;
          ahead_top <= ahead_top + block_wrap_row;
          ahead_row <= ahead_row + block_wrap_line;
        end else begin
          ahead_row0 <= ahead_row0 + block_plain_row;
          ahead_row_min <= ahead_row_min + block_plain_row;
          ahead_top <= ahead_top + block_plain_row;
          ahead_row <= ahead_row + block_plain_line;
        end
        if (later_restart_col) begin
          ahead_col0 <= dy;
          ahead_col_min <= first_col_min;
          ahead_column <= '0;
        end else if (later_wrap) begin
          ahead_col0 <= ahead_col0 + block_wrap_col;
          ahead_col_min <= ahead_col_min + block_wrap_col;
          ahead_column <= ahead_column + block_wrap_column;
        end else begin
          ahead_col0 <= ahead_col0 + block_plain_col;
          ahead_col_min <= ahead_col_min + block_plain_col;
          ahead_column <= ahead_column + block_plain_column;
        end
      end
    end
  end

  // The block's registers stand for the issue register's shape in every later group
  block_steps_held: assert property (@(posedge clk) disable iff (reset)
                                     iss_valid && !iss.first_group |->
                                     later_wrap == wrap && block_plain_row == plain_row && block_plain_col == plain_col)
    else $error("tap_crossbar: steps held for the block differ from the issued group's shape");

  // Lowest k0 of the group
  // The window start, the left read step and the left-branch test are formed twice, once for a
  // first group from the issue register and once for a later group from the registers kept for the
  // block and one group ahead, and the group picks one at the end.
  typedef struct packed {
    logic [6:0] window_quad;
    logic [4:0] left_step;
    logic reads_left;
  } lowest_t;

  function automatic lowest_t lowest_k0(input logic [5:0] row_min, input logic [5:0] col,
                                        input logic [15:0] row_product, input logic [15:0] col_product,
                                        input logic up_above, input logic up_left, input logic zone2,
                                        input logic left_only, input logic [9:0] kmax);
    lowest_t lowest;
    logic [9:0] base_above;
    logic [8:0] base_left;
    logic [10:0] shifted_above;
    logic [8:0] shifted_left;
    logic exact_above;
    logic exact_left;
    logic signed [12:0] k0_above_min;
    logic [8:0] k0_left_min;
    logic [8:0] low_left;
    base_above = 10'd257 + 10'(up_above) + (10'(col) << up_above);
    base_left = 9'd254 - 9'(up_left) - (9'(row_min) << up_left);
    shifted_above = up_above ? 11'(row_product >> 5) : 11'(row_product >> 6);
    shifted_left = up_left ? 9'(col_product >> 5) : 9'(col_product >> 6);
    exact_above = up_above ? row_product[4:0] == '0 : row_product[5:0] == '0;
    exact_left = up_left ? col_product[4:0] == '0 : col_product[5:0] == '0;
    if (zone2) begin
      k0_above_min = 13'(base_above) + ~13'(shifted_above) + 13'(exact_above);
      k0_left_min = base_left + shifted_left + 9'(!exact_left);
    end else begin
      k0_above_min = 13'(base_above) + 13'(shifted_above);
      k0_left_min = base_left + ~shifted_left + 9'd1;
    end
    lowest.reads_left = left_only || (zone2 && k0_above_min < 13'sd256);
    if (lowest.reads_left) begin
      lowest.window_quad = k0_left_min[8:2];
    end else if (k0_above_min >= $signed(13'(kmax))) begin
      lowest.window_quad = kmax[8:2];
    end else begin
      lowest.window_quad = k0_above_min[8:2];
    end
    low_left = k0_left_min + 9'(exact_left);
    lowest.left_step = low_left[8] ? 5'd0 : ~low_left[7:3];
    return lowest;
  endfunction

  logic block_zone2;
  logic block_up_above;
  logic block_up_left;
  logic block_left_only;
  logic [9:0] block_kmax;
  logic [5:0] block_last_row;

  always_ff @(posedge clk) begin
    if (iss_valid && iss.first_group) begin
      block_up_above <= up_above;
      block_up_left <= up_left;
      block_left_only <= left_only;
      block_kmax <= kmax;
      block_last_row <= last_row;
    end
  end

  block_form_held: assert property (@(posedge clk) disable iff (reset)
                                    iss_valid && !iss.first_group |->
                                    block_up_above == up_above && block_up_left == up_left &&
                                    block_left_only == left_only && block_kmax == kmax && block_last_row == last_row)
    else $error("tap_crossbar: tap forms held for the block differ from the issued group's");

  lowest_t first_lowest;
  lowest_t later_lowest;
  lowest_t lowest;
  logic [6:0] window_quad;

  always_comb begin
    // The first group starts at row 0 and column 0
    first_lowest = lowest_k0(last_row, '0, first_row_min, first_col_min, up_above, up_left, zone2, left_only, kmax);
    later_lowest = lowest_k0(ahead_row | block_last_row, ahead_column, ahead_row_min, ahead_col_min, block_up_above,
                             block_up_left, block_zone2, block_left_only, block_kmax);
    lowest = iss.first_group ? first_lowest : later_lowest;
    window_quad = lowest.window_quad;
  end

  // Edge-store read address (t+1)
  // A held group keeps reading, and the read at the edge that releases it is the one it uses.
  always_ff @(posedge clk) begin
    if (reset) begin
      es_ren <= '0;
    end else if (!hold) begin
      es_ren <= {8{iss_valid && iss.params.pred_class != CLASS_DC}};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int b = 0; b < 8; b++) begin
        es_raddr[b] <= {iss.half, window_quad[6:3] + 4'(3'(b) < window_quad[2:0])};
      end
    end
  end

  // Lane 0 sums and multiples of dx and dy (t+1)
  logic signed [18:0] lane0_above;
  logic [10:0] lane0_left;

  always_comb begin
    lane0_above = (19'(10'd257 + 10'(up_above)) << (3'd6 - 3'(up_above))) + (19'(col0) << 6);
    lane0_above = zone2 ? lane0_above - 19'(prod_row0) : lane0_above + 19'(prod_row0);
    lane0_left = (11'(10'd255 - 10'(up_left)) << (3'd6 - 3'(up_left))) - 11'd1 - (11'(row0) << 6);
    lane0_left = left_only ? lane0_left - 11'(prod_col0) : lane0_left + 11'(prod_col0);
  end

  logic [LANES-1:0][13:0] dx_times;
  logic [LANES-1:0][10:0] dy_times;

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      dx_times[c] = 14'(c) * 14'(iss.params.dx);
      dy_times[c] = 11'(c) * 11'(iss.params.dy);
    end
  end

  logic signed [18:0] sum_above_q1;
  logic [10:0] sum_left_q1;
  logic column_q1;
  logic [2:0] run_log_q1;
  logic [2:0] wlog2_q1;
  logic [2:0] hlog2_q1;
  logic zone2_q1;
  logic left_only_q1;
  logic directional_q1;
  logic up_above_q1;
  logic up_left_q1;
  logic [9:0] kmax_q1;
  logic half_q1;
  logic [GB-1:0] group_q1;

  always_ff @(posedge clk) begin
    if (!hold) begin
      sum_above_q1 <= lane0_above;
      sum_left_q1 <= lane0_left;
      column_q1 <= column;
      run_log_q1 <= run_log;
      wlog2_q1 <= wlog2;
      hlog2_q1 <= hlog2;
      zone2_q1 <= zone2;
      left_only_q1 <= left_only;
      directional_q1 <= directional;
      up_above_q1 <= up_above;
      up_left_q1 <= up_left;
      kmax_q1 <= kmax;
      half_q1 <= iss.half;
      group_q1 <= iss.first_pixel[11:LB];
    end
  end

  // Highest above sample and lowest left sample read with a non-zero weight
  // Zone 1 and the non-directional classes reach furthest in the group's last lane, zone 2 in its
  // first row's last column, and the left column's lowest sample is the lane that gives the window.
  // The top lane's k0 + 1 (k0 alone at a zero weight) is the sum rounded up, so we add the rounding
  // to the shape's constant. A table gives that constant for each shape, and also less 256 and
  // maxBaseX, both scaled to the sum. The compares then become sign tests of three-term sums that
  // run beside the sum itself. In the first group the column is 0 and the product is dx shifted up
  // by the top lane's shift, so its table holds the constants shifted down by as much instead, and
  // dx is added as it is. A later group takes the constants from a register loaded with the first.
  typedef struct packed {
    logic signed [19:0] base;
    logic signed [19:0] cap;
    logic signed [19:0] reach;
    logic [2:0] drop;
    logic [4:0] cap_step;
  } top_shape_t;

  typedef top_shape_t [511:0] top_table_t;

  function automatic top_table_t top_shapes(input bit first);
    top_table_t entries;
    for (int index = 0; index < 512; index++) begin
      int negative;
      int up;
      int by_column;
      int wide_log;
      int high_log;
      int run;
      int col;
      int shift;
      int limit;
      int base;
      int down;
      negative = index >> 8;
      up = (index >> 7) & 1;
      by_column = (index >> 6) & 1;
      wide_log = ((index >> 3) & 7) + 2;
      high_log = (index & 7) + 2;
      run = by_column != 0 ? high_log : wide_log;
      col = lane_col(LANES - 1, by_column != 0, run);
      shift = 6 - up;
      limit = 257 + up + (((1 << wide_log) + (1 << high_log) - 1) << up);
      base = ((up != 0 ? 129 : 257) + col) * 64 + (up != 0 ? 31 : 62);
      down = 0;
      if (first && negative == 0) begin
        if (by_column != 0) begin
          down = run >= LB ? LB : run;
        end else begin
          down = run >= LB ? 0 : LB - run;
        end
      end
      entries[index].base = 20'(base >> down);
      entries[index].cap = 20'((base >> down) - (limit << (shift - down)));
      entries[index].reach = 20'((base >> down) - (256 << (shift - down)));
      entries[index].drop = 3'(shift - down);
      entries[index].cap_step = 5'(limit >> 3);
    end
    return entries;
  endfunction

  localparam top_table_t TOP_SHAPES = top_shapes(1'b0);
  localparam top_table_t FIRST_SHAPES = top_shapes(1'b1);

  function automatic logic [4:0] top_read_step(input top_shape_t shape, input logic [11:0] offset,
                                               input logic [15:0] product, input logic negative);
    logic [19:0] term;
    logic signed [19:0] sum;
    logic signed [19:0] over_cap;
    logic signed [19:0] over_reach;
    logic [19:0] dropped;
    // A negative product is its complement plus one, with the one in the offset's zero low bits
    term = {20{negative}} ^ 20'(product);
    sum = shape.base + 20'({offset[11:1], negative}) + term;
    over_cap = shape.cap + 20'({offset[11:1], negative}) + term;
    over_reach = shape.reach + 20'({offset[11:1], negative}) + term;
    dropped = sum >> shape.drop;
    if (!over_cap[19]) begin
      return shape.cap_step;
    end
    if (over_reach[19]) begin
      return 5'd0;
    end
    return dropped[7:3];
  endfunction

  logic [8:0] shape_index;
  top_shape_t first_shape;
  top_shape_t block_shape;
  logic [4:0] first_read_step;
  logic [4:0] later_read_step;
  logic reads_above;
  logic reads_left;
  logic [4:0] above_read_step;
  logic [4:0] left_read_step;

  always_ff @(posedge clk) begin
    if (iss_valid && iss.first_group) begin
      block_shape <= TOP_SHAPES[shape_index];
      block_zone2 <= zone2;
    end
  end

  // The group's first row and column come from registers kept one group ahead
  position_ahead: assert property (@(posedge clk) disable iff (reset)
                                   iss_valid && !iss.first_group |->
                                   ahead_row == row_start && ahead_column == col_start)
    else $error("tap_crossbar: row %0d and column %0d kept ahead, the group starts at row %0d and column %0d",
                ahead_row, ahead_column, row_start, col_start);

  shape_held: assert property (@(posedge clk) disable iff (reset)
                               iss_valid && !iss.first_group |->
                               block_shape == TOP_SHAPES[shape_index] && block_zone2 == zone2)
    else $error("tap_crossbar: shape constants held for the block differ from the issued group's shape");

  always_comb begin
    shape_index = {zone2, up_above, column, iss.block.wlog, iss.block.hlog};
    first_shape = FIRST_SHAPES[shape_index];
    first_read_step = top_read_step(first_shape, '0, dx, zone2);
    later_read_step = top_read_step(block_shape, {ahead_column, 6'd0}, block_zone2 ? ahead_row0 : ahead_top,
                                    block_zone2);
    above_read_step = iss.first_group ? first_read_step : later_read_step;
    reads_above = !left_only && iss.params.pred_class != CLASS_DC;
    reads_left = lowest.reads_left;
    left_read_step = lowest.left_step;
  end

  logic reads_above_q1;
  logic reads_left_q1;
  logic dc_q1;
  logic [4:0] above_read_step_q1;
  logic [4:0] left_read_step_q1;

  always_ff @(posedge clk) begin
    if (!hold) begin
      reads_above_q1 <= reads_above;
      dc_q1 <= iss.params.pred_class == CLASS_DC;
      reads_left_q1 <= reads_left;
      above_read_step_q1 <= above_read_step;
      left_read_step_q1 <= left_read_step;
    end
  end

  // Hold against the written mark
  // Each side's step is capped at the last one that side writes, so V_PRED, H_PRED and lanes past
  // maxBaseX cannot wait for a step that never comes. A step at the edge-store pins in the cycle of
  // the release is read through the store's forward.
  logic above_waits;
  logic left_waits;
  logic side_waits;
  logic dc_waits;
  logic checked;

  always_comb begin
    above_waits = reads_above_q1 && 6'(above_read_step_q1) >= written && 6'(above_last_step) >= written;
    left_waits = reads_left_q1 && 6'(left_read_step_q1) >= written && 6'(left_last_step) >= written;
    // Smooth and Paeth groups also read the side registers, which take a beat a cycle after the
    // snoop register and are read two cycles after the release
    side_waits = !directional_q1 && !dc_q1 && !side_ready;
    // A DC group reads only the DC value, and leaves so that its crossbar register loads the first
    // value taken over every write
    dc_waits = dc_q1 && !dc_current;
    checked = group_valid_q1 && !half_settled[half_q1];
    hold = alarm || (checked && (!clear_seen || above_waits || left_waits || side_waits || dc_waits));
  end

  logic released;

  assign released = checked && !hold && directional_q1;

  // Group controls carried to the crossbar
  logic zone2_q2;
  logic left_only_q2;
  logic directional_q2;
  logic [9:0] kmax_q2;
  logic [2:0] wlog2_q2;
  logic [2:0] hlog2_q2;
  logic half_q2;
  logic [GB-1:0] group_q2;
  logic directional_q3;
  logic [2:0] wlog2_q3;
  logic [2:0] hlog2_q3;
  logic half_q3;
  logic [GB-1:0] group_q3;

  always_ff @(posedge clk) begin
    zone2_q2 <= zone2_q1;
    left_only_q2 <= left_only_q1;
    directional_q2 <= directional_q1;
    kmax_q2 <= kmax_q1;
    wlog2_q2 <= wlog2_q1;
    hlog2_q2 <= hlog2_q1;
    half_q2 <= half_q1;
    group_q2 <= group_q1;
    directional_q3 <= directional_q2;
    wlog2_q3 <= wlog2_q2;
    hlog2_q3 <= hlog2_q2;
    half_q3 <= half_q2;
    group_q3 <= group_q2;
  end

  // Edge-store output register (t+3)
  pixel_t [31:0] window;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        window[4 * b + p] <= es_rdata[b][10 * p +: 10];
      end
    end
  end

  // First rows of the group for the side values
  logic [5:0] row_base_q3;
  logic [1:0] row_part_q3;

  always_comb begin
    row_base_q3 = 6'({group_q3, LB'(0)} >> wlog2_q3);
    row_part_q3 = row_base_q3[1:0];
  end

  pixel_t [3:0] left_quad;
  logic [3:0][8:0] weight_quad;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      left_quad[r] = side_left[half_q3][{row_base_q3[5:2], 2'(r)}];
      weight_quad[r] = folded_weight(smooth_weight(hlog2_q3, {row_base_q3[5:2], 2'(r)}));
    end
  end

  always_ff @(posedge clk) begin
    corner <= side_corner[half_q3];
    above_last <= side_above_last[half_q3];
    left_last <= side_left_last[half_q3];
    dc <= side_dc[half_q3];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Lane multiples of dx and dy (t+1)
    // A multiple that the lane subtracts is kept as its complement with a sign bit, and the one that
    // completes the negation goes into the offset's zero low bit. The zone's select then stays out
    // of the lane adders.
    logic [14:0] dx_part_q1;
    logic [10:0] dy_part_q1;
    logic carry_above;
    logic carry_left;

    if (l == 0) begin : g_first
      assign dx_part_q1 = '0;
      assign dy_part_q1 = '0;
      assign carry_above = 1'b0;
      assign carry_left = 1'b0;
    end else begin : g_other
      logic [13:0] dx_part;
      logic [10:0] dy_part;

      always_comb begin
        dx_part = '0;
        dy_part = '0;
        for (int r = 2; r <= 6; r++) begin
          if (run_log == 3'(r)) begin
            if (column) begin
              dx_part = dx_times[lane_row(l, 1'b1, r)];
              dy_part = dy_times[lane_col(l, 1'b1, r)];
            end else begin
              dx_part = dx_times[lane_row(l, 1'b0, r)];
              dy_part = dy_times[lane_col(l, 1'b0, r)];
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!hold) begin
          dx_part_q1 <= {zone2, dx_part ^ {14{zone2}}};
          dy_part_q1 <= dy_part ^ {11{left_only}};
        end
      end

      assign carry_above = zone2_q1;
      assign carry_left = left_only_q1;
    end

    // Lane offsets from lane 0
    logic [18:0] col_part;
    logic [10:0] row_part;

    always_comb begin
      col_part = '0;
      row_part = '0;
      for (int r = 2; r <= 6; r++) begin
        if (run_log_q1 == 3'(r)) begin
          if (column_q1) begin
            col_part = 19'(lane_col(l, 1'b1, r)) << 6;
            row_part = 11'(lane_row(l, 1'b1, r)) << 6;
          end else begin
            col_part = 19'(lane_col(l, 1'b0, r)) << 6;
            row_part = 11'(lane_row(l, 1'b0, r)) << 6;
          end
        end
      end
    end

    // Lane sums: k0 in the high bits, the weight in the low six
    logic signed [18:0] sum_above;
    logic [10:0] sum_left;
    logic signed [12:0] k0_above;
    logic [4:0] k0_left;
    logic [4:0] shift_above;
    logic [4:0] shift_left;

    always_comb begin
      sum_above = sum_above_q1 + (col_part | 19'(carry_above)) + 19'($signed(dx_part_q1));
      sum_left = sum_left_q1 + ((11'd0 - row_part) | 11'(carry_left)) + dy_part_q1;
      k0_above = up_above_q1 ? 13'(sum_above >>> 5) : 13'(sum_above >>> 6);
      k0_left = up_left_q1 ? sum_left[9:5] : sum_left[10:6];
      shift_above = up_above_q1 ? sum_above[4:0] : sum_above[5:1];
      shift_left = ~(up_left_q1 ? sum_left[4:0] : sum_left[5:1]);
    end

    logic signed [12:0] k0_above_q2;
    logic [4:0] k0_left_q2;
    logic [4:0] shift_above_q2;
    logic [4:0] shift_left_q2;

    always_ff @(posedge clk) begin
      k0_above_q2 <= k0_above;
      k0_left_q2 <= k0_left;
      shift_above_q2 <= shift_above;
      shift_left_q2 <= shift_left;
    end

    // Every above sample that a released group reads with a non-zero weight lies in a step that
    // the written mark covered at the release, or past the side's last step
    logic signed [12:0] read_high;
    logic [4:0] read_step;

    always_comb begin
      read_high = k0_above_q2 + 13'(shift_above_q2 != '0);
      if (k0_above_q2 >= $signed(13'(kmax_q2))) begin
        read_high = 13'(kmax_q2);
      end
      read_step = read_high >= 13'sd256 ? read_high[7:3] : 5'd0;
    end

    // The mark and the last step are those of the release cycle, a cycle before
    read_steps_written: assert property (@(posedge clk) disable iff (reset)
                                         $past(released) && !left_only_q2 && !(zone2_q2 && k0_above_q2 < 13'sd256) |->
                                         6'(read_step) < $past(written) || read_step > $past(above_last_step))
      else $error("tap_crossbar: lane %0d reads above step %0d, the mark covered %0d steps at release", l, read_step,
                  $past(written));

    // Tap choice: left taps swap near and far, past maxBaseX the last sample alone
    logic [4:0] offset;
    logic [4:0] weight;
    logic swap;

    always_comb begin
      if (left_only_q2 || (zone2_q2 && k0_above_q2 < 13'sd256)) begin
        offset = k0_left_q2;
        weight = shift_left_q2;
        swap = 1'b1;
      end else if (k0_above_q2 >= $signed(13'(kmax_q2))) begin
        offset = kmax_q2[4:0];
        weight = '0;
        swap = 1'b0;
      end else begin
        offset = k0_above_q2[4:0];
        weight = shift_above_q2;
        swap = 1'b0;
      end
    end

    logic [4:0] offset_q3;
    logic [4:0] weight_q3;
    logic swap_q3;

    always_ff @(posedge clk) begin
      offset_q3 <= offset;
      weight_q3 <= weight;
      swap_q3 <= swap;
    end

    // Two taps: the 8-sample block of E[k0] and one more, then the pair inside it
    pixel_t [8:0] block;
    pixel_t low;
    pixel_t high;

    always_comb begin
      for (int m = 0; m < 9; m++) begin
        block[m] = window[5'({offset_q3[4:3], 3'd0} + 5'(m))];
      end
      low = block[offset_q3[2:0]];
      high = block[4'(offset_q3[2:0]) + 4'd1];
    end

    // Side values and smooth weights
    logic [1:0] row_pick;
    logic [8:0] smooth_x;
    logic [8:0] directional_y;

    always_comb begin
      row_pick = row_part_q3;
      smooth_x = '0;
      for (int r = 2; r <= 6; r++) begin
        if (wlog2_q3 == 3'(r)) begin
          row_pick = row_part_q3 | 2'(lane_row(l, 1'b0, r));
          smooth_x = folded_weight(smooth_weight(3'(r), 6'({group_q3, LB'(l)} & ((12'd1 << r) - 12'd1))));
        end
      end
      directional_y = folded_weight({weight_q3, 3'd0});
    end

    always_ff @(posedge clk) begin
      tap_near[l] <= swap_q3 ? high : low;
      tap_far[l] <= swap_q3 ? low : high;
      {flip_y[l], weight_y[l]} <= directional_q3 ? directional_y : weight_quad[row_pick];
      {flip_x[l], weight_x[l]} <= smooth_x;
      left_pixel[l] <= left_quad[row_pick];
    end

  end

endmodule
