// Top-level testbench of intra_pred: parser, reconstruction, APB software and sensor stimulus
/* verilator lint_off ZERODLY */
module intra_pred_tb;
  import block_parser_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BLOCKS = 12'h00C;
  localparam logic [11:0] REG_SENSOR_CTRL = 12'h010;
  localparam logic [11:0] REG_SENSOR_CODE = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h1A7E0100;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic sens_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sens_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic [159:0] pix_data;
  logic [15:0] pix_tag;
  logic wb_valid = 1'b0;
  logic wb_ready;
  logic [159:0] wb_data = '0;
  logic [23:0] wb_addr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  intra_pred dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.74;
  int clk_period_ps = 740;
  int clk_high_ps = 370;
  int clk_low_ps = 370;
  int lanes = 16;

  bench_random rng;
  bench_random clock_rng;
  block_parser parser;
  intra_model_pkg::intra_model model;

  // Error count and messages
  int errors = 0;
  int error_prints = 0;

  // A figure past its limit is a listed miss: the run still passes, and the
  // sign-off goals judge the figure, so that mutants can run against the bench.
  // The writeback loop is the exception: a loop above 16 cycles counted from the later of the
  // last beat and the descriptor lead's tenth quiet cycle is an error.
  int limit_misses = 0;

  function automatic void limit_miss(input string message);
    limit_misses++;
    $display("LIMIT MISS %s", message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (error_prints < 400) $display("ERROR [%0t] %s", $realtime, message);
    if (error_prints == 400) $display("ERROR further messages suppressed");
    error_prints++;
  endfunction

  // Clocks: odd phase offsets, pclk and sens_clk with a random walk of their half periods
  int cycle = 0;
  int pcycle = 0;
  int scycle = 0;
  event pclk_pre;
  int pclk_half_ps = 5000;
  bit sensor_ramp = 1'b1;

  task automatic core_clock();
    int offset;
    offset = 211;
    #(offset * 1ps);
    forever begin
      clk = 1'b1;
      cycle++;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  endtask

  task automatic apb_clock();
    int low;
    int high;
    low = 1237;
    #(low * 1ps);
    forever begin
      high = pclk_half_ps + clock_rng.range(-20, 20);
      pclk = 1'b1;
      pcycle++;
      #(high * 1ps);
      pclk = 1'b0;
      low = pclk_half_ps + clock_rng.range(-20, 20);
      #((low - 1) * 1ps);
      -> pclk_pre;
      #(1ps);
    end
  endtask

  task automatic sensor_clock();
    int low;
    int high;
    low = 5431;
    #(low * 1ps);
    forever begin
      high = 10000 + clock_rng.range(-30, 30);
      sens_clk = 1'b1;
      scycle++;
      #(high * 1ps);
      sens_clk = 1'b0;
      if (sensor_ramp) sensor_env_pkg::measured = 10'(scycle);
      low = 10000 + clock_rng.range(-30, 30);
      #(low * 1ps);
    end
  endtask

  // Traffic knobs, set by each test
  int pix_ready_pct = 100;
  int pix_span_pct = 0;
  int pix_span_max = 1;
  int desc_gap_pct = 0;
  int desc_gap_max = 1;
  int wb_gap_pct = 0;
  int wb_gap_max = 1;
  int wb_latency_min = 0;
  int wb_latency_max = 2;
  int wb_shuffle_pct = 50;
  int wb_full_pct = 70;
  bit core_hold = 1'b0;
  int pix_block_limit = -1;
  bit measure_lane = 1'b0;
  bit measure_fi32 = 1'b0;
  bit measure_loop = 1'b0;

  // Scoreboard state of the core domain
  block_rec_t rec[$];
  int next_present = 0;
  int next_out = 0;
  int wb_next = 0;
  int accepted = 0;
  int blocks_left = 0;
  int tile_count = 0;
  int epoch_start = 0;

  typedef struct {
    logic [23:0] addr;
    logic [159:0] data;
    int block;
    int ready_cycle;
  } beat_t;

  beat_t beats[$];

  // Beats taken on the writeback port, newest last, for the redo count of the block they land on
  typedef struct {
    logic [23:0] addr;
    int cycle;
  } taken_beat_t;

  taken_beat_t beat_log[$];

  // Directed writeback: a block's segments in the order given (the last one carries the flag),
  // its latency after the last group, and the presentation of a block relative to the
  // ready cycle of the previous block's last beat
  typedef struct {
    int side;
    int start;
    int count;
  } segment_t;

  segment_t wb_plan [int][$];
  int wb_latency_of [int];
  int wb_last_ready [int];
  int present_offset [int];

  // Left store as the interface defines it, the last right-column pixel of each superblock row,
  // and how many pixels of each block's last column beat were new to it. A core reset leaves the
  // store without valid pixels (Interface of the intra predictor, section Clocks and resets), so
  // the model forgets its rows and every pixel written after the reset counts as new.
  logic [9:0] left_rows [3][128];
  int column_changed [int];

  function automatic int left_rows_write(input beat_t beat);
    int plane;
    int rows;
    int changed;
    plane = int'(beat.addr[22:21]);
    rows = plane == 0 ? 128 : 64;
    changed = 0;
    for (int p = 0; p < (4 << beat.addr[19:18]); p++) begin
      int row;
      row = (4 * int'(beat.addr[7:0]) + p) % rows;
      if (left_rows[plane][row] !== beat.data[10 * p +: 10]) changed++;
      left_rows[plane][row] = beat.data[10 * p +: 10];
    end
    return changed;
  endfunction

  bit desc_sent = 1'b0;
  bit wb_sent = 1'b0;
  int desc_gap = 0;
  int wb_gap = 0;
  int pix_span = 0;
  int prlow_total = 0;
  int prlow_last = -1;
  int last_progress = 0;
  int last_xfer_cycle = -100;
  int stream_run = 0;
  int groups_seen = 0;
  bit seen [256];

  // Reset control of the core domain
  int core_reset_request = 0;
  int core_reset_left = 0;
  int rst_low_steps = 0;

  // Figures
  int lane_rate_min = 1 << 30;
  int lane_blocks = 0;
  int fi32_max = -1;
  int fi32_blocks = 0;
  int loop_max = -1;
  int loop_blocks = 0;
  // Writeback loop by engine (lanes, filter intra), plane and log2 width minus 2
  int loop_case_max [2][3][5];
  int loop_case_count [2][3][5];
  int alarm_stall_max = -1;
  string lane_worst = "";
  string fi32_worst = "";
  string loop_worst = "";
  int alarm_measured = 0;

  // Tap span of the first east group and redone steps ahead of it (R3-13)
  int group_span_max = -1;
  int group_steps_max = -1;
  string group_span_worst = "";
  int redo_max = -1;
  int redo_blocks = 0;
  string redo_worst = "";
  int forge_redo = -1;
  bit after_reset = 1'b0;

  // Offsets of the target's acceptance from the last beat, by beat kind (row, column, corner)
  int sweep_seen [3][9];

  // Cycles in which no group may leave, from an alarm placed in a held loop
  int hold_alarm_first = 0;
  int hold_alarm_last = -1;
  int hold_alarm_bad = 0;
  int reset_first_tag = -1;
  bit print_loops = 1'b0;
  int loop_of [int];
  int redo_of [int];

  // Cycles of every east group of the blocks that the later-group cases time
  bit timed_block [int];
  int group_exits [int][$];

  // Descriptor lead: quiet writeback cycles (wb_ready high, wb_valid low) and the loop counted
  // from the later of the previous block's last beat and the cycle T in which the count reaches 10
  localparam int LEAD_QUIET = 10;
  localparam int QUIET_KEPT = 65536;
  int quiet_total = 0;
  int quiet_first = 1;
  int quiet_cycles [$];
  int quiet_at_accept [int];
  int quiet_at_first [int];
  bit wait_forced [int];
  int accept_due = -1;
  int first_due = -1;
  int lead_max = -1;
  int lead_blocks = 0;
  int lead_short = 0;
  int lead_early = 0;
  int lead_over = 0;
  int lead_skipped = 0;
  string lead_worst = "";
  int lead_of [int];
  int forge_lead = -1;
  int loop_over = 0;

  // Alarm measurement
  int alarm_count = 0;
  bit alarm_high = 1'b0;
  // Last cycle in which an alarm rose or its measurement window closed
  int alarm_active_cycle = -1000;
  bit alarm_armed = 1'b0;
  int alarm_cycle1 = 0;
  int alarm_result = -1000;
  int alarm_phase_bins [8];

  // Coverage of checked blocks
  int checked_shape [2][5][5];
  int checked_mode [15];
  int checked_pair [2][5][5][15];
  int checked_angle [8][7];
  int avail_class [6];
  int dr1_seen [4][2];
  int dr1_bad = 0;
  int dr6_narrow = 0;
  int dr6_unaligned = 0;
  int dr6_below = 0;
  int dr6_bad = 0;
  int dr7_shape [2][5][5];
  int dr7_bad = 0;
  int dr5_blocks = 0;
  int corner_seen [2];
  bit count_held = 1'b0;
  int held_filter = 0;
  int held_filter_above = 0;
  int held_filter_bad = 0;
  int corner_bad = 0;
  int tile_edges_seen = 0;
  int tile_edges_bad = 0;
  int wait_violations = 0;

  // Counters start from zero even where the simulator fills variables at random
  function automatic void clear_counters();
    for (int k = 0; k < 2; k++) begin
      corner_seen[k] = 0;
      for (int wl = 0; wl < 5; wl++) begin
        for (int hl = 0; hl < 5; hl++) begin
          checked_shape[k][wl][hl] = 0;
          dr7_shape[k][wl][hl] = 0;
          for (int m = 0; m < 15; m++) checked_pair[k][wl][hl][m] = 0;
        end
      end
    end
    for (int m = 0; m < 15; m++) checked_mode[m] = 0;
    for (int m = 0; m < 8; m++) for (int d = 0; d < 7; d++) checked_angle[m][d] = 0;
    for (int i = 0; i < 6; i++) avail_class[i] = 0;
    for (int l = 0; l < 4; l++) for (int o = 0; o < 2; o++) dr1_seen[l][o] = 0;
    for (int i = 0; i < 8; i++) alarm_phase_bins[i] = 0;
    for (int e = 0; e < 2; e++) begin
      for (int p = 0; p < 3; p++) begin
        for (int wl = 0; wl < 5; wl++) begin
          loop_case_max[e][p][wl] = -1;
          loop_case_count[e][p][wl] = 0;
        end
      end
    end
    for (int i = 0; i < 256; i++) seen[i] = 1'b0;
    foreach (sweep_seen[k, i]) sweep_seen[k][i] = 0;
  endfunction

  // Lanes take every width in luma and up to 32 in chroma, filter intra luma up to 32
  function automatic bit loop_case_exists(input int engine, input int plane, input int wlog);
    if (engine == 1) return plane == 0 && wlog <= 3;
    return plane == 0 || wlog <= 3;
  endfunction

  function automatic bit is_lane_mode(input int mode);
    return mode != 14;
  endfunction

  // Pixel n of a group in the block, as row and column
  function automatic void group_pixel(input int shape, input int w, input int h, input int g, input int p,
                                      output int row, output int column);
    int n;
    n = 16 * g + p;
    if (shape == SHAPE_ROW) begin
      row = n / w;
      column = n % w;
    end else if (shape == SHAPE_COLUMN) begin
      column = n / h;
      row = n % h;
    end else begin
      row = 4 * (g / (w / 4)) + p / 4;
      column = 4 * (g % (w / 4)) + p % 4;
    end
  endfunction

  function automatic int clip_pixel(input int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  // Reconstruction: residual, clip, frame, then the writeback beats of the block
  // Directed scenes may fix the residual's amplitude, so that neighbor pixels take every value
  int residual_amplitude = -1;

  function automatic void reconstruct(input int index, input int ready_cycle);
    int amplitude;
    int value;
    int residual;
    int segments[$];
    int starts[$];
    int kinds[$];
    beat_t list[$];
    beat_t beat;
    block_rec_t b;
    b = rec[index];
    case (rng.range(0, 3))
      0: amplitude = 0;
      1: amplitude = 8;
      2: amplitude = 96;
      default: amplitude = 1023;
    endcase
    if (residual_amplitude >= 0) amplitude = residual_amplitude;
    for (int r = 0; r < b.h; r++) begin
      for (int c = 0; c < b.w; c++) begin
        residual = amplitude == 0 ? 0 : rng.range(-amplitude, amplitude);
        value = clip_pixel(int'(model.pred[r][c]) + residual);
        model.frame[b.plane][b.y + r][b.x + c] = 10'(value);
      end
    end

    if (wb_plan.exists(index)) begin
      int covered [2][64];
      foreach (covered[s, i]) covered[s][i] = 0;
      foreach (wb_plan[index][i]) begin
        segment_t segment;
        int origin;
        segment = wb_plan[index][i];
        origin = segment.side == 0 ? b.x : b.y;
        for (int p = segment.start; p < segment.start + segment.count; p++) begin
          if (p - origin >= 0 && p - origin < 64) covered[segment.side][p - origin]++;
        end
        segments.push_back(segment.count);
        starts.push_back(segment.start);
        kinds.push_back(segment.side);
      end
      for (int i = 0; i < 64; i++) begin
        if ((i < b.w && covered[0][i] != 1) || (i < b.h && covered[1][i] != 1) ||
            (i >= b.w && covered[0][i] != 0) || (i >= b.h && covered[1][i] != 0)) begin
          fail($sformatf("block %0d: the directed writeback does not cover its bottom row and right column once", index));
          break;
        end
      end
    end

    for (int side = 0; side < 2 && !wb_plan.exists(index); side++) begin
      int length;
      int origin;
      length = side == 0 ? b.w : b.h;
      origin = side == 0 ? b.x : b.y;
      for (int start = origin; start < origin + length; start += 16) begin
        int chunk;
        int pattern;
        chunk = length < 16 ? length : 16;
        pattern = rng.chance(wb_full_pct) ? 0 : rng.range(1, 4);
        if (chunk == 4) begin
          segments.push_back(4);
          starts.push_back(start);
        end else if (chunk == 8) begin
          if (pattern == 0) begin
            segments.push_back(8);
            starts.push_back(start);
          end else begin
            segments.push_back(4);
            starts.push_back(start);
            segments.push_back(4);
            starts.push_back(start + 4);
          end
        end else begin
          case (pattern)
            0: begin
              segments.push_back(16);
              starts.push_back(start);
            end
            1: begin
              segments.push_back(8);
              starts.push_back(start);
              segments.push_back(8);
              starts.push_back(start + 8);
            end
            2: begin
              segments.push_back(8);
              starts.push_back(start);
              segments.push_back(4);
              starts.push_back(start + 8);
              segments.push_back(4);
              starts.push_back(start + 12);
            end
            3: begin
              segments.push_back(4);
              starts.push_back(start);
              segments.push_back(4);
              starts.push_back(start + 4);
              segments.push_back(8);
              starts.push_back(start + 8);
            end
            default: begin
              for (int i = 0; i < 4; i++) begin
                segments.push_back(4);
                starts.push_back(start + 4 * i);
              end
            end
          endcase
        end
        while (kinds.size() < segments.size()) kinds.push_back(side);
      end
    end

    foreach (segments[i]) begin
      int count;
      int row;
      int column;
      count = segments[i];
      beat.addr = '0;
      beat.addr[22:21] = 2'(b.plane);
      beat.addr[20] = kinds[i] != 0;
      beat.addr[19:18] = count == 4 ? 2'd0 : (count == 8 ? 2'd1 : 2'd2);
      for (int p = 0; p < 16; p++) beat.data[10 * p +: 10] = 10'(rng.next());
      if (kinds[i] == 0) begin
        row = b.y + b.h - 1;
        beat.addr[17:8] = 10'(starts[i] / 4);
        beat.addr[7:0] = 8'((row - 3) / 4);
        for (int p = 0; p < count; p++) beat.data[10 * p +: 10] = model.frame[b.plane][row][starts[i] + p];
      end else begin
        column = b.x + b.w - 1;
        beat.addr[17:8] = 10'((column - 3) / 4);
        beat.addr[7:0] = 8'(starts[i] / 4);
        for (int p = 0; p < count; p++) beat.data[10 * p +: 10] = model.frame[b.plane][starts[i] + p][column];
      end
      beat.block = index;
      beat.ready_cycle = ready_cycle;
      list.push_back(beat);
    end
    if (!wb_plan.exists(index) && rng.chance(wb_shuffle_pct)) begin
      for (int i = list.size() - 1; i > 0; i--) begin
        int j;
        j = rng.range(0, i);
        beat = list[i];
        list[i] = list[j];
        list[j] = beat;
      end
    end
    list[list.size() - 1].addr[23] = 1'b1;
    wb_last_ready[index] = ready_cycle + list.size() - 1;
    foreach (list[i]) beats.push_back(list[i]);
  endfunction

  function automatic logic [63:0] presented_desc(input int index);
    logic [63:0] value;
    value = rec[index].desc;
    value[20] = rec[index].wait_bit;
    return value;
  endfunction

  // Figures and named checks at the end of a block
  function automatic void finish_block(input int index, input int c);
    block_rec_t b;
    int kind;
    int cycles;
    int rate;
    rec[index].last_cycle = c;
    rec[index].done = 1'b1;
    b = rec[index];
    blocks_left++;
    kind = b.plane == 0 ? 0 : 1;

    if (!b.failed) begin
      checked_shape[kind][log2i(b.w) - 2][log2i(b.h) - 2]++;
      checked_mode[b.mode]++;
      checked_pair[kind][log2i(b.w) - 2][log2i(b.h) - 2][b.mode]++;
      if (is_directional(b.mode)) checked_angle[b.mode - 1][b.delta + 3]++;
      if (b.above == 0) avail_class[0]++;
      if (b.left == 0) avail_class[1]++;
      if (b.above == 0 && b.left == 0) avail_class[2]++;
      if (b.above > b.w) avail_class[3]++;
      if (b.left > b.h) avail_class[4]++;
      if (b.above > 0 && b.left > 0 && b.above == b.w && b.left == b.h) avail_class[5]++;
    end

    if (measure_lane && is_lane_mode(b.mode) && b.alarm_first == alarm_count && !alarm_high) begin
      cycles = c - b.first_cycle + 1 - (prlow_total - b.prlow_first);
      rate = (100 * b.w * b.h) / (lanes * cycles);
      if (rate < lane_rate_min) begin
        lane_rate_min = rate;
        lane_worst = $sformatf("block %0d plane %0d %0dx%0d mode %0d: %0d groups in cycles %0d to %0d, pix_ready low in %0d of them",
                               index, b.plane, b.w, b.h, b.mode, b.w * b.h / 16, b.first_cycle, c, prlow_total - b.prlow_first);
      end
      lane_blocks++;
      if (b.w * b.h >= 1024 && prlow_total != b.prlow_first) dr5_blocks++;
    end
    if (measure_fi32 && b.mode == 14 && b.w == 32 && b.h == 32 && b.above > 0 && b.left > 0 &&
        prlow_last < b.accept_cycle && b.alarm_first == alarm_count && !alarm_high) begin
      cycles = c - b.accept_cycle + 1;
      if (cycles > fi32_max) begin
        fi32_max = cycles;
        fi32_worst = $sformatf("block %0d: accepted in cycle %0d, first patch %0d, last patch %0d",
                               index, b.accept_cycle, b.first_cycle, c);
      end
      fi32_blocks++;
    end

    if (b.quad_level != 0) begin
      int level;
      int order;
      level = log2i(b.quad_level) - 3;
      order = b.policy == PRESENT_AFTER_ALL ? 1 : 0;
      if (level >= 0 && level < 4 && b.corner_read) begin
        if (order == 0 && index > 0 && (rec[index - 1].wb_cycle < 0 || rec[index - 1].wb_cycle > b.accept_cycle)) begin
          dr1_seen[level][0]++;
        end
        if (order == 1 && index > 0 && rec[index - 1].wb_cycle >= 0 && rec[index - 1].wb_cycle < b.accept_cycle) begin
          dr1_seen[level][1]++;
        end
        if (b.failed) dr1_bad++;
      end
    end
    if (b.narrow && b.y > 0) dr6_narrow++;
    if (b.narrow && b.unaligned) dr6_unaligned++;
    if (b.below_narrow) dr6_below++;
    if ((b.narrow || b.below_narrow) && b.failed) dr6_bad++;
    if (b.back_to_back && index > 0 && b.accept_cycle < rec[index - 1].last_cycle) begin
      if (!b.failed) dr7_shape[kind][log2i(b.w) - 2][log2i(b.h) - 2]++;
      else dr7_bad++;
    end
    if (b.sb_origin && b.x > 0 && b.y > 0 && b.corner_read) begin
      corner_seen[kind]++;
      if (b.failed) corner_bad++;
    end
    if (count_held && b.mode == 14 && b.alarm_first != b.alarm_accept) begin
      held_filter++;
      if (b.above > 0) held_filter_above++;
      if (b.failed) held_filter_bad++;
    end
    if (b.tile_first || b.tile_last) begin
      tile_edges_seen++;
      if (b.failed) tile_edges_bad++;
    end

    reconstruct(index, c + (wb_latency_of.exists(index) ? wb_latency_of[index] : rng.range(wb_latency_min, wb_latency_max)));
  endfunction

  // Redone steps for the last beat that landed on the block's edge while it was held, or -1
  function automatic int landing_redo(input block_rec_t b, input int c, output int beat_cycle);
    int above_first;
    int above_last;
    int left_first;
    int left_last;
    bit corner_hit;
    int count;
    int first;
    int last;
    int line;
    logic [23:0] addr;
    beat_cycle = -1;
    for (int i = beat_log.size() - 1; i >= 0; i--) begin
      addr = beat_log[i].addr;
      if (beat_log[i].cycle >= c || int'(addr[22:21]) != b.plane) continue;
      count = addr[19:18] == 2'd0 ? 4 : (addr[19:18] == 2'd1 ? 8 : 16);
      above_first = 1;
      above_last = 0;
      left_first = 1;
      left_last = 0;
      corner_hit = 1'b0;
      if (!addr[20]) begin
        line = 4 * int'(addr[7:0]) + 3;
        first = 4 * int'(addr[17:8]);
        last = first + count - 1;
        if (line != (b.y - 1 + 256) % 256) continue;
        if (b.above > 0 && first <= b.x + b.above - 1 && last >= b.x) begin
          above_first = (first > b.x ? first : b.x) - b.x;
          above_last = (last < b.x + b.above - 1 ? last : b.x + b.above - 1) - b.x;
        end
        corner_hit = b.above > 0 && b.left > 0 && first <= b.x - 1 && last >= b.x - 1;
      end else begin
        line = 4 * int'(addr[17:8]) + 3;
        first = 4 * int'(addr[7:0]);
        last = first + count - 1;
        if (line != b.x - 1) continue;
        if (b.left > 0 && first <= (b.y + b.left - 1) % 256 && last >= b.y % 256) begin
          left_first = (first > b.y % 256 ? first : b.y % 256) - b.y % 256;
          left_last = (last < (b.y + b.left - 1) % 256 ? last : (b.y + b.left - 1) % 256) - b.y % 256;
        end
        corner_hit = b.above > 0 && b.left > 0 && first <= (b.y - 1 + 256) % 256 && last >= (b.y - 1 + 256) % 256;
      end
      if (above_first > above_last && left_first > left_last && !corner_hit) continue;
      beat_cycle = beat_log[i].cycle;
      return model.redo_steps(above_first, above_last, left_first, left_last, corner_hit);
    end
    return -1;
  endfunction

  // One group on the pixel port
  function automatic void take_group(input int c);
    int shape;
    int tag;
    int g;
    int groups;
    int row;
    int column;
    int expected;
    int got;
    int mismatches;
    block_rec_t b;
    shape = int'(pix_tag[15:14]);
    tag = int'(pix_tag[13:8]);
    g = int'(pix_tag[7:0]);
    if (next_out >= rec.size() || !rec[next_out].accepted) begin
      fail($sformatf("group (tag %0d, group %0d) arrived with no accepted block outstanding", tag, g));
      return;
    end
    b = rec[next_out];
    groups = b.w * b.h / 16;
    if (b.first_cycle < 0) begin
      model.predict(presented_desc(next_out));
      if (b.mode != 14) begin
        int span;
        model.first_group_taps();
        span = model.group_high - model.group_low + 1;
        if (span > group_span_max || model.group_steps > group_steps_max) begin
          group_span_worst = $sformatf("block %0d plane %0d %0dx%0d mode %0d delta %0d: k %0d to %0d, %0d steps",
                                       next_out, b.plane, b.w, b.h, b.mode, b.delta, model.group_low,
                                       model.group_high, model.group_steps);
        end
        if (span > group_span_max) group_span_max = span;
        if (model.group_steps > group_steps_max) group_steps_max = model.group_steps;
      end
      begin
        int redo;
        int beat_cycle;
        redo = landing_redo(b, c, beat_cycle);
        if (redo >= 0 && beat_cycle >= b.accept_cycle && b.accept_cycle >= 0) begin
          if (forge_redo >= 0 && redo_blocks == 0) redo = forge_redo;
          redo_of[next_out] = redo;
          redo_blocks++;
          if (redo > redo_max) begin
            redo_max = redo;
            redo_worst = $sformatf("block %0d plane %0d (%0d,%0d) %0dx%0d mode %0d delta %0d counts %0d/%0d: beat in cycle %0d, group reads above to step %0d, left to step %0d",
                                   next_out, b.plane, b.x, b.y, b.w, b.h, b.mode, b.delta, b.above, b.left,
                                   beat_cycle, model.group_read_last[0], model.group_read_last[1]);
          end
        end
      end
      rec[next_out].first_cycle = c;
      first_due = next_out;
      rec[next_out].prlow_first = prlow_total;
      rec[next_out].alarm_first = alarm_count;
      b.first_cycle = c;
      groups_seen = 0;
      for (int i = 0; i < 256; i++) seen[i] = 1'b0;
      if ((b.wait_bit || b.sb_origin) && next_out > epoch_start) begin
        int prior;
        prior = rec[next_out - 1].wb_cycle;
        if (prior < 0 || prior >= c) begin
          wait_violations++;
          fail($sformatf("block %0d (wait %0d, superblock origin %0d) left before the previous block's last writeback beat",
                         next_out, b.wait_bit, b.sb_origin));
        end else if (measure_loop && b.wait_bit && b.accept_cycle < prior && prlow_last < prior &&
                     alarm_active_cycle < prior && !alarm_high) begin
          if (c - prior > loop_max) begin
            loop_max = c - prior;
            loop_worst = $sformatf("block %0d plane %0d (%0d,%0d) %0dx%0d mode %0d counts %0d/%0d: beat in cycle %0d, first group %0d",
                                   next_out, b.plane, b.x, b.y, b.w, b.h, b.mode, b.above, b.left, prior, c);
          end
          loop_blocks++;
          loop_of[next_out] = c - prior;
          if (c - prior > 16) loop_over++;
          if (print_loops) begin
            $display("LOOP block %0d plane %0d (%0d,%0d) %0dx%0d %s counts %0d/%0d: %0d cycles, n %0d",
                     next_out, b.plane, b.x, b.y, b.w, b.h, intra_model_pkg::mode_name(b.mode), b.above, b.left,
                     c - prior, redo_of.exists(next_out) ? redo_of[next_out] : -1);
          end
          begin
            int engine;
            int bucket;
            engine = b.mode == 14 ? 1 : 0;
            bucket = log2i(b.w) - 2;
            loop_case_count[engine][b.plane][bucket]++;
            if (c - prior > loop_case_max[engine][b.plane][bucket]) loop_case_max[engine][b.plane][bucket] = c - prior;
          end
        end
      end
    end
    if (after_reset) begin
      reset_first_tag = tag;
      after_reset = 1'b0;
    end
    if (c >= hold_alarm_first + 13 && c <= hold_alarm_last) begin
      hold_alarm_bad++;
      fail($sformatf("block %0d: group %0d left in cycle %0d, while the alarm raised in cycle %0d held issue",
                     b.index, g, c, hold_alarm_first));
    end
    if (tag != b.index % 64) begin
      fail($sformatf("block %0d: group tag %0d, expected %0d", b.index, tag, b.index % 64));
      rec[next_out].failed = 1'b1;
    end
    if (shape != b.shape) begin
      fail($sformatf("block %0d (%0dx%0d mode %0d delta %0d): group shape %0d, expected %0d",
                     b.index, b.w, b.h, b.mode, b.delta, shape, b.shape));
      rec[next_out].failed = 1'b1;
    end
    if (g >= groups) begin
      fail($sformatf("block %0d: group index %0d of %0d", b.index, g, groups));
      rec[next_out].failed = 1'b1;
      g = groups - 1;
    end
    if (b.shape != SHAPE_PATCH && g != groups_seen) begin
      fail($sformatf("block %0d: group %0d arrived, expected group %0d", b.index, g, groups_seen));
      rec[next_out].failed = 1'b1;
    end
    if (b.shape == SHAPE_PATCH && seen[g]) begin
      fail($sformatf("block %0d: patch %0d repeated", b.index, g));
      rec[next_out].failed = 1'b1;
    end
    seen[g] = 1'b1;
    mismatches = 0;
    for (int p = 0; p < 16; p++) begin
      group_pixel(b.shape, b.w, b.h, g, p, row, column);
      expected = int'(model.pred[row][column]);
      got = int'(pix_data[10 * p +: 10]);
      if (expected != got) begin
        if (mismatches == 0) begin
          fail($sformatf("block %0d plane %0d (%0d,%0d) %0dx%0d mode %0d delta %0d counts %0d/%0d: pixel (%0d,%0d) is %0d, expected %0d",
                         b.index, b.plane, b.x, b.y, b.w, b.h, b.mode, b.delta, b.above, b.left,
                         row, column, got, expected));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) rec[next_out].failed = 1'b1;
    if (timed_block.exists(next_out)) group_exits[next_out].push_back(c);
    groups_seen++;
    if (groups_seen == groups) begin
      finish_block(next_out, c);
      next_out++;
    end
  endfunction

  function automatic void present_next();
    block_rec_t b;
    bit wait_bit;
    if (core_hold || next_present >= rec.size()) return;
    if (desc_gap > 0) begin
      desc_gap--;
      return;
    end
    b = rec[next_present];
    if (b.policy == PRESENT_AFTER_ALL && wb_next < b.index) return;
    if (b.policy == PRESENT_AFTER_DEPS && b.dep >= wb_next) return;
    if (present_offset.exists(b.index)) begin
      if (!wb_last_ready.exists(b.index - 1) || cycle + 1 < wb_last_ready[b.index - 1] + present_offset[b.index]) return;
    end
    wait_bit = b.dep >= wb_next || wait_forced.exists(b.index);
    rec[next_present].wait_bit = wait_bit;
    rec[next_present].presented = 1'b1;
    if (next_out < next_present && !wait_bit && next_present > epoch_start) begin
      int previous;
      previous = rec[next_present - 1].mode;
      if (previous == 0 || previous == 13 || (previous >= 9 && previous <= 12)) rec[next_present].back_to_back = 1'b1;
    end
    desc_data = presented_desc(next_present);
    desc_valid = 1'b1;
  endfunction

  function automatic void present_beat(input int c);
    if (beats.size() == 0 || beats[0].ready_cycle > c) return;
    if (wb_gap > 0) begin
      wb_gap--;
      return;
    end
    wb_addr = beats[0].addr;
    wb_data = beats[0].data;
    wb_valid = 1'b1;
  endfunction

  // The loop rule of the descriptor lead, at the end of the cycle of a block's first group
  function automatic void check_lead(input int index, input int c);
    block_rec_t b;
    int prior;
    int start_count;
    int tenth;
    int from;
    int loop;
    b = rec[index];
    if (!b.wait_bit || index <= epoch_start) return;
    prior = rec[index - 1].wb_cycle;
    // A block that left before the previous block's last beat has already failed on its wait bit
    if (prior < 0 || prior >= c) return;
    if (!quiet_at_accept.exists(index) || !quiet_at_first.exists(index - 1)) begin
      fail($sformatf("descriptor lead of block %0d: its acceptance or the previous block's first group was not recorded", index));
      return;
    end
    start_count = quiet_at_accept[index] > quiet_at_first[index - 1] ? quiet_at_accept[index] : quiet_at_first[index - 1];
    if (start_count + LEAD_QUIET < quiet_first) begin
      fail($sformatf("descriptor lead of block %0d: its quiet cycles are older than the %0d kept", index, QUIET_KEPT));
      return;
    end

    // The first group came before the tenth quiet cycle, so it is within the bound
    if (start_count + LEAD_QUIET > quiet_total) begin
      lead_blocks++;
      lead_short++;
      lead_early++;
      if (print_loops) $display("LEAD block %0d: first group in cycle %0d, before its tenth quiet cycle", index, c);
      return;
    end

    tenth = quiet_cycles[start_count + LEAD_QUIET - quiet_first];
    from = tenth > prior ? tenth : prior;
    if (prlow_last >= from || alarm_active_cycle >= from || alarm_high) begin
      lead_skipped++;
      return;
    end
    loop = c - from;
    if (forge_lead >= 0 && lead_blocks == 0) loop = forge_lead;
    lead_blocks++;
    if (tenth > prior) lead_short++;
    lead_of[index] = loop;
    if (loop > lead_max) begin
      lead_max = loop;
      lead_worst = $sformatf("block %0d plane %0d (%0d,%0d) %0dx%0d %s: accepted in cycle %0d, previous first group %0d, T %0d, last beat %0d, first group %0d",
                             index, b.plane, b.x, b.y, b.w, b.h, intra_model_pkg::mode_name(b.mode), b.accept_cycle,
                             rec[index - 1].first_cycle, tenth, prior, c);
    end
    if (print_loops) begin
      $display("LEAD block %0d %0dx%0d %s: accepted in cycle %0d, T %0d, last beat %0d, first group %0d, %0d cycles from the later",
               index, b.w, b.h, intra_model_pkg::mode_name(b.mode), b.accept_cycle, tenth, prior, c, loop);
    end
    if (loop > 16) begin
      lead_over++;
      fail($sformatf("writeback loop of block %0d (%s, %0d wide, plane %0d) is %0d cycles from the later of its last beat (cycle %0d) and its tenth quiet cycle (cycle %0d), above 16",
                     index, intra_model_pkg::mode_name(b.mode), b.w, b.plane, loop, prior, tenth));
    end
  endfunction

  // Core ports, driven and sampled at the falling edge of clk
  function automatic void flush_core();
    for (int i = next_out; i < rec.size(); i++) rec[i].lost = 1'b1;
    next_present = rec.size();
    next_out = rec.size();
    wb_next = rec.size();
    epoch_start = rec.size();
    beats.delete();
    beat_log.delete();
    after_reset = 1'b1;
    desc_valid = 1'b0;
    wb_valid = 1'b0;
    desc_sent = 1'b0;
    wb_sent = 1'b0;
    blocks_left = 0;
  endfunction

  function automatic void core_step();
    int c;
    bit ready_now;
    c = cycle + 1;
    accept_due = -1;
    first_due = -1;

    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      rst_low_steps = 0;
      foreach (left_rows[plane, row]) left_rows[plane][row] = 'x;
      flush_core();
      return;
    end
    if (!rst_n) begin
      rst_low_steps++;
      if (rst_low_steps >= 4) begin
        if (desc_ready !== 1'b0) fail("desc_ready is not low during the core reset");
        if (wb_ready !== 1'b0) fail("wb_ready is not low during the core reset");
        if (pix_valid !== 1'b0) fail("pix_valid is not low during the core reset");
      end
      desc_valid = 1'b0;
      wb_valid = 1'b0;
      pix_ready = rng.chance(50);
      core_reset_left--;
      if (core_reset_left > 0) return;
      // The first cycle after the reset already carries a descriptor when one is waiting
      rst_n = 1'b1;
    end

    // Pixel port
    if (pix_span > 0) begin
      pix_span--;
      ready_now = 1'b0;
    end else if (rng.chance(pix_span_pct)) begin
      pix_span = rng.range(1, pix_span_max) - 1;
      ready_now = 1'b0;
    end else begin
      ready_now = rng.chance(pix_ready_pct);
    end
    if (pix_block_limit >= 0 && blocks_left >= pix_block_limit) ready_now = 1'b0;
    pix_ready = ready_now;
    if (!ready_now) begin
      prlow_total++;
      prlow_last = c;
    end
    if (pix_valid === 1'b1 && ready_now) begin
      take_group(c);
      last_progress = c;
      if (c - last_xfer_cycle <= 16 / lanes) stream_run++;
      else stream_run = 0;
      last_xfer_cycle = c;
    end
    if (alarm_armed && c >= alarm_cycle1) begin
      if (!(pix_valid === 1'b1 && ready_now) && c - last_xfer_cycle >= 16 / lanes) begin
        alarm_result = c - alarm_cycle1 + 1 - 9;
        alarm_armed = 1'b0;
      end else if (c - alarm_cycle1 > 200) begin
        alarm_result = 1000;
        alarm_armed = 1'b0;
      end
    end

    // Descriptor port
    if (desc_sent) begin
      desc_valid = 1'b0;
      desc_sent = 1'b0;
      next_present++;
      if (rng.chance(desc_gap_pct)) desc_gap = rng.range(1, desc_gap_max);
    end
    if (!desc_valid) present_next();
    if (desc_valid && desc_ready === 1'b1) begin
      desc_sent = 1'b1;
      rec[next_present].accepted = 1'b1;
      rec[next_present].accept_cycle = c;
      accept_due = next_present;
      rec[next_present].alarm_accept = alarm_count;
      accepted++;
      last_progress = c;
    end

    // Writeback port
    if (wb_sent) begin
      wb_valid = 1'b0;
      wb_sent = 1'b0;
      void'(beats.pop_front());
      if (rng.chance(wb_gap_pct)) wb_gap = rng.range(1, wb_gap_max);
    end
    if (!wb_valid) present_beat(c);
    if (wb_valid && wb_ready === 1'b1) begin
      wb_sent = 1'b1;
      last_progress = c;
      beat_log.push_back('{addr: beats[0].addr, cycle: c});
      if (beat_log.size() > 256) void'(beat_log.pop_front());
      if (beats[0].addr[20]) column_changed[beats[0].block] = left_rows_write(beats[0]);
      if (beats[0].addr[23]) begin
        rec[beats[0].block].wb_cycle = c;
        wb_next = beats[0].block + 1;
      end
    end

    // Descriptor lead
    if (wb_ready === 1'b1 && !wb_valid) begin
      quiet_total++;
      quiet_cycles.push_back(c);
      if (quiet_cycles.size() > QUIET_KEPT) begin
        void'(quiet_cycles.pop_front());
        quiet_first++;
      end
    end
    if (accept_due >= 0) quiet_at_accept[accept_due] = quiet_total;
    if (first_due >= 0) begin
      quiet_at_first[first_due] = quiet_total;
      check_lead(first_due, c);
    end
  endfunction

  initial begin : core_ports
    @(posedge clk);
    forever begin
      @(negedge clk);
      core_step();
    end
  end

  // Core reset of the given length in clk cycles; a tile given here is presented as it ends
  task automatic core_reset(input int length, input int tile_width = 0, input int tile_height = 0);
    core_reset_request = length;
    wait (rst_n == 1'b0);
    if (tile_width > 0) add_tile(tile_width, tile_height);
    wait (rst_n == 1'b1);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Watchdog: a stalled port with work outstanding, or the run's cycle limit
  int cycle_limit = 1000000;

  initial begin : watchdog
    forever begin
      #(1000ns);
      if (next_out < rec.size() && rst_n && !core_hold && cycle - last_progress > 30000) begin
        fail($sformatf("no transfer for %0d cycles with block %0d outstanding (accepted %0d, written back up to %0d)",
                       cycle - last_progress, next_out, accepted, wb_next));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("run limit of %0d cycles reached", cycle_limit));
        finish_run();
      end
    end
  end

  // APB master: setup on a falling edge, access phase until pready, sampled just before the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    int waits;
    if (!now) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(pclk_pre);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to 0x%03h got no pready in 64 cycles", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, '0, rdata, error);
    if (error) fail($sformatf("read of 0x%03h ended with pslverr", address));
    if ($isunknown(rdata)) fail($sformatf("read of 0x%03h returned unknown bits %h", address, rdata));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, wdata, unused, error);
    if (error) fail($sformatf("write of 0x%03h ended with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads %h, expected %h under mask %h", what, address, rdata, value, mask));
    end
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_sens(input int count);
    repeat (count) @(negedge sens_clk);
  endtask

  // APB and sensor resets, asserted on a falling edge of their own clock
  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    sensor_epoch++;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    trim_set(0, 0);
    sensor_reset_scycle = scycle;
    ref_valid = 1'b0;
  endtask

  // Two synchronizer stages, then the reset reaches the sensor pins on the third sens_clk edge
  int sensor_pin_checks = 0;
  int sensor_pin_misses = 0;

  task automatic sensor_reset(input int length);
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(negedge sens_clk);
      if (edge_count >= 3) begin
        sensor_pin_checks++;
        if (sensor_env_pkg::enable_pin !== 1'b0 || sensor_env_pkg::trim_pin !== 8'd0) begin
          sensor_pin_misses++;
          fail($sformatf("sensor enable %b and trim %h after sens_clk edge %0d of the sensor reset",
                         sensor_env_pkg::enable_pin, sensor_env_pkg::trim_pin, edge_count));
        end
      end
    end
    sens_rst_n = 1'b1;
    sensor_epoch++;
    sensor_reset_scycle = scycle;
    ref_valid = 1'b0;
  endtask

  // Sensor model of the bench: trim and enable history, and the last checked report
  int trim_now = 0;
  bit enable_now = 1'b0;
  int trim_scycle = -1000;
  int sensor_epoch = 0;
  int sensor_reset_scycle = 0;
  bit ref_valid = 1'b0;
  int ref_epoch = 0;
  int ref_count = 0;
  int ref_code = 0;
  int ref_scycle = 0;
  int ref_trim = 0;
  int code_reads = 0;
  int code_checked = 0;
  int code_fresh = 0;
  int code_same = 0;

  function automatic void trim_set(input int trim, input bit enable);
    if (enable != enable_now) sensor_epoch++;
    trim_now = trim;
    enable_now = enable;
    trim_scycle = scycle;
  endfunction

  task automatic sensor_write(input int trim, input bit enable);
    apb_write(REG_SENSOR_CTRL, {16'd0, 8'(trim), 7'd0, enable});
    trim_set(trim, enable);
  endtask

  // A SENSOR_CODE read: VALID, COUNT and CODE of one report, and the code one that the sensor made
  bit ref_settled = 1'b0;

  task automatic sensor_read_check();
    logic [31:0] value;
    int code;
    int count;
    bit valid;
    int now;
    bit settled;
    int age;
    int delta;
    apb_read(REG_SENSOR_CODE, value);
    now = scycle;
    code = int'(value[9:0]);
    valid = value[16];
    count = int'(value[31:24]);
    code_reads++;
    if (!valid) begin
      if (count != 0) fail($sformatf("SENSOR_CODE %h: COUNT %0d without VALID", value, count));
      ref_valid = 1'b0;
      return;
    end
    settled = now - trim_scycle > 24 && now - sensor_reset_scycle > 24;
    if (ref_valid && ref_epoch == sensor_epoch) begin
      delta = (count - ref_count + 256) % 256;
      if (delta > (now - ref_scycle) / 8 + 2) begin
        fail($sformatf("SENSOR_CODE COUNT went from %0d to %0d in %0d sensor cycles", ref_count, count, now - ref_scycle));
      end
      if (delta == 0) begin
        code_same++;
        if (code != ref_code) fail($sformatf("SENSOR_CODE COUNT %0d came with CODE %0d and %0d", count, ref_code, code));
      end
      if (!enable_now && settled && ref_settled && delta != 0) begin
        fail($sformatf("SENSOR_CODE COUNT moved from %0d to %0d with the sensor disabled", ref_count, count));
      end
      if (sensor_ramp && settled && ref_settled && enable_now) begin
        if (((code - trim_now) - (ref_code - ref_trim) - 8 * delta) % 1024 != 0) begin
          fail($sformatf("SENSOR_CODE reports %0d (COUNT %0d) and %0d (COUNT %0d) are not reports of one sensor",
                         ref_code, ref_count, code, count));
        end
        code_checked++;
      end
    end
    if (sensor_ramp && settled && enable_now) begin
      age = ((now - (code - trim_now)) % 1024 + 1024) % 1024;
      if (age > 40 && age < 1020) begin
        fail($sformatf("SENSOR_CODE %0d is %0d sensor cycles old (trim %0d)", code, age, trim_now));
      end
      code_fresh++;
    end
    ref_valid = now - sensor_reset_scycle > 24;
    ref_epoch = sensor_epoch;
    ref_count = count;
    ref_code = code;
    ref_scycle = now;
    ref_trim = trim_now;
    ref_settled = settled;
  endtask

  // Traffic helpers
  task automatic add_tile(input int tile_width, input int tile_height);
    parser.start_tile(tile_width, tile_height, rec.size(), tile_count);
    tile_count++;
    parser.make_tile();
    foreach (parser.blocks[i]) rec.push_back(parser.blocks[i]);
  endtask

  task automatic wait_idle();
    while (!(next_out == rec.size() && beats.size() == 0 && !wb_valid && wb_next == rec.size())) begin
      @(negedge clk);
    end
  endtask

  task automatic run_tile(input int tile_width, input int tile_height);
    add_tile(tile_width, tile_height);
    wait_idle();
  endtask

  function automatic void traffic_quiet();
    pix_ready_pct = 100;
    pix_span_pct = 0;
    desc_gap_pct = 0;
    wb_gap_pct = 0;
    wb_latency_min = 0;
    wb_latency_max = 2;
  endfunction

  function automatic void traffic_busy();
    pix_ready_pct = 80;
    pix_span_pct = 2;
    pix_span_max = 40;
    desc_gap_pct = 30;
    desc_gap_max = 6;
    wb_gap_pct = 30;
    wb_gap_max = 6;
    wb_latency_min = 0;
    wb_latency_max = 40;
  endfunction

  // Start of every run: all three resets, then the lane count from STATUS
  task automatic start_run(input int length);
    logic [31:0] status;
    // The releases run in their own processes and are awaited by level, because a fork with a
    // join in this task breaks the C++ that the two-state simulator builds once the tests grow
    fork
      begin
        repeat (length) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (length) @(negedge sens_clk);
        sens_rst_n = 1'b1;
      end
    join_none
    wait (rst_n == 1'b1 && presetn == 1'b1 && sens_rst_n == 1'b1);
    wait_pclk(16);
    apb_read(REG_STATUS, status);
    lanes = int'(status[15:8]);
    if (lanes != 8 && lanes != 16) begin
      fail($sformatf("STATUS.LANES reads %0d", lanes));
      lanes = 16;
    end
    $display("LANES %0d", lanes);
  endtask

  // Registers: reset values, read and write, W1C, unmapped addresses
  task automatic check_reset_values(input string what, input bit idle = 1'b1);
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, what);
    expect_register(REG_CTRL, 32'h00000001, 32'h1, what);
    expect_register(REG_STATUS, idle ? 32'h00000003 : 32'h00000001, 32'h0, what);
    expect_register(REG_SENSOR_CTRL, 32'h0000FF01, 32'h0, what);
  endtask

  int writes_ctrl = 0;

  task automatic ctrl_write(input bit run);
    apb_write(REG_CTRL, {31'd0, run});
    writes_ctrl++;
  endtask

  // While RUN is 0 no descriptor is taken; with RUN 1 the waiting block is taken
  task automatic expect_run(input bit run, input string what);
    int prior;
    wait_core_cycles(20);
    wait_pclk(16);
    if (!run) begin
      add_tile(16, 16);
      prior = accepted;
      wait_core_cycles(300);
      if (accepted != prior) fail($sformatf("%s: a descriptor was accepted with CTRL.RUN 0", what));
      ctrl_write(1'b1);
      wait_idle();
    end else begin
      run_tile(16, 16);
    end
  endtask

  task automatic check_blocks_idle(input string what);
    logic [31:0] value;
    wait_pclk(20);
    apb_read(REG_BLOCKS, value);
    if (value != 32'(blocks_left)) fail($sformatf("%s: BLOCKS reads %0d, %0d blocks have left", what, value, blocks_left));
    apb_read(REG_STATUS, value);
    if (value[1]) fail($sformatf("%s: STATUS.BUSY is 1 with the core idle", what));
  endtask

  // Tests
  task automatic test_workload();
    traffic_quiet();
    measure_lane = 1'b1;
    measure_loop = 1'b1;
    wb_shuffle_pct = 30;
    parser.part_profile = PART_RANDOM;
    parser.mode_profile = MODES_RANDOM;
    run_tile(512, 256);
    parser.part_profile = PART_SMALL;
    run_tile(256, 128);
  endtask

  task automatic test_modes();
    traffic_quiet();
    wb_latency_max = 8;
    parser.part_profile = PART_TOUR;
    parser.mode_profile = MODES_COVER;
    parser.edge_filter = 1'b1;
    parser.push_shape_tour();
    run_tile(640, 256);
    run_tile(400, 256);
    parser.part_profile = PART_RANDOM;
    parser.edge_filter = 1'b0;
    run_tile(272, 128);
    parser.edge_filter = 1'b1;
    parser.part_profile = PART_SMALL;
    run_tile(128, 96);
    // Smooth, Paeth and DC blocks, each followed by an independent block taken behind it
    parser.part_profile = PART_TOUR;
    parser.mode_profile = MODES_FLAT;
    parser.after_deps_pct = 100;
    wb_latency_max = 0;
    parser.push_shape_tour();
    run_tile(640, 256);
    run_tile(256, 256);
    parser.after_deps_pct = 0;
  endtask

  task automatic test_stress();
    traffic_busy();
    measure_lane = 1'b1;
    wb_shuffle_pct = 100;
    wb_full_pct = 30;
    parser.part_profile = PART_RANDOM;
    parser.mode_profile = MODES_RANDOM;
    parser.after_all_pct = 5;
    parser.after_deps_pct = 10;
    run_tile(400, 240);
    pix_span_pct = 4;
    pix_span_max = 60;
    parser.part_profile = PART_LARGE;
    run_tile(256, 256);
  endtask

  task automatic test_partition();
    traffic_quiet();
    wb_latency_max = 6;
    parser.part_profile = PART_QUAD;
    parser.mode_profile = MODES_CORNER;
    parser.quad_hold_pct = 50;
    run_tile(384, 256);
    parser.part_profile = PART_NARROW;
    run_tile(384, 256);
  endtask

  task automatic test_filter();
    traffic_quiet();
    measure_fi32 = 1'b1;
    measure_loop = 1'b1;
    wb_latency_max = 0;
    parser.part_profile = PART_FILTER;
    parser.mode_profile = MODES_FILTER;
    parser.corner_hold_pct = 100;
    run_tile(512, 256);
    // Lane blocks of every width and plane behind a writeback
    parser.part_profile = PART_RANDOM;
    parser.mode_profile = MODES_RANDOM;
    parser.corner_hold_pct = 0;
    run_tile(512, 256);
    parser.part_profile = PART_LARGE;
    run_tile(256, 256);
  endtask

  // Directed scenes for the writeback loop. Each scene is a tile of its own, emitted block by
  // block, with the writeback order of the blocks that the target depends on chosen so that a
  // given segment is the last beat that lands on the target's edge.
  function automatic void scene_begin(input int tile_width, input int tile_height);
    parser.start_tile(tile_width, tile_height, rec.size(), tile_count);
    tile_count++;
  endfunction

  function automatic int scene_emit(input int plane, input int x, input int y, input int w, input int h,
                                    input int mode, input int delta = 0, input int filter_mode = 0);
    parser.emit(plane, x, y, w, h, mode, delta, filter_mode, 1'b0);
    return parser.blocks[parser.blocks.size() - 1].index;
  endfunction

  // Fewer available pixels than the stores hold, as at the right or bottom frame edge
  function automatic void scene_counts(input int index, input int above, input int left);
    int i;
    i = parser.position(index);
    parser.blocks[i].above = above;
    parser.blocks[i].left = left;
    parser.blocks[i].desc[48:41] = 8'(above);
    parser.blocks[i].desc[56:49] = 8'(left);
  endfunction

  // Writeback of a block: the right column, then the bottom row, then the given segments last.
  // Pixels outside the given segments go in whole 16-pixel groups where they can, else in 4s.
  function automatic void scene_writeback(input int index, input segment_t tail[$], input int latency = 0);
    block_rec_t b;
    bit taken [2][64];
    segment_t plan[$];
    b = parser.blocks[parser.position(index)];
    foreach (taken[side, p]) taken[side][p] = 1'b0;
    foreach (tail[i]) begin
      for (int p = 0; p < tail[i].count; p++) taken[tail[i].side][tail[i].start + p - (tail[i].side == 0 ? b.x : b.y)] = 1'b1;
    end
    for (int side = 1; side >= 0; side--) begin
      int length;
      int origin;
      length = side == 0 ? b.w : b.h;
      origin = side == 0 ? b.x : b.y;
      for (int group = 0; group < length; group += 16) begin
        int chunk;
        bit clear;
        chunk = length < 16 ? length : 16;
        clear = 1'b1;
        for (int p = group; p < group + chunk; p++) if (taken[side][p]) clear = 1'b0;
        if (clear) begin
          plan.push_back('{side: side, start: origin + group, count: chunk});
        end else begin
          for (int p = group; p < group + chunk; p += 4) begin
            if (!taken[side][p]) plan.push_back('{side: side, start: origin + p, count: 4});
          end
        end
      end
    end
    foreach (tail[i]) plan.push_back(tail[i]);
    wb_plan[index] = plan;
    wb_latency_of[index] = latency;
  endfunction

  task automatic scene_run(input bit to_idle = 1'b1);
    parser.blocks[0].tile_first = 1'b1;
    parser.blocks[parser.blocks.size() - 1].tile_last = 1'b1;
    foreach (parser.blocks[i]) rec.push_back(parser.blocks[i]);
    if (to_idle) wait_idle();
  endtask

  // Quad of size s: the origin block, W above-right and L below-left of the target at (s, s).
  // The later of W and L gives the last beat. Chroma scenes take plane coordinates.
  int quad_w;
  int quad_l;
  int quad_t;
  int quad_again;

  function automatic void quad(input int plane, input int s, input int w, input int h, input int mode,
                               input int delta, input bit left_last, input int filter_mode = 0,
                               input bit origin_again = 1'b0);
    int scale;
    scale = plane == 0 ? 1 : 2;
    scene_begin(2 * s * scale, 2 * s * scale);
    void'(scene_emit(plane, 0, 0, s, s, intra_model_pkg::DC_PRED));
    if (left_last) begin
      quad_w = scene_emit(plane, s, 0, s, s, intra_model_pkg::SMOOTH_PRED);
      quad_l = scene_emit(plane, 0, s, s, s, intra_model_pkg::PAETH_PRED);
    end else begin
      quad_l = scene_emit(plane, 0, s, s, s, intra_model_pkg::PAETH_PRED);
      quad_w = scene_emit(plane, s, 0, s, s, intra_model_pkg::SMOOTH_PRED);
    end
    if (origin_again) quad_again = scene_emit(plane, 0, 0, s, s, intra_model_pkg::DC_PRED);
    quad_t = scene_emit(plane, s, s, w, h, mode, delta, filter_mode);
  endfunction

  function automatic segment_t segment(input int side, input int start, input int count);
    segment_t value;
    value.side = side;
    value.start = start;
    value.count = count;
    return value;
  endfunction

  function automatic void sweep_record(input int kind, input int index);
    int offset;
    offset = rec[index - 1].wb_cycle - rec[index].accept_cycle;
    if (offset >= -4 && offset <= 4) sweep_seen[kind][offset + 4]++;
  endfunction

  task automatic test_wbloop_edges();
    segment_t tail[$];
    int loops [2];
    int redo [2];
    int index;
    traffic_quiet();
    measure_loop = 1'b1;
    print_loops = 1'b1;
    wb_full_pct = 100;

    // R3-1: 16x16 D203_PRED, both counts 32, AboveRow[16..31] and then LeftCol[16..31] land
    $display("CASE R3-1 16x16 D203_PRED counts 32/32, AboveRow[16..31] then LeftCol[16..31]");
    scene_begin(64, 64);
    void'(scene_emit(0, 0, 0, 32, 32, intra_model_pkg::DC_PRED));
    void'(scene_emit(0, 0, 32, 16, 32, intra_model_pkg::DC_PRED));
    void'(scene_emit(0, 16, 32, 16, 16, intra_model_pkg::DC_PRED));
    quad_w = scene_emit(0, 32, 0, 32, 32, intra_model_pkg::SMOOTH_PRED);
    quad_l = scene_emit(0, 16, 48, 16, 16, intra_model_pkg::PAETH_PRED);
    quad_t = scene_emit(0, 32, 32, 16, 16, intra_model_pkg::D203_PRED);
    scene_writeback(quad_w, '{segment(0, 48, 16)}, 200);
    scene_writeback(quad_l, '{segment(0, 16, 16), segment(1, 48, 16)}, 0);
    // L is presented after its own neighbors are written back, so that it does not wait for W
    parser.blocks[parser.position(quad_l)].policy = PRESENT_AFTER_DEPS;
    scene_run();
    $display("R3-1 landing beats in cycles %0d and %0d", rec[quad_w].wb_cycle, rec[quad_l].wb_cycle);

    // R3-2: 16x16 D45_PRED, above count 32, the two halves of the above row in both orders
    for (int order = 0; order < 2; order++) begin
      $display("CASE R3-2 16x16 D45_PRED above count 32, %s last", order == 0 ? "AboveRow[0..15]" : "AboveRow[16..31]");
      quad(0, 32, 16, 16, intra_model_pkg::D45_PRED, 0, 1'b0);
      if (order == 0) scene_writeback(quad_w, '{segment(0, 48, 16), segment(0, 32, 16)});
      else scene_writeback(quad_w, '{segment(0, 32, 16), segment(0, 48, 16)});
      scene_run();
    end

    // R3-10: 16x16 D135_PRED, last beat AboveRow[0..3], then LeftCol[0..3]
    for (int side = 0; side < 2; side++) begin
      $display("CASE R3-10 16x16 D135_PRED, last beat %s", side == 0 ? "AboveRow[0..3]" : "LeftCol[0..3]");
      quad(0, 32, 16, 16, intra_model_pkg::D135_PRED, 0, side == 1);
      scene_writeback(side == 0 ? quad_w : quad_l, '{segment(side, 32, 4)});
      scene_run();
    end

    // R3-6: DC_PRED (luma) and UV_CFL_PRED (Cb) with early, same-cycle and late last beats on
    // each side, with full and short counts
    for (int plane = 0; plane < 2; plane++) begin
      for (int side = 0; side < 2; side++) begin
        for (int shortened = 0; shortened < 2; shortened++) begin
          for (int timing = 0; timing < 3; timing++) begin
            $display("CASE R3-6 %s plane %0d, last beat on the %s, %s counts, %s beat", plane == 0 ? "DC_PRED" : "UV_CFL_PRED",
                     plane, side == 0 ? "above row" : "left column", shortened ? "short" : "full",
                     timing == 0 ? "early" : timing == 1 ? "same-cycle" : "late");
            quad(plane, 32, 16, 16, plane == 0 ? intra_model_pkg::DC_PRED : intra_model_pkg::UV_CFL_PRED, 0, side == 1);
            if (shortened) scene_counts(quad_t, 7, 5);
            scene_writeback(side == 0 ? quad_w : quad_l, '{segment(side, 32, shortened ? 4 : 16)}, 30);
            if (timing == 0) present_offset[quad_t] = -3;
            if (timing == 1) present_offset[quad_t] = 0;
            scene_run();
          end
        end
      end
    end

    // R3-9: the last beat from 4 cycles before to 4 after the target's acceptance, for a row, a
    // column and a corner-only beat. The corner-only beat comes from the origin block predicted
    // again without neighbors after W and L, which no AV1 stream does but the interface allows.
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = kind == 2 ? -6 : -7; offset <= (kind == 2 ? 9 : 5); offset++) begin
        quad(0, 32, 16, 16, intra_model_pkg::D135_PRED, 0, kind == 1, 0, kind == 2);
        if (kind == 2) begin
          scene_writeback(quad_again, '{segment(0, 28, 4)}, 60);
        end else begin
          scene_writeback(kind == 0 ? quad_w : quad_l, '{segment(kind, 32, 16)}, 30);
        end
        present_offset[quad_t] = offset;
        scene_run();
        sweep_record(kind, quad_t);
      end
    end
    begin
      int missing;
      string offsets_text;
      missing = 0;
      offsets_text = "";
      for (int kind = 0; kind < 3; kind++) begin
        offsets_text = {offsets_text, kind == 0 ? " | row" : kind == 1 ? " | column" : " | corner"};
        for (int i = 0; i < 9; i++) begin
          offsets_text = {offsets_text, $sformatf(" %0d", sweep_seen[kind][i])};
          if (sweep_seen[kind][i] == 0) missing++;
        end
      end
      $display("CHECK R3-9 %s: last beat from 4 cycles before to 4 after acceptance, cases at offsets -4..4%s; %0d offsets not reached",
               missing == 0 ? "PASS" : "FAIL", offsets_text, missing);
      if (missing != 0) fail("R3-9: offsets of the last beat not reached");
    end

    // R3-11: 64x64 SMOOTH_PRED and PAETH_PRED at the right and bottom frame edges, count 40,
    // last beat holding the last available sample
    for (int mode = 0; mode < 2; mode++) begin
      for (int side = 0; side < 2; side++) begin
        $display("CASE R3-11 64x64 %s at the %s frame edge, count 40", mode == 0 ? "SMOOTH_PRED" : "PAETH_PRED",
                 side == 0 ? "right" : "bottom");
        quad(0, 64, 64, 64, mode == 0 ? intra_model_pkg::SMOOTH_PRED : intra_model_pkg::PAETH_PRED, 0, side == 1);
        if (side == 0) scene_counts(quad_t, 40, 64);
        else scene_counts(quad_t, 64, 40);
        scene_writeback(side == 0 ? quad_w : quad_l, '{segment(side, 96, 16)});
        scene_run();
      end
    end

    // R3-12: upsampled 4x4 and 8x8 blocks, zones 1 (D67), 2 (D113 above, D157 left) and 3 (D203),
    // last beat on the upsampled side
    for (int size = 4; size <= 8; size += 4) begin
      for (int zone = 0; zone < 4; zone++) begin
        int mode;
        int side;
        mode = zone == 0 ? intra_model_pkg::D67_PRED : zone == 1 ? intra_model_pkg::D113_PRED :
               zone == 2 ? intra_model_pkg::D157_PRED : intra_model_pkg::D203_PRED;
        side = zone >= 2 ? 1 : 0;
        $display("CASE R3-12 %0dx%0d %s, last beat on the upsampled %s", size, size, intra_model_pkg::mode_name(mode),
                 side == 0 ? "above row" : "left column");
        quad(0, 32, size, size, mode, 0, side == 1);
        scene_writeback(side == 0 ? quad_w : quad_l, '{segment(side, 32, 16)});
        scene_run();
        if (model.upsample_above + model.upsample_left == 0) fail($sformatf("R3-12: block %0d was not upsampled", quad_t));
      end
    end

    // R3-14: 4x4 filter intra behind a last beat on its left column
    $display("CASE R3-14 4x4 filter intra, last beat LeftCol[0..3]");
    quad(0, 32, 4, 4, intra_model_pkg::FILTER_INTRA_PRED, 0, 1'b1, 2);
    scene_writeback(quad_l, '{segment(1, 32, 4)});
    scene_run();
    $display("R3-14 loop of the 4x4 filter-intra block: %0d cycles (the reviewed plan states 13)",
             loop_of.exists(quad_t) ? loop_of[quad_t] : -1);

    // R3-15: 4-pixel and 16-pixel last row segments at equal n
    for (int wide = 0; wide < 2; wide++) begin
      $display("CASE R3-15 16x16 V_PRED above count 32, last beat AboveRow[16..%0d]", wide ? 31 : 19);
      quad(0, 32, 16, 16, intra_model_pkg::V_PRED, 0, 1'b0);
      scene_writeback(quad_w, '{segment(0, 48, wide ? 16 : 4)});
      scene_run();
      loops[wide] = loop_of.exists(quad_t) ? loop_of[quad_t] : -1;
      redo[wide] = redo_of.exists(quad_t) ? redo_of[quad_t] : -1;
    end
    $display("CHECK R3-15 %s: 4-pixel last row segment %0d cycles at n %0d, 16-pixel %0d cycles at n %0d",
             loops[0] < 0 || redo[0] != redo[1] ? "FAIL" : loops[0] == loops[1] ? "PASS" : "MISS",
             loops[0], redo[0], loops[1], redo[1]);
    if (loops[0] < 0 || loops[1] < 0 || redo[0] != redo[1]) fail("R3-15: the two cases were not measured at equal n");
    else if (loops[0] != loops[1]) limit_miss("R3-15: the 4-pixel last row segment changes the loop");

    mark_after_redo_case();
    tile_edge_cases();
    edge_count_cases();
    corner_race_cases(1'b0);
    later_group_cases();
  endtask

  // Redone ranges that end below the steps already written
  // Four beats land one at a time on a 16x16 D67_PRED edge that is already prepared, each after the
  // redo of the one before has ended, and the lowest comes last but one (AboveRow[0..7]). The last
  // beat, AboveRow[28..31], lies past the three steps that the first group reads, so the loop
  // table of the specification gives 12 cycles. Right-column pixels of W and the row pixels past
  // the above count land nowhere and space the beats.
  task automatic mark_after_redo_case();
    segment_t tail[$];
    segment_t spacers[$];
    int gaps [4];
    int loop;
    int redo;
    $display("CASE 16x16 D67_PRED counts 32/32, beats AboveRow[24..27], [16..23], [8..15], [0..7] apart, AboveRow[28..31] last");
    quad(0, 64, 16, 16, intra_model_pkg::D67_PRED, 0, 1'b0);
    scene_counts(quad_t, 32, 32);
    spacers.push_back(segment(0, 96, 16));
    spacers.push_back(segment(0, 112, 16));
    for (int row = 0; row < 64; row += 4) spacers.push_back(segment(1, row, 4));
    gaps = '{4, 5, 5, 4};
    for (int beat = 0; beat < 4; beat++) begin
      case (beat)
        0: tail.push_back(segment(0, 88, 4));
        1: tail.push_back(segment(0, 80, 8));
        2: tail.push_back(segment(0, 72, 8));
        default: tail.push_back(segment(0, 64, 8));
      endcase
      repeat (gaps[beat]) tail.push_back(spacers.pop_front());
    end
    tail.push_back(segment(0, 92, 4));
    scene_writeback(quad_w, tail, 40);
    scene_run();
    loop = loop_of.exists(quad_t) ? loop_of[quad_t] : -1;
    redo = redo_of.exists(quad_t) ? redo_of[quad_t] : -1;
    $display("CHECK mark after redo %s: loop %0d cycles at n %0d, at most 12 expected at n 0",
             loop >= 0 && loop <= 12 && redo == 0 ? "PASS" : "FAIL", loop, redo);
    if (redo != 0) fail("mark after redo: the last beat was not measured at n 0");
    else if (loop < 0 || loop > 12) fail($sformatf("mark after redo: loop %0d cycles where the last beat lands on no step of the first group", loop));
  endtask

  // Later lane groups held on the written mark
  // The last beat of W, or of L for zone 3, lands on the edge of the timed block T long after its
  // first pass has ended, so the restart puts the mark below the steps that T's later lane groups
  // read. Every east group of T is timed from the beat: redone step s reaches the edge-store pins
  // in cycle 5 + s - start, a lane group leaves the tap register once the mark covers its steps and
  // not before cycle 3, one group a cycle, and an east group is on pix_* 8 cycles after its last
  // lane group left the tap register.
  int later_blocks = 0;
  int later_east = 0;
  int later_held = 0;
  int later_held_cycles = 0;
  int later_early = 0;
  int later_late = 0;
  int later_wrong = 0;

  // Cycle from the beat in which the mark covers the step
  function automatic int mark_cycle(input int step, input int start, input int stop);
    if (step < start) return 0;
    return 5 + (step < stop ? step : stop) - start;
  endfunction

  // Above and left read steps of lane group g of the block last predicted, -1 for a side not read
  function automatic void group_read_steps(input block_rec_t b, input int g, output int above, output int left);
    int above_last;
    int left_last;
    above = -1;
    left = -1;
    for (int lane = 0; lane < lanes; lane++) begin
      int n;
      intra_model_pkg::tap_t tap;
      n = lanes * g + lane;
      if (is_directional(b.mode)) begin
        tap = intra_model_pkg::directional_tap(model.angle, b.w, b.h, 0, 0, n / b.w, n % b.w);
      end else begin
        tap.first_index = intra_model_pkg::above_store_index(n % b.w, 0);
        tap.weight = 0;
        tap.single = 1'b1;
      end
      if (tap.first_index > intra_model_pkg::STORE_CORNER) begin
        above = max2(above, intra_model_pkg::above_step(tap.first_index + (tap.single || tap.weight == 0 ? 0 : 1)));
      end else begin
        left = max2(left, intra_model_pkg::left_step(tap.first_index + (tap.weight == 32 ? 1 : 0)));
      end
    end
    above_last = intra_model_pkg::above_step(intra_model_pkg::above_store_index(b.w + b.h - 1, 0));
    left_last = intra_model_pkg::left_step(intra_model_pkg::left_store_index(b.w + b.h - 1, 0));
    if (above > above_last) above = above_last;
    if (left > left_last) left = left_last;
  endfunction

  // First and last step redone for a beat on AboveRow (side 0) or LeftCol (side 1), first to last
  function automatic void redone_steps(input block_rec_t b, input int side, input int first, input int last,
                                       output int start, output int stop);
    int edge_end;
    int low;
    int high;
    int last_step;
    bit tail;
    edge_end = b.w + b.h - 1;
    tail = last == (side == 0 ? b.above : b.left) - 1;
    if (side == 0) begin
      low = intra_model_pkg::above_store_index(first, 0);
      high = intra_model_pkg::above_store_index(tail ? edge_end : last, 0);
      last_step = intra_model_pkg::above_step(intra_model_pkg::above_store_index(edge_end, 0));
    end else begin
      low = intra_model_pkg::left_store_index(tail ? edge_end : last, 0);
      high = intra_model_pkg::left_store_index(first, 0);
      last_step = intra_model_pkg::left_step(intra_model_pkg::left_store_index(edge_end, 0));
    end
    start = -1;
    for (int step = 0; step <= last_step && start < 0; step++) begin
      if (intra_model_pkg::window_reaches(side, step, low, high)) start = step;
    end
    stop = tail ? last_step : 1 + (side == 0 ? intra_model_pkg::above_step(high) : intra_model_pkg::left_step(low));
    if (stop > last_step) stop = last_step;
  endfunction

  // A (w x 32) at the origin, W (at least 32 wide) right of it, L (w x 16) below A and T below W
  function automatic int later_scene(input int w, input int mode, input int delta, input bit left_last,
                                     output int last_block);
    int wide;
    int above_block;
    int left_block;
    int target;
    wide = w < 32 ? 32 : w;
    scene_begin(w + wide, 48);
    void'(scene_emit(0, 0, 0, w, 32, intra_model_pkg::DC_PRED));
    if (left_last) begin
      above_block = scene_emit(0, w, 0, wide, 32, intra_model_pkg::SMOOTH_PRED);
      left_block = scene_emit(0, 0, 32, w, 16, intra_model_pkg::PAETH_PRED);
    end else begin
      left_block = scene_emit(0, 0, 32, w, 16, intra_model_pkg::PAETH_PRED);
      above_block = scene_emit(0, w, 0, wide, 32, intra_model_pkg::SMOOTH_PRED);
    end
    target = scene_emit(0, w, 32, w, 16, mode, delta);
    parser.blocks[parser.position(target)].policy = PRESENT_FREE;
    last_block = left_last ? left_block : above_block;
    return target;
  endfunction

  // The landing side in 16-pixel beats, split into 4s around the last beat, then the other side
  // in 4s. These land nowhere and give the redo of the earlier beats time to end.
  function automatic void later_writeback(input int index, input int side, input int start, input int count);
    block_rec_t b;
    segment_t tail[$];
    int origin;
    int length;
    int split;
    b = parser.blocks[parser.position(index)];
    origin = side == 0 ? b.x : b.y;
    length = side == 0 ? b.w : b.h;
    split = origin + (start - origin) / 16 * 16;
    for (int group = origin; group < origin + length; group += 16) begin
      if (group != split) tail.push_back(segment(side, group, 16));
    end
    for (int p = split; p < split + 16; p += 4) begin
      if (p < start || p >= start + count) tail.push_back(segment(side, p, 4));
    end
    origin = side == 0 ? b.y : b.x;
    length = side == 0 ? b.h : b.w;
    for (int p = origin; p < origin + length; p += 4) tail.push_back(segment(1 - side, p, 4));
    tail.push_back(segment(side, start, count));
    scene_writeback(index, tail, 40);
  endfunction

  task automatic later_case(input int w, input int mode, input int delta, input int side, input int first,
                            input int count);
    block_rec_t b;
    int target;
    int last_block;
    int beat;
    int start;
    int stop;
    int per_east;
    int east_count;
    int previous;
    int held;
    int ready [$];
    int leaves [$];
    string cycles_text;
    string side_name;
    target = later_scene(w, mode, delta, side == 1, last_block);
    later_writeback(last_block, side, side == 0 ? w + first : 32 + first, count);
    timed_block[target] = 1'b1;
    scene_run();

    b = rec[target];
    beat = rec[last_block].wb_cycle;
    redone_steps(b, side, first, first + count - 1, start, stop);
    per_east = 16 / lanes;
    east_count = b.w * b.h / 16;
    later_blocks++;
    if (!b.done || b.failed) later_wrong++;
    if (group_exits[target].size() != east_count || start < 0 || model.upsample_above + model.upsample_left != 0 ||
        b.accept_cycle >= rec[last_block].first_cycle) begin
      fail($sformatf("later groups: block %0d was not timed (%0d east groups seen, first redone step %0d, upsampling %0d/%0d, accepted in cycle %0d, after the first group of block %0d)",
                     target, group_exits[target].size(), start, model.upsample_above, model.upsample_left,
                     b.accept_cycle, last_block));
      return;
    end

    previous = -1000;
    for (int g = 0; g < b.w * b.h / lanes; g++) begin
      int above;
      int left;
      int need;
      group_read_steps(b, g, above, left);
      need = 3;
      if (above >= 0) need = max2(need, mark_cycle(above, start, stop));
      if (left >= 0) need = max2(need, mark_cycle(left, start, stop));
      previous = max2(previous + 1, need);
      ready.push_back(need);
      leaves.push_back(previous);
    end

    held = 0;
    cycles_text = "";
    for (int e = 0; e < east_count; e++) begin
      int got;
      int last_lane;
      int latest;
      int earliest;
      int free;
      got = group_exits[target][e];
      last_lane = per_east * (e + 1) - 1;
      latest = beat + 8 + leaves[last_lane];
      earliest = -1000;
      for (int g = per_east * e; g <= last_lane; g++) earliest = max2(earliest, beat + 8 + ready[g] + last_lane - g);
      if (e < 4) cycles_text = {cycles_text, $sformatf(" %0d", got - beat)};
      later_east++;
      if (got > latest) begin
        later_late++;
        fail($sformatf("later groups: block %0d east group %0d left %0d cycles after the last beat, at most %0d allowed by the mark",
                       target, e, got - beat, latest - beat));
      end
      if (got < earliest) begin
        later_early++;
        fail($sformatf("later groups: block %0d east group %0d left %0d cycles after the last beat, before the mark allowed it (%0d)",
                       target, e, got - beat, earliest - beat));
      end
      // Later than the pipeline would send it, so one of its later lane groups waited on the mark
      free = e == 0 ? beat + 8 + leaves[0] + per_east - 1 : group_exits[target][e - 1] + per_east;
      if (per_east * e + per_east - 1 > 0 && got > free) begin
        held++;
        later_held_cycles += got - free;
      end
    end
    later_held += held;
    side_name = side == 0 ? "AboveRow" : "LeftCol";
    $display("CASE later groups %0dx%0d %s delta %0d, last beat %s[%0d..%0d]: steps %0d to %0d redone, first east groups%s cycles after the beat, %0d held",
             b.w, b.h, intra_model_pkg::mode_name(mode), delta, side_name, first,
             first + count - 1, start, stop, cycles_text, held);
  endtask

  task automatic later_group_cases();
    int modes [5];
    int starts [4];
    int counts [4];
    modes = '{intra_model_pkg::D45_PRED, intra_model_pkg::SMOOTH_PRED, intra_model_pkg::D67_PRED,
              intra_model_pkg::V_PRED, intra_model_pkg::PAETH_PRED};
    starts = '{20, 28, 24, 16};
    counts = '{4, 4, 8, 4};
    residual_amplitude = 1023;
    for (int w = 16; w <= 64; w *= 2) begin
      foreach (modes[m]) begin
        foreach (starts[p]) begin
          // 64-wide blocks cost three times as much as the rest, so they take only the first two modes
          // and positions, and AboveRow[16..19] redoes the first group's own step, so two modes do
          if (w == 64 && (m > 1 || p > 1)) continue;
          if (p == 3 && m > 1) continue;
          later_case(w, modes[m], 0, 0, starts[p], counts[p]);
        end
      end
      later_case(w, intra_model_pkg::D203_PRED, 3, 1, 12, 4);
      if (w < 64) begin
        later_case(w, intra_model_pkg::D203_PRED, 3, 1, 8, 4);
        later_case(w, intra_model_pkg::D203_PRED, 0, 1, 12, 4);
      end
    end
    residual_amplitude = -1;
    $display("CHECK later groups %s: %0d blocks, %0d east groups timed from the last beat, %0d left before the mark allowed, %0d after the bound, %0d delayed by a later lane group held on the mark (%0d cycles), %0d blocks wrong",
             later_early == 0 && later_late == 0 && later_held > 0 && later_wrong == 0 ? "PASS" : "FAIL",
             later_blocks, later_east, later_early, later_late, later_held, later_held_cycles, later_wrong);
    if (later_held == 0) fail("later groups: no later lane group was held on the mark");
    if (later_wrong != 0) fail($sformatf("later groups: %0d blocks failed their pixel check", later_wrong));
  endtask

  // Above counts that end on a 4-pixel boundary inside the block, as at a right frame edge,
  // and 64x64 blocks whose angle reads far into the above-right pixels (only 64x64 blocks read
  // AboveRow[100]). Each far read is a tile of its own with full-range residuals, so
  // AboveRow[100] takes fresh values, and the cases only count when bit 1 of that pixel was
  // set at least once.
  task automatic edge_count_cases();
    int far_modes [4];
    int far_deltas [4];
    int far_set;

    // short above counts for DC
    for (int count = 4; count < 16; count += 4) begin
      $display("CASE 16x16 DC_PRED at the right frame edge, above count %0d", count);
      quad(0, 32, 16, 16, intra_model_pkg::DC_PRED, 0, 1'b0);
      scene_counts(quad_t, count, 16);
      scene_writeback(quad_w, '{segment(0, 32, 16)});
      scene_run();
    end
    $display("CASE 16x16 UV_CFL_PRED plane 1 at the right frame edge, above count 8");
    quad(1, 32, 16, 16, intra_model_pkg::UV_CFL_PRED, 0, 1'b0);
    scene_counts(quad_t, 8, 16);
    scene_writeback(quad_w, '{segment(0, 32, 16)});
    scene_run();

    // far above-right reads of 64x64 blocks
    far_modes = '{intra_model_pkg::D45_PRED, intra_model_pkg::D45_PRED, intra_model_pkg::D45_PRED,
                  intra_model_pkg::D67_PRED};
    far_deltas = '{-3, 0, 3, -3};
    far_set = 0;
    residual_amplitude = 1023;
    foreach (far_modes[m]) begin
      int target;
      $display("CASE 64x64 %s delta %0d, above count 128", intra_model_pkg::mode_name(far_modes[m]), far_deltas[m]);
      scene_begin(128, 128);
      void'(scene_emit(0, 0, 0, 64, 64, intra_model_pkg::DC_PRED));
      void'(scene_emit(0, 64, 0, 64, 64, intra_model_pkg::SMOOTH_PRED));
      target = scene_emit(0, 0, 64, 64, 64, far_modes[m], far_deltas[m]);
      scene_run();
      if (rec[target].above != 128) fail($sformatf("far above read: block %0d has above count %0d", target, rec[target].above));
      $display("far above read: AboveRow[100] of block %0d is %0d", target, model.frame[0][63][100]);
      if (model.frame[0][63][100][1]) far_set++;
    end
    residual_amplitude = -1;
    $display("CHECK far above reads %s: bit 1 of AboveRow[100] set in %0d of %0d blocks",
             far_set != 0 ? "PASS" : "FAIL", far_set, $size(far_modes));
    if (far_set == 0) fail("far above reads: AboveRow[100] never had bit 1 set");
  endtask

  localparam int STALE_READ = 3;
  localparam int STALE_LAGS = 5;
  localparam int TILE_EDGE_SETTLED = 40;

  int stale_seen [2][2][STALE_LAGS];

  task automatic stale_sweep();
    foreach (stale_seen[side, wide, lag]) stale_seen[side][wide][lag] = 0;

    // R4-1: the read of the landed group is accepted 0 to 4 cycles before the last beat's take.
    // At 0 the read's response comes in the cycle after the snoop register, so only the quarter
    // bits keep the beat's pixels. The target's first read is its landed group, taken
    // STALE_READ cycles after acceptance in these quiet scenes, so the sweep counts the take from
    // acceptance. Eight 4-pixel beats on the other side go just before the last one, because a
    // beat on the landed side keeps its store busy and would move the read.
    for (int side = 0; side < 2; side++) begin
      for (int wide = 0; wide < 2; wide++) begin
        for (int offset = -8; offset <= 6; offset++) begin
          int count;
          int lag;
          string mode_text;
          string side_text;
          segment_t tail[$];
          count = wide ? 16 : 4;
          mode_text = side == 0 ? "D67_PRED" : "D203_PRED";
          side_text = side == 0 ? "AboveRow" : "LeftCol";
          quad(0, 32, 16, 16, side == 0 ? intra_model_pkg::D67_PRED : intra_model_pkg::D203_PRED, 0, side == 1);
          tail.delete();
          for (int p = 0; p < 32; p += 4) tail.push_back(segment(1 - side, p, 4));
          tail.push_back(segment(side, 32, count));
          scene_writeback(side == 0 ? quad_w : quad_l, tail, 30);
          present_offset[quad_t] = offset;
          scene_run();
          lag = rec[quad_t - 1].wb_cycle - rec[quad_t].accept_cycle - STALE_READ;
          $display("CASE R4-1 16x16 %s, last beat %s[0..%0d], offset %0d: taken %0d cycles after the read of its group",
                   mode_text, side_text, count - 1, offset, lag);
          if (lag >= 0 && lag < STALE_LAGS) stale_seen[side][wide][lag]++;
        end
      end
    end
    begin
      int missing;
      string text;
      missing = 0;
      text = "";
      for (int side = 0; side < 2; side++) begin
        for (int wide = 0; wide < 2; wide++) begin
          text = {text, $sformatf(" | %s %0d-pixel", side == 0 ? "row" : "column", wide ? 16 : 4)};
          for (int lag = 0; lag < STALE_LAGS; lag++) begin
            text = {text, $sformatf(" %0d", stale_seen[side][wide][lag])};
            if (stale_seen[side][wide][lag] == 0) missing++;
          end
        end
      end
      $display("CHECK R4-1 %s: read of the landed group 0 to 4 cycles before the last beat, cases at lags 0..4%s; %0d lags not reached",
               missing == 0 ? "PASS" : "FAIL", text, missing);
      if (missing != 0) fail("R4-1: lags of the last beat behind the read not reached");
    end
  endtask

  // The read of the second left group, LeftCol[16..31] of a 32x32 block, is accepted in the
  // cycle of the last beat's take, so its response comes after the beat has reached the copy and
  // carries the store's older pixels of LeftCol[24..27]. The DC sum and the smooth block's
  // LeftCol must keep the beat's pixels. Group 1 is read a cycle after group 0, STALE_READ + 1
  // cycles after acceptance in these quiet scenes. The residuals span 511 values without clipping,
  // so that the beat changes the store's pixels.
  int second_seen [2][2];

  task automatic stale_second_group();
    int modes [2];
    modes = '{intra_model_pkg::DC_PRED, intra_model_pkg::SMOOTH_PRED};
    foreach (second_seen[m, wide]) second_seen[m][wide] = 0;
    residual_amplitude = 255;
    foreach (modes[m]) begin
      for (int wide = 0; wide < 2; wide++) begin
        for (int offset = 2; offset <= 6; offset++) begin
          int lag;
          int changed;
          segment_t tail[$];
          quad(0, 32, 32, 32, modes[m], 0, 1'b1);
          tail.delete();
          for (int p = 0; p < 32; p += 4) tail.push_back(segment(0, p, 4));
          tail.push_back(wide ? segment(1, 48, 16) : segment(1, 56, 4));
          scene_writeback(quad_l, tail, 30);
          present_offset[quad_t] = offset;
          scene_run();
          lag = rec[quad_l].wb_cycle - rec[quad_t].accept_cycle - STALE_READ - 1;
          changed = column_changed.exists(quad_l) ? column_changed[quad_l] : 0;
          $display("CASE 32x32 %s, last beat LeftCol[%s], offset %0d: taken %0d cycles after the read of the second left group, %0d pixels new to the left store",
                   intra_model_pkg::mode_name(modes[m]), wide ? "16..31" : "24..27", offset, lag, changed);
          if (lag == 0 && changed != 0) second_seen[m][wide]++;
        end
      end
    end
    residual_amplitude = -1;
    begin
      int missing;
      string text;
      missing = 0;
      text = "";
      foreach (modes[m]) begin
        text = {text, $sformatf(" | %s %0d %0d", intra_model_pkg::mode_name(modes[m]), second_seen[m][0], second_seen[m][1])};
        if (second_seen[m][0] == 0) missing++;
        if (second_seen[m][1] == 0) missing++;
      end
      $display("CHECK second left group %s: last beat taken with the read of its group, new pixels, cases by 4- and 16-pixel beat%s; %0d not reached",
               missing == 0 ? "PASS" : "FAIL", text, missing);
      if (missing != 0) fail("second left group: the last beat was not taken with the read of its group");
    end
  endtask

  // R4-4: the only present side's first pixel lands after the block has settled, so the
  // substituted side changes along its whole length
  task automatic tile_edge_cases();
    int modes [9];
    modes = '{intra_model_pkg::V_PRED, intra_model_pkg::H_PRED, intra_model_pkg::D45_PRED,
              intra_model_pkg::D67_PRED, intra_model_pkg::D113_PRED, intra_model_pkg::D135_PRED,
              intra_model_pkg::D157_PRED, intra_model_pkg::D203_PRED, intra_model_pkg::SMOOTH_PRED};
    for (int tile_side = 0; tile_side < 2; tile_side++) begin
      for (int wide = 0; wide < 2; wide++) begin
        foreach (modes[m]) begin
          int first;
          int target;
          int count;
          string edge_text;
          string side_text;
          count = wide ? 16 : 4;
          edge_text = tile_side == 0 ? "top" : "left";
          side_text = tile_side == 0 ? "LeftCol" : "AboveRow";
          $display("CASE R4-4 16x16 %s at the tile's %s edge, last beat %s[0..%0d] after settling",
                   intra_model_pkg::mode_name(modes[m]), edge_text, side_text, count - 1);
          scene_begin(64, 64);
          first = scene_emit(0, 0, 0, 16, 16, intra_model_pkg::DC_PRED);
          if (tile_side == 0) target = scene_emit(0, 16, 0, 16, 16, modes[m]);
          else target = scene_emit(0, 0, 16, 16, 16, modes[m]);
          scene_writeback(first, '{segment(tile_side == 0 ? 1 : 0, 0, count)}, 40);
          scene_run();
          if ((tile_side == 0 && rec[target].above != 0) || (tile_side == 1 && rec[target].left != 0)) begin
            fail($sformatf("R4-4: block %0d has counts %0d/%0d", target, rec[target].above, rec[target].left));
          end
          if (rec[first].wb_cycle - rec[target].accept_cycle < TILE_EDGE_SETTLED) begin
            fail($sformatf("R4-4: block %0d accepted in cycle %0d, only %0d cycles before the last beat",
                           target, rec[target].accept_cycle, rec[first].wb_cycle - rec[target].accept_cycle));
          end
        end
      end
    end
  endtask

  // Alarm of the given width placed in a held block's loop; no group may leave from 13 cycles
  // after the first edge that sees it until 9 cycles after the alarm falls
  task automatic hold_alarm(input int width_cycles);
    @(negedge clk);
    #(100ps);
    sensor_env_pkg::alarm = 1'b1;
    alarm_high = 1'b1;
    alarm_active_cycle = cycle + 1;
    alarm_count++;
    hold_alarm_first = cycle + 1;
    hold_alarm_last = 1 << 30;
    #(width_cycles * clk_period_ps * 1ps);
    sensor_env_pkg::alarm = 1'b0;
    hold_alarm_last = cycle + 9;
    wait_core_cycles(4);
    alarm_high = 1'b0;
    alarm_active_cycle = cycle + 1;
  endtask

  task automatic test_wbloop_hold();
    traffic_quiet();
    measure_loop = 1'b1;
    print_loops = 1'b1;
    wb_full_pct = 100;

    // R3-4 and R3-5: a 4x4 Paeth block at the origin (128, 128) of a superblock, written back
    // the cycle after its group, then Paeth blocks at (X+4, Y) and (X, Y+4), in each plane
    $display("CASE R3-4 and R3-5 4x4 PAETH_PRED at a superblock origin, in all three planes");
    scene_begin(256, 256);
    for (int sby = 0; sby < 256; sby += 128) begin
      for (int sbx = 0; sbx < 256; sbx += 128) begin
        if (sbx == 128 && sby == 128) continue;
        for (int y = sby; y < sby + 128; y += 64) begin
          for (int x = sbx; x < sbx + 128; x += 64) begin
            void'(scene_emit(0, x, y, 64, 64, intra_model_pkg::SMOOTH_PRED));
          end
        end
        for (int plane = 1; plane < 3; plane++) begin
          for (int y = sby / 2; y < sby / 2 + 64; y += 32) begin
            for (int x = sbx / 2; x < sbx / 2 + 64; x += 32) begin
              void'(scene_emit(plane, x, y, 32, 32, intra_model_pkg::SMOOTH_PRED));
            end
          end
        end
      end
    end
    for (int plane = 0; plane < 3; plane++) begin
      int origin;
      int first;
      origin = plane == 0 ? 128 : 64;
      first = scene_emit(plane, origin, origin, 4, 4, intra_model_pkg::PAETH_PRED);
      void'(scene_emit(plane, origin + 4, origin, 4, 4, intra_model_pkg::PAETH_PRED));
      void'(scene_emit(plane, origin, origin + 4, 4, 4, intra_model_pkg::PAETH_PRED));
      for (int i = first; i < first + 3; i++) scene_writeback(i, '{}, 0);
    end
    scene_run();

    // R3-7: alarms while the first group is held and while the redo runs
    for (int delay = 0; delay < 12; delay += 2) begin
      $display("CASE R3-7 16x16 D135_PRED, alarm %0d cycles after the last beat", delay);
      quad(0, 32, 16, 16, intra_model_pkg::D135_PRED, 0, 1'b0);
      scene_writeback(quad_w, '{segment(0, 32, 16)}, 20);
      scene_run(1'b0);
      wait (rec[quad_w].wb_cycle >= 0);
      wait_core_cycles(delay);
      hold_alarm(2 + delay / 2);
      wait_idle();
    end
    $display("CHECK R3-7 %s: 6 alarms placed in held loops, %0d groups left while the alarm held issue",
             hold_alarm_bad == 0 ? "PASS" : "FAIL", hold_alarm_bad);

    // R3-8: a 300-cycle wait, then a core reset while a group is held
    $display("CASE R3-8 16x16 D135_PRED held for 300 cycles");
    quad(0, 32, 16, 16, intra_model_pkg::D135_PRED, 0, 1'b0);
    scene_writeback(quad_w, '{segment(0, 32, 16)}, 300);
    scene_run();
    $display("CASE R3-8 core reset while a group is held");
    quad(0, 32, 16, 16, intra_model_pkg::D135_PRED, 0, 1'b0);
    scene_writeback(quad_w, '{segment(0, 32, 16)}, 300);
    scene_run(1'b0);
    wait (rec[quad_w].done);
    wait_core_cycles(100);
    core_reset(4);
    begin
      int first;
      first = rec.size();
      quad(0, 32, 16, 16, intra_model_pkg::PAETH_PRED, 0, 1'b0);
      scene_run();
      $display("CHECK R3-8 %s: after the reset the first group carried tag %0d of block %0d",
               rec[first].done && !rec[first].failed ? "PASS" : "FAIL", reset_first_tag, first);
      if (!rec[first].done || rec[first].failed || reset_first_tag != first % 64) fail("R3-8: the first group after the reset");
    end

    stale_sweep();
    stale_second_group();
    lead_sweep();
  endtask

  // R4-2: the target's descriptor is accepted from 1 cycle after to 10 cycles before the last
  // beat, AboveRow[0..15], with every loop judged by the descriptor lead. The wait bit is set
  // on every target, so that a descriptor taken after the beat is judged as well.
  localparam int LEAD_OFFSETS = 12;

  int lead_seen [4][LEAD_OFFSETS];

  task automatic lead_sweep();
    int modes [4];
    modes = '{intra_model_pkg::V_PRED, intra_model_pkg::D67_PRED, intra_model_pkg::DC_PRED,
              intra_model_pkg::FILTER_INTRA_PRED};
    foreach (lead_seen[m, i]) lead_seen[m][i] = 0;
    foreach (modes[m]) begin
      for (int offset = 1; offset >= 2 - LEAD_OFFSETS; offset--) begin
        int accepted_at;
        quad(0, 32, 16, 16, modes[m], 0, 1'b0);
        scene_writeback(quad_w, '{segment(0, 32, 16)}, 30);
        present_offset[quad_t] = offset;
        wait_forced[quad_t] = 1'b1;
        scene_run();
        accepted_at = rec[quad_t].accept_cycle - rec[quad_w].wb_cycle;
        $display("CASE R4-2 16x16 %s, accepted %0d cycles from the last beat: first group %0d cycles after the beat, %0d after the later of the beat and T",
                 intra_model_pkg::mode_name(modes[m]), accepted_at, rec[quad_t].first_cycle - rec[quad_w].wb_cycle,
                 lead_of.exists(quad_t) ? lead_of[quad_t] : -1);
        if (accepted_at <= 1 && accepted_at > 1 - LEAD_OFFSETS && lead_of.exists(quad_t)) lead_seen[m][1 - accepted_at]++;
      end
    end
    begin
      int missing;
      string text;
      missing = 0;
      text = "";
      foreach (modes[m]) begin
        text = {text, " | ", intra_model_pkg::mode_name(modes[m])};
        for (int i = 0; i < LEAD_OFFSETS; i++) begin
          text = {text, $sformatf(" %0d", lead_seen[m][i])};
          if (lead_seen[m][i] == 0) missing++;
        end
      end
      $display("CHECK R4-2 %s: acceptance from 1 cycle after to 10 before the last beat, judged cases at offsets 1..-10%s; %0d offsets not reached",
               missing == 0 ? "PASS" : "FAIL", text, missing);
      if (missing != 0) fail("R4-2: offsets of the acceptance not reached");
    end
  endtask

  // Descriptor lead sweep of larger blocks, which the sign-off runs do not hold. The target's
  // descriptor is presented 10 to 24 cycles before the last beat, which lands on the first or
  // the second group of up to 16 pixels of the above row or the left column, and every loop is
  // judged by the descriptor lead as in every run. It is not one of sign-off's runs: 32 x 32
  // filter-intra and 64 x 64 smooth and Paeth blocks fail it (runs record lead-sweep-1), and
  // sign-off's gate-level runs and mutants need every run to pass.
  localparam int SWEEP_KINDS = 8;

  task automatic test_lead_large();
    int modes [SWEEP_KINDS];
    int sizes [SWEEP_KINDS];
    int slowest [SWEEP_KINDS];
    int judged [SWEEP_KINDS];
    string text;
    int over;
    traffic_quiet();
    measure_loop = 1'b1;
    print_loops = 1'b1;
    wb_full_pct = 100;
    modes = '{intra_model_pkg::FILTER_INTRA_PRED, intra_model_pkg::FILTER_INTRA_PRED, intra_model_pkg::FILTER_INTRA_PRED,
              intra_model_pkg::DC_PRED, intra_model_pkg::V_PRED, intra_model_pkg::D67_PRED, intra_model_pkg::SMOOTH_PRED,
              intra_model_pkg::PAETH_PRED};
    sizes = '{32, 16, 8, 64, 32, 32, 64, 64};
    foreach (modes[m]) begin
      slowest[m] = -1;
      judged[m] = 0;
      for (int side = 0; side < 2; side++) begin
        for (int group = 0; group < (sizes[m] + 15) / 16 && group < 2; group++) begin
          for (int offset = -10; offset >= -24; offset -= 2) begin
            int beat;
            int count;
            string side_name;
            count = sizes[m] < 16 ? sizes[m] : 16;
            side_name = side == 0 ? "AboveRow" : "LeftCol";
            quad(0, sizes[m], sizes[m], sizes[m], modes[m], 0, side == 1);
            scene_writeback(side == 0 ? quad_w : quad_l, '{segment(side, sizes[m] + 16 * group, count)}, 30);
            present_offset[quad_t] = offset;
            wait_forced[quad_t] = 1'b1;
            scene_run();
            beat = rec[side == 0 ? quad_w : quad_l].wb_cycle;
            $display("CASE lead %0dx%0d %s, last beat %s[%0d..%0d], accepted %0d cycles before it: first group %0d cycles after the beat, %0d after the later of the beat and T",
                     sizes[m], sizes[m], intra_model_pkg::mode_name(modes[m]), side_name,
                     16 * group, 16 * group + count - 1, beat - rec[quad_t].accept_cycle, rec[quad_t].first_cycle - beat,
                     lead_of.exists(quad_t) ? lead_of[quad_t] : -1);
            if (lead_of.exists(quad_t)) begin
              judged[m]++;
              if (lead_of[quad_t] > slowest[m]) slowest[m] = lead_of[quad_t];
            end
          end
        end
      end
    end
    text = "";
    over = 0;
    foreach (modes[m]) begin
      text = {text, $sformatf("; %0dx%0d %s %0d (%0d loops judged)", sizes[m], sizes[m],
                              intra_model_pkg::mode_name(modes[m]), slowest[m], judged[m])};
      if (judged[m] == 0 || slowest[m] > 16) over++;
    end
    $display("CHECK lead_large %s: slowest loop under the descriptor lead%s", over == 0 ? "PASS" : "FAIL", text);
    if (over != 0) fail($sformatf("lead_large: %0d kinds of block with a loop above 16 cycles or none judged", over));
  endtask

  // Corner race: block C takes its corner from the last beat of block A, a neighbor that is longer
  // than C and so also holds the corner. B and C are the two s x s transform blocks of one coding
  // block. Down the column, A is s x 2s at (x, y), B at (x + s, y) has left count 0 and C is at
  // (x + s, y + s). Across the row, A is 2s x s at (x, y), B at (x, y + s) has above count 0 and C
  // is at (x + s, y + s). B needs no writeback, so its groups leave while A's last beat is held
  // back. That beat is the segment of A's right column or bottom row that holds C's corner, and it
  // is sent 0 to 15 cycles after the cycle in which B's last group left, with B's row or column
  // first right behind it. Triples fill a band of each superblock in turn, and every pixel of C is
  // checked.
  localparam int RACE_OFFSETS = 16;

  int race_seen [2][2][2][RACE_OFFSETS];
  int race_blocks = 0;
  int race_wrong = 0;

  // Blocks of the largest transform sizes over rows y0 to y1 - 1 and columns x0 to x1 - 1
  function automatic void race_fill(input int x0, input int x1, input int y0, input int y1);
    int y;
    y = y0;
    while (y < y1) begin
      int h;
      h = 64;
      while (h > 8 && (y % (h < 16 ? h : 16) != 0 || y + h > y1)) h /= 2;
      for (int x = x0; x < x1;) begin
        int w;
        w = h * 4 < 64 ? h * 4 : 64;
        while (w > x1 - x) w /= 2;
        void'(scene_emit(0, x, y, w, h, intra_model_pkg::DC_PRED));
        x += w;
      end
      y += h;
    end
  endfunction

  task automatic race_tile(input int size, input bit across, input int y, input int width, input int modes [$]);
    int a [$];
    int b [$];
    int c [$];
    scene_begin(width, 128);
    for (int left = 0; left < width; left += 128) begin
      race_fill(left, left + 128, 0, y);
      if (left == 0) race_fill(0, 32, y, y + 2 * size);
      for (int x = left == 0 ? 32 : left; x < left + 128; x += 2 * size) begin
        int t;
        int dep;
        int i;
        t = a.size();
        dep = -1;
        if (!across) begin
          a.push_back(scene_emit(0, x, y, size, 2 * size, intra_model_pkg::DC_PRED));
          for (int column = x + size; column < x + 3 * size; column++) begin
            if (parser.lb_owner[0][column] > dep) dep = parser.lb_owner[0][column];
          end
          b.push_back(scene_emit(0, x + size, y, size, size, intra_model_pkg::DC_PRED));
        end else begin
          a.push_back(scene_emit(0, x, y, 2 * size, size, intra_model_pkg::DC_PRED));
          for (int row = y + size; row < y + 3 * size; row++) begin
            if (parser.ls_owner[0][row] > dep) dep = parser.ls_owner[0][row];
          end
          b.push_back(scene_emit(0, x, y + size, size, size, intra_model_pkg::DC_PRED));
        end
        i = parser.position(b[t]);
        scene_counts(b[t], across ? 0 : parser.blocks[i].above, across ? parser.blocks[i].left : 0);
        parser.blocks[i].dep = dep;
        parser.blocks[i].policy = PRESENT_AFTER_DEPS;
        c.push_back(scene_emit(0, x + size, y + size, size, size, modes[t / 2 % modes.size()], 0, t % 5));
        scene_writeback(a[t], '{across ? segment(0, x, size) : segment(1, y + size - 4, 4)});
        if (!across) scene_writeback(b[t], '{(t % 2 == 0) ? segment(1, y, size) : segment(0, x + size, size)});
        else scene_writeback(b[t], '{(t % 2 == 0) ? segment(1, y + size, size) : segment(0, x, size)});
      end
    end
    scene_run(1'b0);

    // A's last beat waits at the head of the writeback queue, and B's beats behind it
    foreach (a[t]) begin
      wait (rec[a[t]].done);
      foreach (beats[i]) if (beats[i].block == a[t] && beats[i].addr[23]) beats[i].ready_cycle = 1 << 30;
      wait (rec[b[t]].done);
      foreach (beats[i]) begin
        if (beats[i].block == a[t] && beats[i].addr[23]) beats[i].ready_cycle = rec[b[t]].last_cycle + 1 + t / 2 % RACE_OFFSETS;
      end
    end
    wait_idle();

    foreach (a[t]) begin
      int offset;
      string order;
      string side;
      string result;
      offset = rec[a[t]].wb_cycle - rec[b[t]].last_cycle - 1;
      order = t % 2 == 0 ? "row" : "column";
      side = across ? "above" : "on the left";
      result = rec[c[t]].failed ? ", wrong" : "";
      $display("CASE corner race %0dx%0d %s at (%0d,%0d), A %s, B's %s first, A's last beat %0d cycles after B's groups left%s",
               size, size, intra_model_pkg::mode_name(rec[c[t]].mode), rec[c[t]].x, rec[c[t]].y, side, order, offset, result);
      if (offset >= 0 && offset < RACE_OFFSETS) race_seen[across][size == 4 ? 0 : 1][t % 2][offset]++;
      race_blocks++;
      if (rec[c[t]].failed) race_wrong++;
    end
  endtask

  // The wbloop_edges run takes these cases, as sign-off's bench has no room for a thirteenth run.
  // Run alone as corner_race, the test also takes 16 x 16 PAETH_PRED blocks C, whose loop is 17
  // cycles, because a moved corner holds smooth and Paeth groups until prep_done. That run is a
  // listed miss and not one of sign-off's runs.
  task automatic corner_race_cases(input bit wide_paeth);
    int missing;
    string text;
    int wide_modes [$];
    wb_full_pct = 100;
    residual_amplitude = 1023;
    race_blocks = 0;
    race_wrong = 0;
    foreach (race_seen[across, s, order, offset]) race_seen[across][s][order][offset] = 0;
    wide_modes = '{intra_model_pkg::D135_PRED, intra_model_pkg::D113_PRED, intra_model_pkg::D157_PRED,
                   intra_model_pkg::FILTER_INTRA_PRED, intra_model_pkg::D67_PRED};
    if (wide_paeth) wide_modes.push_back(intra_model_pkg::PAETH_PRED);
    for (int across = 0; across < 2; across++) begin
      race_tile(4, across, 16, 384, '{intra_model_pkg::PAETH_PRED, intra_model_pkg::D135_PRED,
                                      intra_model_pkg::FILTER_INTRA_PRED});
      race_tile(16, across, 16, 1280, wide_modes);
    end
    race_tile(4, 1'b0, 104, 384, '{intra_model_pkg::PAETH_PRED, intra_model_pkg::D157_PRED,
                                   intra_model_pkg::D113_PRED});
    residual_amplitude = -1;
    missing = 0;
    text = "";
    for (int across = 0; across < 2; across++) begin
      for (int s = 0; s < 2; s++) begin
        for (int order = 0; order < 2; order++) begin
          string side;
          string first;
          side = across ? "above" : "left";
          first = order == 0 ? "row" : "column";
          text = {text, $sformatf(" | %0dx%0d, A %s, B's %s first", s == 0 ? 4 : 16, s == 0 ? 4 : 16, side, first)};
          for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
            text = {text, $sformatf(" %0d", race_seen[across][s][order][offset])};
            if (race_seen[across][s][order][offset] == 0) missing++;
          end
        end
      end
    end
    $display("CHECK corner race %s: %0d of %0d blocks C wrong, A's last beat 0 to 15 cycles after B's groups left, cases at offsets 0..15%s; %0d offsets not reached",
             missing == 0 && race_wrong == 0 ? "PASS" : "FAIL", race_wrong, race_blocks, text, missing);
    if (missing != 0) fail("corner race: offsets of A's last beat not reached");
  endtask

  task automatic test_corner_race();
    traffic_quiet();
    corner_race_cases(1'b1);
  endtask

  // Alarms at random phases against clk, half of them at the minimum width, inside streaming blocks

  task automatic raise_alarm(input bit measure, input int width_cycles);
    int delay;
    int phase;
    int base;
    @(negedge clk);
    base = cycle;
    delay = rng.range(1, clk_period_ps - 2);
    if (delay == clk_low_ps) delay++;
    phase = (clk_high_ps + delay) % clk_period_ps;
    #(delay * 1ps);
    sensor_env_pkg::alarm = 1'b1;
    alarm_high = 1'b1;
    alarm_active_cycle = cycle + 1;
    alarm_count++;
    if (measure) begin
      alarm_cycle1 = delay < clk_low_ps ? base + 1 : base + 2;
      alarm_result = -1000;
      alarm_armed = 1'b1;
      alarm_phase_bins[(phase * 8) / clk_period_ps]++;
    end
    #(width_cycles * clk_period_ps * 1ps);
    sensor_env_pkg::alarm = 1'b0;
    wait_core_cycles(4);
    alarm_high = 1'b0;
    alarm_active_cycle = cycle + 1;
  endtask

  task automatic test_alarm();
    int alarms;
    int width;
    logic [31:0] status;
    traffic_quiet();
    wb_latency_max = 0;
    parser.part_profile = PART_LARGE;
    parser.mode_profile = MODES_STREAM;
    add_tile(1024, 256);
    alarms = 0;
    while (alarms < 64 && !(next_out == rec.size())) begin
      @(negedge clk);
      if (next_out < rec.size() && rec[next_out].first_cycle >= 0 && is_lane_mode(rec[next_out].mode) &&
          rec[next_out].w * rec[next_out].h / 16 - groups_seen > 48 && stream_run > 16) begin
        width = alarms % 2 == 0 ? 2 : rng.range(2, 24);
        raise_alarm(1'b1, width);
        wait (!alarm_armed);
        if (alarm_result == 1000) begin
          fail("an alarm did not stop the stream of groups within 200 cycles");
        end else if (alarm_result > -1000) begin
          alarm_measured++;
          if (alarm_result > alarm_stall_max) alarm_stall_max = alarm_result;
        end
        if (alarms % 4 == 3) begin
          wait_pclk(10);
          apb_read(REG_STATUS, status);
          if (!status[0]) fail("STATUS.ALARM is 0 after an alarm");
          apb_write(REG_STATUS, 32'h0);
          apb_read(REG_STATUS, status);
          if (!status[0]) fail("STATUS.ALARM cleared by a write of 0");
          apb_write(REG_STATUS, 32'h1);
          apb_read(REG_STATUS, status);
          if (status[0]) fail("STATUS.ALARM still 1 after a write of 1");
        end
        alarms++;
      end
    end
    wait_idle();
    // Alarms at any time, also during filter-intra blocks and while idle
    parser.part_profile = PART_FILTER;
    parser.mode_profile = MODES_FILTER;
    add_tile(256, 128);
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          wait_core_cycles(rng.range(20, 400));
          raise_alarm(1'b0, rng.chance(50) ? 2 : rng.range(2, 40));
        end
      end
      wait_idle();
    join
    wait_idle();

    // Filter-intra blocks that reach the engine while the alarm holds it, so that the first cell
    // issues from the engine's own stores rather than at the start
    count_held = 1'b1;
    add_tile(256, 128);
    while (next_out < rec.size()) begin
      wait_core_cycles(rng.range(2, 24));
      raise_alarm(1'b0, rng.range(2, 24));
    end
    wait_idle();
    count_held = 1'b0;
    alarm_clear_sweep();
  endtask

  // STATUS.ALARM after two to four clears close together, while small blocks leave so that the
  // status crossing stays busy. The alarm is seen by the core, and the clears come 0 to 12 pclk
  // cycles after it falls (every fourth of these for three and four clears), 1 to 3 pclk cycles
  // apart. No alarm follows them, so every read of STATUS after the last clear must show ALARM 0.
  int clear_cases = 0;
  int clear_misses = 0;

  task automatic alarm_clear_sweep();
    logic [31:0] status;
    int errors_before;
    bit pass;
    errors_before = errors;
    wait_idle();
    parser.part_profile = PART_SMALL;
    parser.mode_profile = MODES_RANDOM;
    for (int clears = 2; clears <= 4; clears++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        for (int after = 0; after <= 12; after += clears == 2 ? 1 : 4) begin
          bit seen_one;
          if (rec.size() - next_out < 64) add_tile(64, 64);
          raise_alarm(1'b0, 21);
          wait_pclk(after);
          for (int k = 0; k < clears; k++) begin
            if (k > 0) wait_pclk(gap - 1);
            apb_write(REG_STATUS, 32'h1);
          end
          seen_one = 1'b0;
          for (int k = 0; k < 4; k++) begin
            apb_read(REG_STATUS, status);
            if (status[0]) seen_one = 1'b1;
          end
          wait_pclk(12);
          apb_read(REG_STATUS, status);
          if (status[0]) seen_one = 1'b1;
          clear_cases++;
          if (seen_one) begin
            clear_misses++;
            fail($sformatf("STATUS.ALARM reads 1 after %0d clears %0d pclk apart, the first %0d pclk after the alarm fell",
                           clears, gap, after));
          end
        end
      end
    end
    wait_idle();
    raise_alarm(1'b0, 2);
    wait_pclk(10);
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.ALARM after an alarm that follows the clears");
    apb_write(REG_STATUS, 32'h1);
    pass = errors == errors_before && clear_cases == 63;
    $display("CHECK alarm_clears %s: %0d cases of 2 to 4 clears close together, ALARM read 1 after the clears in %0d",
             pass ? "PASS" : "FAIL", clear_cases, clear_misses);
  endtask

  // Resets: alone in mid-traffic, at the minimum length, during the crossings, after odd and even writes
  int dr9_cases = 0;
  int filter_resets = 0;
  int dr9_bad_before = 0;

  task automatic traffic_then(input int cycles);
    add_tile(128, 128);
    wait_core_cycles(cycles);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int before_errors;
    bit error;
    bit pass;
    traffic_busy();
    wb_latency_max = 10;
    parser.part_profile = PART_SMALL;
    parser.mode_profile = MODES_RANDOM;
    check_reset_values("after the first resets");
    expect_register(REG_BLOCKS, 32'hFFFFFFFF, 32'h0, "after the first resets");
    expect_register(REG_SENSOR_CODE, 32'hFFFFFFFF, 32'h0, "after the first resets");
    run_tile(128, 64);
    check_blocks_idle("first tile");

    // Core reset alone, in mid-traffic, with a descriptor presented in the first cycle after it
    for (int i = 0; i < 6; i++) begin
      traffic_then(rng.range(50, 1500));
      core_reset(i < 3 ? 4 : rng.range(4, 30), 64, 64);
      wait_idle();
      check_blocks_idle("core reset in mid-traffic");
    end

    // APB reset alone, in mid-traffic, with an access in the first cycle after it
    sensor_write(17, 1'b1);
    for (int i = 0; i < 6; i++) begin
      add_tile(128, 128);
      wait_core_cycles(rng.range(50, 800));
      @(negedge pclk);
      presetn = 1'b0;
      sensor_epoch++;
      repeat (i < 3 ? 4 : rng.range(4, 12)) @(negedge pclk);
      presetn = 1'b1;
      trim_set(0, 0);
      sensor_reset_scycle = scycle;
      ref_valid = 1'b0;
      apb_access(1'b0, REG_ID, '0, value, error, 1'b1);
      if (error) fail("read of ID right after the APB reset ended with pslverr");
      if (value != ID_VALUE) fail($sformatf("ID reads %h right after the APB reset", value));
      check_reset_values("APB reset in mid-traffic", 1'b0);
      wait_idle();
      check_blocks_idle("APB reset in mid-traffic");
      sensor_write(rng.range(0, 255), 1'b1);
    end

    // Sensor reset alone, while codes arrive
    for (int i = 0; i < 4; i++) begin
      add_tile(64, 64);
      wait_sens(rng.range(10, 60));
      sensor_read_check();
      sensor_reset(i < 2 ? 4 : rng.range(4, 10));
      sensor_read_check();
      wait_sens(50);
      sensor_read_check();
      apb_read(REG_SENSOR_CODE, value);
      if (!value[16]) fail("SENSOR_CODE.VALID is 0 long after the sensor reset with the sensor enabled");
      if (int'(value[31:24]) > (scycle - sensor_reset_scycle) / 8 + 1) begin
        fail($sformatf("SENSOR_CODE.COUNT %0d did not restart at the sensor reset", value[31:24]));
      end
      wait_idle();
    end

    // The three resets together at their minimum length, from the state that traffic left
    traffic_then(400);
    fork
      core_reset(4, 64, 64);
      apb_reset(4);
      sensor_reset(4);
    join
    check_reset_values("after the three resets together", 1'b0);
    sensor_read_check();
    wait_idle();
    run_tile(64, 64);
    check_blocks_idle("after the three resets together");

    // DR-9: each reset alone after an odd and an even number of CTRL and SENSOR_CTRL writes
    before_errors = errors;
    for (int which = 0; which < 3; which++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int writes;
        bit run;
        int trim;
        bit enable;
        writes = 2 * rng.range(1, 3) + (parity == 0 ? 1 : 0);
        run = 1'b1;
        trim = 0;
        enable = 1'b0;
        for (int w = 0; w < writes; w++) begin
          run = (w == writes - 1) ? rng.chance(50) : rng.chance(50);
          ctrl_write(run);
          trim = rng.range(0, 255);
          enable = rng.chance(70);
          sensor_write(trim, enable);
        end
        wait_pclk(rng.range(0, 6));
        case (which)
          0: begin
            core_reset(4);
          end
          1: begin
            apb_reset(4);
            run = 1'b1;
            trim = 0;
            enable = 1'b0;
          end
          default: begin
            sensor_reset(4);
          end
        endcase
        expect_register(REG_CTRL, 32'h1, {31'd0, run}, "DR-9 CTRL after a reset");
        expect_register(REG_SENSOR_CTRL, 32'hFF01, {16'd0, 8'(trim), 7'd0, enable}, "DR-9 SENSOR_CTRL after a reset");
        wait_pclk(4);
        expect_run(run, "DR-9 block after a reset");
        wait_sens(60);
        sensor_read_check();
        apb_read(REG_SENSOR_CODE, value);
        if (enable && !value[16]) fail("DR-9: no sensor code after the reset with the sensor enabled");
        dr9_cases++;
      end
    end
    dr9_bad_before = errors - before_errors;
    $display("CHECK DR-9 %s: %0d cases (3 resets x odd and even write counts), %0d errors",
             dr9_bad_before == 0 ? "PASS" : "FAIL", dr9_cases, dr9_bad_before);

    // CTRL crossing: the core reset in each clk cycle after a CTRL write
    for (int k = 0; k < 72; k += 1) begin
      bit run;
      run = k % 2 == 0;
      ctrl_write(run);
      wait_core_cycles(k);
      core_reset(4);
      expect_run(run, $sformatf("CTRL write then core reset %0d cycles later", k));
    end
    // CTRL and SENSOR_CTRL crossings: the APB reset in each pclk cycle after the write
    for (int k = 0; k < 10; k++) begin
      ctrl_write(1'b0);
      sensor_write(rng.range(1, 255), 1'b1);
      wait_pclk(k);
      apb_reset(4);
      wait_pclk(4);
      expect_run(1'b1, $sformatf("CTRL write then APB reset %0d cycles later", k));
      wait_sens(40);
      sensor_read_check();
      wait_sens(40);
      sensor_read_check();
    end
    // SENSOR_CTRL crossing: the sensor reset in each sens_clk cycle after the write
    for (int k = 0; k < 10; k++) begin
      int trim;
      bit enable;
      trim = rng.range(0, 255);
      enable = k % 3 != 2;
      sensor_write(trim, enable);
      wait_sens(k);
      sensor_reset(4);
      wait_sens(60);
      sensor_read_check();
      wait_sens(30);
      sensor_read_check();
      apb_read(REG_SENSOR_CODE, value);
      if (enable != value[16]) begin
        fail($sformatf("SENSOR_CTRL write then sensor reset %0d cycles later: VALID %0d with ENABLE %0d", k, value[16], enable));
      end
    end
    // STATUS and BLOCKS crossing: each reset in each cycle after a block leaves
    sensor_write(5, 1'b1);
    for (int k = 0; k < 24; k++) begin
      add_tile(16, 16);
      wait (next_out == rec.size());
      wait_core_cycles(k);
      if (k % 2 == 0) begin
        core_reset(4);
        check_blocks_idle($sformatf("core reset %0d cycles after a block", k));
      end else begin
        apb_reset(4);
        wait_idle();
        check_blocks_idle($sformatf("APB reset %0d cycles after a block", k));
        sensor_write(5, 1'b1);
      end
    end
    // SENSOR_CODE crossing: resets in each pclk cycle around a report
    for (int k = 0; k < 16; k++) begin
      wait_pclk(k);
      if (k % 2 == 0) begin
        sensor_reset(4);
      end else begin
        apb_reset(4);
        sensor_write(k * 7, 1'b1);
      end
      wait_sens(40);
      sensor_read_check();
      wait_sens(20);
      sensor_read_check();
    end
    wait_idle();

    // Core reset while the filter-intra engine runs, with a filter-intra tile right after it
    parser.part_profile = PART_FILTER;
    parser.mode_profile = MODES_FILTER;
    for (int i = 0; i < 6; i++) begin
      add_tile(64, 64);
      while (next_out < rec.size() && !(rec[next_out].mode == 14 && rec[next_out].w * rec[next_out].h >= 256 &&
                                        rec[next_out].first_cycle >= 0)) begin
        @(negedge clk);
      end
      wait_core_cycles(rng.range(0, 8));
      if (next_out < rec.size() && rec[next_out].mode == 14) filter_resets++;
      core_reset(4, 64, 64);
      wait_idle();
      check_blocks_idle("core reset while filter intra runs");
    end
    pass = filter_resets == 6;
    $display("CHECK filter_reset %s: %0d of 6 core resets came while a filter-intra block of 16 x 16 or more was leaving, each followed by a filter-intra tile",
             pass ? "PASS" : "FAIL", filter_resets);
    if (!pass) fail("core resets during filter intra");

    // APB reset in scan mode, where the reset ports drive the resets without the synchronizers
    sensor_write(8'h5A, 1'b1);
    ctrl_write(1'b0);
    scan_mode_apb_reset();
    expect_run(1'b1, "after the APB reset in scan mode");
    sensor_write(9, 1'b1);
    wait_sens(40);
    sensor_read_check();
    pass = sensor_pin_checks > 0 && sensor_pin_misses == 0;
    $display("CHECK sensor_reset_pins %s: %0d sens_clk edges checked from the third edge of each sensor reset, enable or trim high in %0d",
             pass ? "PASS" : "FAIL", sensor_pin_checks, sensor_pin_misses);
    if (sensor_pin_checks == 0) fail("no sensor reset was checked at the sensor pins");
    run_after_core_reset();
    source_reset_sweep();
  endtask

  task automatic scan_mode_apb_reset();
    int errors_before;
    errors_before = errors;
    @(negedge pclk);
    scan_mode = 1'b1;
    wait_pclk(2);
    presetn = 1'b0;
    sensor_epoch++;
    @(negedge pclk);
    if (apb_pready !== 1'b0) fail("scan mode: apb_pready is not low one pclk edge after presetn fell");
    wait_pclk(3);
    presetn = 1'b1;
    @(negedge pclk);
    if (apb_pready !== 1'b1) fail("scan mode: apb_pready is not high one pclk edge after presetn rose");
    trim_set(0, 0);
    sensor_reset_scycle = scycle;
    ref_valid = 1'b0;
    check_reset_values("after the APB reset in scan mode", 1'b0);
    @(negedge pclk);
    scan_mode = 1'b0;
    $display("CHECK scan_apb_reset %s: presetn in scan mode, apb_pready and the registers", errors == errors_before ? "PASS" : "FAIL");
  endtask

  // CTRL.RUN across a core reset alone. CTRL is written at least 100 clk cycles before rst_n falls,
  // and a tile waits at the west port from the cycle in which rst_n rises. With RUN 0, desc_ready
  // stays low and no descriptor is taken; with RUN 1, desc_ready rises within the bound of the
  // interface's reset table.
  localparam int RUN_AFTER_CORE_RESET = 88;
  int run_reset_cases = 0;
  int run_reset_taken = 0;
  int run_reset_slowest = -1;

  task automatic run_after_core_reset();
    logic [31:0] value;
    int prior;
    int waited;
    int errors_before;
    bit pass;
    errors_before = errors;
    wait_idle();
    parser.part_profile = PART_SMALL;
    for (int i = 0; i < 16; i++) begin
      bit run;
      run = i % 2 == 1;
      ctrl_write(run);
      wait_core_cycles(rng.range(100, 300));
      prior = accepted;
      core_reset(i < 8 ? 4 : rng.range(4, 30), 16, 16);
      waited = 0;
      while (waited < 400 && !(desc_ready === 1'b1)) begin
        @(negedge clk);
        waited++;
      end
      if (!run) begin
        run_reset_cases++;
        apb_read(REG_CTRL, value);
        if (value[0]) fail("CTRL reads 1 after a core reset with RUN 0");
        if (waited < 400 || accepted != prior) begin
          run_reset_taken += accepted - prior;
          fail($sformatf("core reset with CTRL.RUN 0: desc_ready high %0d cycles after rst_n rose, %0d descriptors taken",
                         waited, accepted - prior));
        end
        ctrl_write(1'b1);
      end else begin
        if (waited > run_reset_slowest) run_reset_slowest = waited;
        if (waited > RUN_AFTER_CORE_RESET) begin
          fail($sformatf("core reset with CTRL.RUN 1: desc_ready first high %0d cycles after rst_n rose, above %0d",
                         waited, RUN_AFTER_CORE_RESET));
        end
      end
      wait_idle();
    end
    pass = errors == errors_before;
    $display("CHECK run_after_core_reset %s: %0d core resets with RUN 0 took %0d descriptors; with RUN 1 desc_ready rose at most %0d cycles after rst_n (bound %0d)",
             pass ? "PASS" : "FAIL", run_reset_cases, run_reset_taken, run_reset_slowest, RUN_AFTER_CORE_RESET);
  endtask

  // A source reset in the middle of a transfer of each crossing. The crossing checks bound into the
  // design judge the held data, and the registers must read whole values of one side afterwards.
  // CTRL and SENSOR_CTRL open a transfer at the first pclk edge after the write. presetn falls at
  // once or one pclk cycle after the write, and the synchronized APB reset then arrives while the
  // CTRL transfer is still open in the first case and the SENSOR_CTRL transfer in both. A block that
  // leaves opens a STATUS and BLOCKS transfer, which stays open for about 3 pclk cycles, and a sensor
  // report opens a SENSOR_CODE transfer every 8 sens_clk cycles.
  int source_reset_cases = 0;

  task automatic source_reset_sweep();
    int errors_before;
    bit pass;
    errors_before = errors;
    wait_idle();
    parser.part_profile = PART_SMALL;

    // CTRL and SENSOR_CTRL, presetn
    for (int k = 0; k < 8; k++) begin
      wait_pclk(rng.range(2, 6));
      if (k % 2 == 0) ctrl_write(1'b0);
      else sensor_write(rng.range(1, 255), 1'b1);
      wait_pclk(k / 4);
      presetn = 1'b0;
      sensor_epoch++;
      repeat (4) @(negedge pclk);
      presetn = 1'b1;
      trim_set(0, 0);
      sensor_reset_scycle = scycle;
      ref_valid = 1'b0;
      source_reset_cases++;
      wait_pclk(4);
      check_reset_values($sformatf("presetn %0d pclk cycles after a write", k / 4), 1'b0);
      expect_run(1'b1, $sformatf("presetn %0d pclk cycles after a write", k / 4));
    end

    // STATUS and BLOCKS, rst_n
    for (int k = 0; k < 48; k += 4) begin
      add_tile(16, 16);
      wait (next_out == rec.size());
      wait_core_cycles(k);
      core_reset(4);
      source_reset_cases++;
      check_blocks_idle($sformatf("rst_n %0d cycles after a block left", k));
    end

    // SENSOR_CODE, sens_rst_n
    sensor_write(33, 1'b1);
    for (int k = 0; k < 16; k++) begin
      wait_sens(40 + k);
      sensor_reset(4);
      source_reset_cases++;
      wait_sens(30);
      sensor_read_check();
    end
    wait_idle();
    pass = errors == errors_before;
    $display("CHECK source_reset_sweep %s: %0d source resets placed over open transfers of the four crossings, registers read whole values (the crossing checks stop the run on held data that changes in an open transfer)",
             pass ? "PASS" : "FAIL", source_reset_cases);
  endtask

  // Registers and the sensor path
  int dr10_reads = 0;
  int dr10_writes = 0;

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] prior [6];
    bit error;
    logic [11:0] unmapped [6];
    traffic_quiet();
    parser.part_profile = PART_SMALL;
    check_reset_values("reset values");
    expect_register(REG_BLOCKS, 32'hFFFFFFFF, 32'h0, "reset values");
    expect_register(REG_SENSOR_CODE, 32'hFFFFFFFF, 32'h0, "reset values");

    // Read-only registers ignore writes without an error
    apb_write(REG_ID, 32'hFFFFFFFF);
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    apb_write(REG_BLOCKS, 32'h12345678);
    expect_register(REG_BLOCKS, 32'hFFFFFFFF, 32'h0, "BLOCKS after a write");
    apb_write(REG_SENSOR_CODE, 32'hFFFFFFFF);
    expect_register(REG_SENSOR_CODE, 32'hFFFFFFFF, 32'h0, "SENSOR_CODE after a write");
    apb_write(REG_STATUS, 32'hFFFFFFFE);
    expect_register(REG_STATUS, 32'h0000FF03, {16'd0, 8'(lanes), 8'd0}, "STATUS after a write");

    // Read and write fields
    ctrl_write(1'b0);
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL write 0");
    ctrl_write(1'b1);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL write 1");
    apb_write(REG_SENSOR_CTRL, 32'h0000A500);
    expect_register(REG_SENSOR_CTRL, 32'h0000FF01, 32'h0000A500, "SENSOR_CTRL write");
    apb_write(REG_SENSOR_CTRL, 32'h00005A01);
    expect_register(REG_SENSOR_CTRL, 32'h0000FF01, 32'h00005A01, "SENSOR_CTRL write");
    apb_write(REG_SENSOR_CTRL, 32'h0);
    trim_set(0, 0);
    expect_register(REG_SENSOR_CTRL, 32'h0000FF01, 32'h0, "SENSOR_CTRL write");

    // Unmapped addresses: pslverr, read data 0, and no register changes
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    for (int i = 0; i < 6; i++) apb_read(12'(4 * i), prior[i]);
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, value, error);
      if (!error) fail($sformatf("read of unmapped 0x%03h without pslverr", unmapped[i]));
      if (value != 32'h0) fail($sformatf("read of unmapped 0x%03h returned %h", unmapped[i], value));
      apb_access(1'b1, unmapped[i], 32'hFFFFFFFF, value, error);
      if (!error) fail($sformatf("write of unmapped 0x%03h without pslverr", unmapped[i]));
    end
    expect_register(REG_ID, 32'hFFFFFFFF, prior[0], "after unmapped accesses");
    expect_register(REG_CTRL, 32'hFFFFFFFF, prior[1], "after unmapped accesses");
    expect_register(REG_SENSOR_CTRL, 32'hFFFFFFFF, prior[4], "after unmapped accesses");

    // CTRL.RUN at the west port
    ctrl_write(1'b0);
    wait_pclk(8);
    expect_run(1'b0, "CTRL.RUN 0");

    // BUSY and BLOCKS with a block held by back-pressure, then idle
    run_tile(64, 64);
    check_blocks_idle("after a tile");
    pix_ready_pct = 0;
    add_tile(64, 64);
    wait_pclk(30);
    apb_read(REG_STATUS, value);
    if (!value[1]) fail("STATUS.BUSY is 0 while blocks are held at the pixel port");
    apb_read(REG_BLOCKS, value);
    if (value > 32'(blocks_left)) fail($sformatf("BLOCKS reads %0d ahead of the %0d blocks that left", value, blocks_left));
    pix_ready_pct = 100;
    wait_idle();
    check_blocks_idle("after held blocks");

    // Alarm bit: set, kept by a write of 0, cleared by a write of 1
    raise_alarm(1'b0, 2);
    wait_pclk(10);
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.ALARM after an alarm");
    apb_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.ALARM after a write of 0");
    apb_write(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS.ALARM after a write of 1");

    // Sensor code path with a fixed measurement
    sensor_ramp = 1'b0;
    sensor_env_pkg::measured = 10'd300;
    sensor_write(0, 1'b1);
    wait_sens(40);
    apb_read(REG_SENSOR_CODE, value);
    if (!value[16] || value[9:0] != 10'd300) fail($sformatf("SENSOR_CODE %h with measured 300 and trim 0", value));
    sensor_write(200, 1'b1);
    wait_sens(40);
    apb_read(REG_SENSOR_CODE, value);
    if (!value[16] || value[9:0] != 10'(300 + 200)) fail($sformatf("SENSOR_CODE %h with measured 300 and trim 200", value));
    sensor_env_pkg::measured = 10'd1000;
    sensor_write(100, 1'b1);
    wait_sens(40);
    apb_read(REG_SENSOR_CODE, value);
    if (!value[16] || value[9:0] != 10'((1000 + 100) % 1024)) fail($sformatf("SENSOR_CODE %h with measured 1000 and trim 100", value));
    sensor_write(100, 1'b0);
    wait_sens(40);
    apb_read(REG_SENSOR_CODE, prior[0]);
    wait_sens(60);
    apb_read(REG_SENSOR_CODE, value);
    if (value != prior[0]) fail("SENSOR_CODE changed with the sensor disabled");
    sensor_ramp = 1'b1;

    // DR-10: SENSOR_CTRL writes and SENSOR_CODE reads at random phases of sens_clk, with traffic
    add_tile(256, 128);
    sensor_write(rng.range(0, 255), 1'b1);
    wait_sens(40);
    for (int i = 0; i < 400; i++) begin
      wait_pclk(rng.range(0, 7));
      if (rng.chance(4)) begin
        sensor_write(rng.range(0, 255), rng.chance(85) ? 1'b1 : enable_now);
        dr10_writes++;
      end else begin
        sensor_read_check();
        dr10_reads++;
      end
    end
    wait_idle();
    blocks_bursts();
  endtask

  // BLOCKS after bursts of 2^k blocks from a multiple of 2^(k+1), each of which changes bit k alone.
  // The blocks are 4 x 4 without neighbors, so none waits for a writeback. pclk runs at 2 MHz here,
  // so that a burst starting just after a pclk edge ends before the next one: a status transfer
  // then cannot start inside the burst, even one that the crossing repeats.
  int burst_checks = 0;
  int burst_longest = 0;

  task automatic release_blocks(input int count);
    pix_block_limit = blocks_left + count;
    while (blocks_left < pix_block_limit) @(negedge clk);
  endtask

  task automatic blocks_bursts();
    logic [31:0] value;
    int step;
    int burst_start;
    int errors_before;
    bit pass;
    errors_before = errors;
    traffic_quiet();
    parser.part_profile = PART_SMALL;
    parser.mode_profile = MODES_RANDOM;
    pix_block_limit = blocks_left;
    parser.isolated = 1'b1;
    parser.push_split_script(128);
    add_tile(128, 128);
    parser.isolated = 1'b0;
    pclk_half_ps = 250000;
    for (int round = 0; round < 2; round++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        step = 2 << bit_index;
        release_blocks((step - blocks_left % step) % step);
        wait_pclk(10);
        @(posedge pclk);
        wait_core_cycles(8);
        burst_start = cycle;
        release_blocks(1 << bit_index);
        if (cycle - burst_start > burst_longest) burst_longest = cycle - burst_start;
        wait_pclk(10);
        apb_read(REG_BLOCKS, value);
        if (value != 32'(blocks_left)) begin
          fail($sformatf("BLOCKS reads %0d 10 pclk cycles after a burst of %0d blocks, %0d blocks have left",
                         value, 1 << bit_index, blocks_left));
        end
        apb_read(REG_STATUS, value);
        if (!value[1]) fail("STATUS.BUSY is 0 while blocks are held at the pixel port");
        burst_checks++;
      end
    end
    pix_block_limit = -1;
    wait_pclk(1);
    pclk_half_ps = 5000;
    wait_idle();
    check_blocks_idle("after the bursts");
    pass = errors == errors_before && burst_longest + 16 < 500000 / clk_period_ps;
    $display("CHECK blocks_bursts %s: %0d bursts of 1 to 32 blocks that each change one bit of BLOCKS, the longest %0d clk cycles in a pclk period of %0d",
             pass ? "PASS" : "FAIL", burst_checks, burst_longest, 500000 / clk_period_ps);
    if (!pass) fail("BLOCKS bursts");
  endtask

  // Results
  task automatic print_results();
    int missing_shapes;
    int missing_modes;
    int pairs;
    int pairs_made;
    bit pass;
    bit in_limit;
    $display("FIGURE cycles %0d", cycle);
    if (measure_lane) begin
      if (lane_blocks > 0) begin
        $display("FIGURE lane_rate_pct %0d", lane_rate_min);
        $display("lane_rate_pct slowest %s", lane_worst);
        if (lane_rate_min < 100) limit_miss($sformatf("lane_rate_pct %0d is below 100", lane_rate_min));
      end else begin
        fail("lane_rate_pct: no block was measured");
      end
    end
    if (measure_fi32) begin
      if (fi32_blocks > 0) begin
        $display("FIGURE fi32_cycles %0d", fi32_max);
        $display("fi32_cycles slowest %s", fi32_worst);
        pass = fi32_max <= 160;
        $display("CHECK fi32 %s: %0d blocks of 32 x 32 filter intra, the slowest %0d cycles from descriptor to last group (limit 160)",
                 pass ? "PASS" : "MISS", fi32_blocks, fi32_max);
        if (!pass) limit_miss("fi32_cycles above 160");
      end else begin
        fail("fi32_cycles: no block was measured");
      end
    end
    if (measure_loop) begin
      if (loop_blocks > 0) begin
        $display("FIGURE wb_loop_cycles %0d", loop_max);
        $display("wb_loop_cycles slowest %s", loop_worst);
        begin
          string loop_table;
          loop_table = "";
          for (int e = 0; e < 2; e++) begin
            for (int p = 0; p < 3; p++) begin
              if (e == 1 && p > 0) continue;
              loop_table = {loop_table, e == 0 ? " | lanes " : " | filter ", p == 0 ? "Y" : p == 1 ? "U" : "V"};
              for (int wl = 0; wl < 5; wl++) begin
                if (!loop_case_exists(e, p, wl)) loop_table = {loop_table, " -"};
                else loop_table = {loop_table, $sformatf(" %0d(%0d)", loop_case_max[e][p][wl], loop_case_count[e][p][wl])};
              end
            end
          end
          $display("wb_loop_cycles by plane for widths 4/8/16/32/64, slowest (blocks)%s", loop_table);
        end
        pass = loop_max <= 16;
        $display("CHECK wb_loop %s: %0d loops measured, the slowest %0d cycles, %0d above 16 (limit 16 under the descriptor lead)",
                 pass ? "PASS" : "MISS", loop_blocks, loop_max, loop_over);
        if (!pass) limit_miss($sformatf("wb_loop_cycles %0d, %0d loops above 16 counted from the last beat alone", loop_max, loop_over));
      end else begin
        fail("wb_loop_cycles: no block was measured");
      end
    end
    if (lead_blocks > 0) begin
      if (lead_max >= 0) begin
        $display("FIGURE wb_lead_loop_cycles %0d", lead_max);
        $display("wb_lead_loop_cycles slowest %s", lead_worst);
      end
      $display("FIGURE wb_lead_short_blocks %0d", lead_short);
      $display("CHECK wb_lead %s: %0d blocks with the wait bit judged by the descriptor lead, %0d with a short lead (T after the last beat, %0d of them out before T), the slowest %0d cycles from the later of the last beat and T, %0d above 16 (limit 16); %0d left out for pix_ready low or an alarm",
               lead_over == 0 ? "PASS" : "FAIL", lead_blocks, lead_short, lead_early, lead_max, lead_over, lead_skipped);
    end else if (measure_loop) begin
      fail("descriptor lead: no block with the wait bit was judged");
    end else begin
      $display("wb_lead: no block with the wait bit was judged, %0d left out for pix_ready low or an alarm", lead_skipped);
    end
    if (group_span_max >= 0) begin
      $display("FIGURE first_group_span %0d", group_span_max);
      $display("FIGURE first_group_steps %0d", group_steps_max);
      $display("first_group_span widest %s", group_span_worst);
    end
    if (redo_blocks > 0) begin
      $display("FIGURE redo_steps %0d", redo_max);
      $display("redo_steps most %s", redo_worst);
      pass = redo_max <= 3;
      $display("CHECK R3-13 %s: %0d held blocks with a landing beat, at most %0d redone steps ahead of the first east group (limit 3, from a loop of 13 + n cycles)",
               pass ? "PASS" : "FAIL", redo_blocks, redo_max);
      if (!pass) fail($sformatf("redone steps ahead of the first east group: %0d, above 3", redo_max));
    end else begin
      $display("redo_steps: no held block had a beat land on its edge");
    end
    if (test_name == "alarm") begin
      int empty_bins;
      empty_bins = 0;
      foreach (alarm_phase_bins[i]) if (alarm_phase_bins[i] == 0) empty_bins++;
      if (alarm_measured > 0) $display("FIGURE alarm_stall_cycles %0d", alarm_stall_max);
      pass = alarm_measured >= 32 && empty_bins == 0;
      $display("CHECK DR-2 %s: %0d alarms measured, %0d phase bins of 8 empty, worst stall %0d cycles (limit 4)",
               !pass ? "FAIL" : alarm_stall_max <= 4 ? "PASS" : "MISS", alarm_measured, empty_bins, alarm_stall_max);
      if (!pass) fail("DR-2");
      pass = held_filter >= 40 && held_filter_above >= 20 && held_filter_bad == 0;
      $display("CHECK alarm_filter %s: %0d filter-intra blocks with an alarm between descriptor and first patch, %0d of them with the row above, %0d wrong",
               pass ? "PASS" : "FAIL", held_filter, held_filter_above, held_filter_bad);
      if (!pass) fail("filter intra held by the alarm");
      if (alarm_stall_max > 4) limit_miss("alarm_stall_cycles above 4");
    end
    if (test_name == "partition") begin
      pass = dr1_bad == 0;
      for (int l = 0; l < 4; l++) for (int o = 0; o < 2; o++) if (dr1_seen[l][o] == 0) pass = 0;
      $display("CHECK DR-1 %s: last quadrants taken before / after the other writebacks: 8x8 %0d/%0d, 16x16 %0d/%0d, 32x32 %0d/%0d, 64x64 %0d/%0d, %0d wrong",
               pass ? "PASS" : "FAIL", dr1_seen[0][0], dr1_seen[0][1], dr1_seen[1][0], dr1_seen[1][1],
               dr1_seen[2][0], dr1_seen[2][1], dr1_seen[3][0], dr1_seen[3][1], dr1_bad);
      if (!pass) fail("DR-1");
      pass = dr6_bad == 0 && dr6_narrow > 0 && dr6_unaligned > 0 && dr6_below > 0;
      $display("CHECK DR-6 %s: %0d blocks 4 or 8 wide, %0d of them not aligned to 16, %0d blocks below them, %0d wrong",
               pass ? "PASS" : "FAIL", dr6_narrow, dr6_unaligned, dr6_below, dr6_bad);
      if (!pass) fail("DR-6");
      pass = corner_bad == 0 && corner_seen[0] > 0 && corner_seen[1] > 0;
      $display("CHECK DR-11 %s: %0d luma and %0d chroma superblock-origin blocks that read the previous superblock row's corner, %0d wrong",
               pass ? "PASS" : "FAIL", corner_seen[0], corner_seen[1], corner_bad);
      if (!pass) fail("DR-11");
    end
    if (test_name == "filter") begin
      int cases;
      int cases_made;
      int slowest;
      string loop_table;
      cases = 0;
      cases_made = 0;
      slowest = -1;
      loop_table = "";
      for (int e = 0; e < 2; e++) begin
        for (int p = 0; p < 3; p++) begin
          if (e == 1 && p > 0) continue;
          loop_table = {loop_table, e == 0 ? " | lanes " : " | filter ", p == 0 ? "Y" : p == 1 ? "U" : "V"};
          for (int wl = 0; wl < 5; wl++) begin
            if (!loop_case_exists(e, p, wl)) begin
              loop_table = {loop_table, " -"};
              continue;
            end
            cases++;
            if (loop_case_count[e][p][wl] > 0) cases_made++;
            if (loop_case_max[e][p][wl] > slowest) slowest = loop_case_max[e][p][wl];
            loop_table = {loop_table, $sformatf(" %0d(%0d)", loop_case_max[e][p][wl], loop_case_count[e][p][wl])};
          end
        end
      end
      pass = cases_made == cases;
      in_limit = slowest <= 16;
      $display("CHECK DR-3 %s: dependent blocks behind a writeback, %0d of %0d width and plane cases measured, slowest loop %0d cycles (limit 16), slowest loop (blocks) for widths 4/8/16/32/64%s",
               !pass ? "FAIL" : in_limit ? "PASS" : "MISS", cases_made, cases, slowest, loop_table);
      if (!pass) fail("DR-3: a width and plane case was never measured");
      if (!in_limit) limit_miss("DR-3 writeback loop above 16");
    end
    if (test_name == "stress") begin
      pass = dr5_blocks > 0;
      $display("CHECK DR-5 %s: %0d blocks of 1024 pixels or more with pix_ready low inside, lane_rate_pct %0d",
               !pass ? "FAIL" : lane_rate_min >= 100 ? "PASS" : "MISS", dr5_blocks, lane_rate_min);
      if (!pass) fail("DR-5");
    end
    if (test_name == "modes") begin
      missing_shapes = 0;
      missing_modes = 0;
      pairs = 0;
      pairs_made = 0;
      for (int k = 0; k < 2; k++) begin
        for (int wl = 0; wl < 5; wl++) begin
          for (int hl = 0; hl < 5; hl++) begin
            if (!valid_shape(wl, hl) || (k == 1 && (wl == 4 || hl == 4))) continue;
            if (checked_shape[k][wl][hl] == 0) missing_shapes++;
            for (int m = 0; m < 15; m++) begin
              if (k == 0 && m == 13) continue;
              if (k == 1 && m == 14) continue;
              if (k == 0 && m == 14 && (wl == 4 || hl == 4)) continue;
              pairs++;
              if (checked_pair[k][wl][hl][m] > 0) pairs_made++;
            end
          end
        end
      end
      for (int m = 0; m < 15; m++) if (checked_mode[m] == 0) missing_modes++;
      pass = missing_shapes == 0 && missing_modes == 0;
      $display("CHECK modes %s: %0d transform shapes and %0d modes never checked, %0d of %0d shape and mode pairs checked",
               pass ? "PASS" : "FAIL", missing_shapes, missing_modes, pairs_made, pairs);
      if (!pass) fail("mode and shape coverage");
      pass = 1;
      for (int i = 0; i < 6; i++) if (avail_class[i] == 0) pass = 0;
      $display("CHECK availability %s: no above %0d, no left %0d, neither %0d, above-right %0d, below-left %0d, both plain %0d",
               pass ? "PASS" : "FAIL", avail_class[0], avail_class[1], avail_class[2], avail_class[3],
               avail_class[4], avail_class[5]);
      if (!pass) fail("availability coverage");
      missing_shapes = 0;
      for (int k = 0; k < 2; k++) begin
        for (int wl = 0; wl < 5; wl++) begin
          for (int hl = 0; hl < 5; hl++) begin
            if (!valid_shape(wl, hl) || (k == 1 && (wl == 4 || hl == 4))) continue;
            if (dr7_shape[k][wl][hl] == 0) begin
              missing_shapes++;
              $display("DR-7 shape not reached: %s %0dx%0d", k == 0 ? "luma" : "chroma", 4 << wl, 4 << hl);
            end
          end
        end
      end
      pass = missing_shapes == 0 && dr7_bad == 0;
      $display("CHECK DR-7 %s: independent blocks taken behind smooth, Paeth or DC blocks, %0d of 33 plane and shape classes not reached, %0d wrong",
               pass ? "PASS" : "FAIL", missing_shapes, dr7_bad);
      if (!pass) fail("DR-7");
    end
    if (test_name == "registers") begin
      pass = dr10_reads > 300 && code_checked > 100 && code_fresh > 100;
      $display("CHECK DR-10 %s: %0d SENSOR_CODE reads and %0d SENSOR_CTRL writes at random sens_clk phases, %0d report pairs and %0d ages checked, %0d same-report reads",
               pass ? "PASS" : "FAIL", dr10_reads, dr10_writes, code_checked, code_fresh, code_same);
      if (!pass) fail("DR-10 coverage");
    end
    pass = tile_edges_bad == 0 && tile_edges_seen > 0;
    $display("CHECK tile_edges %s: %0d first and last blocks of tiles, %0d wrong", pass ? "PASS" : "FAIL",
             tile_edges_seen, tile_edges_bad);
    if (!pass) fail("tile edges");
    $display("blocks %0d, checked %0d, lost to resets %0d, wait-bit violations %0d", rec.size(), blocks_left,
             count_lost(), wait_violations);
  endtask

  function automatic int count_lost();
    int n;
    n = 0;
    foreach (rec[i]) if (rec[i].lost) n++;
    return n;
  endfunction

  task automatic finish_run();
    if (limit_misses > 0) $display("%0d figures past their limits", limit_misses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("intra_pred_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // The design's assertions are judged from the third clock edge on. The core reset reaches them
  // through its two-flop synchronizer, whose output is still unknown at the first edge in four states.
  initial begin
    $assertoff(0, dut);
    repeat (2) @(posedge clk);
    @(negedge clk);
    $asserton(0, dut);
  end

  initial begin : main
    int length;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74;
    if (!$value$plusargs("forge_redo_steps=%d", forge_redo)) forge_redo = -1;
    if (!$value$plusargs("forge_lead_loop=%d", forge_lead)) forge_lead = -1;
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    rng = new(longint'(seed));
    clock_rng = new(longint'(seed) + 1000);
    parser = new(rng);
    model = new();
    clear_counters();
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, clk_period_ps);
    fork
      core_clock();
      apb_clock();
      sensor_clock();
    join_none
    length = test_name == "resets" ? 4 : 8;
    core_reset_left = length;
    start_run(length);
    case (test_name)
      "workload": test_workload();
      "modes": test_modes();
      "stress": test_stress();
      "partition": test_partition();
      "filter": test_filter();
      "alarm": test_alarm();
      "resets": test_resets();
      "registers": test_registers();
      "wbloop_edges": test_wbloop_edges();
      "wbloop_hold": test_wbloop_hold();
      "lead_large": test_lead_large();
      "corner_race": test_corner_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    print_results();
    finish_run();
  end

endmodule
