// Unit testbench of the filter-intra engine: cell results and the 3-cycle cell loop
//
// We start filter-intra blocks of every size from 4x4 to 32x32 with random edges and modes, compare
// every patch with the recursive intra prediction process of the AV1 specification (section
// 7.11.2.3), and time the patches at the ports. Cell issue is not visible there, so we check the
// patch times that the 3-cycle loop implies. The first cell takes its operands in the cycle after
// start, the cell at cell row r and column c can take them 3 (r + c) cycles later at the earliest,
// and a patch leaves 3 cycles after its lower cell took them. In blocks of one or two cell columns
// and in blocks of one patch row no two ready cells ever compete for a pipeline, so there every
// patch must leave exactly then.
module filter_loop_tb;
  import intra_pred_pkg::*;

  localparam int LOOP = 3;
  localparam int FIRST_PATCH = 7;
  localparam int ISSUE_TO_PATCH = 5;

  // A 32x32 block may take 90 cycles from start to its last patch, which leaves the descriptor and
  // edge path about 70 of the 160 cycles of fi32_cycles.
  localparam int BLOCK_32X32_CYCLES = 90;

  // Intra_Filter_Taps, AV1 specification section 7.11.2.3
  localparam int TAPS [5][8][7] = '{
    '{'{ -6, 10,  0,  0,  0, 12,  0}, '{ -5,  2, 10,  0,  0,  9,  0},
      '{ -3,  1,  1, 10,  0,  7,  0}, '{ -3,  1,  1,  2, 10,  5,  0},
      '{ -4,  6,  0,  0,  0,  2, 12}, '{ -3,  2,  6,  0,  0,  2,  9},
      '{ -3,  2,  2,  6,  0,  2,  7}, '{ -3,  1,  2,  2,  6,  3,  5}},
    '{'{-10, 16,  0,  0,  0, 10,  0}, '{ -6,  0, 16,  0,  0,  6,  0},
      '{ -4,  0,  0, 16,  0,  4,  0}, '{ -2,  0,  0,  0, 16,  2,  0},
      '{-10, 16,  0,  0,  0,  0, 10}, '{ -6,  0, 16,  0,  0,  0,  6},
      '{ -4,  0,  0, 16,  0,  0,  4}, '{ -2,  0,  0,  0, 16,  0,  2}},
    '{'{ -8,  8,  0,  0,  0, 16,  0}, '{ -8,  0,  8,  0,  0, 16,  0},
      '{ -8,  0,  0,  8,  0, 16,  0}, '{ -8,  0,  0,  0,  8, 16,  0},
      '{ -4,  4,  0,  0,  0,  0, 16}, '{ -4,  0,  4,  0,  0,  0, 16},
      '{ -4,  0,  0,  4,  0,  0, 16}, '{ -4,  0,  0,  0,  4,  0, 16}},
    '{'{ -2,  8,  0,  0,  0, 10,  0}, '{ -1,  3,  8,  0,  0,  6,  0},
      '{ -1,  2,  3,  8,  0,  4,  0}, '{  0,  1,  2,  3,  8,  2,  0},
      '{ -1,  4,  0,  0,  0,  3, 10}, '{ -1,  3,  4,  0,  0,  4,  6},
      '{ -1,  2,  3,  4,  0,  4,  4}, '{ -1,  2,  2,  3,  4,  3,  3}},
    '{'{-12, 14,  0,  0,  0, 14,  0}, '{-10,  0, 14,  0,  0, 12,  0},
      '{ -9,  0,  0, 14,  0, 11,  0}, '{ -8,  0,  0,  0, 14, 10,  0},
      '{-10, 12,  0,  0,  0,  0, 14}, '{ -9,  1, 12,  0,  0,  0, 12},
      '{ -8,  0,  0, 12,  0,  1, 11}, '{ -7,  0,  0,  1, 12,  1,  9}}
  };

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic start = 1'b0;
  block_t block = '0;
  logic half = 1'b0;
  logic hold = 1'b0;
  logic ow_space = 1'b1;
  pixel_t [1:0][63:0] side_left = '0;
  pixel_t [1:0][31:0] side_above = '0;
  pixel_t [1:0] side_corner = '0;
  logic out_valid;
  pixel_t [15:0] out_pixels;
  patch_info_t out_info;
  logic done;
  logic busy;

  filter_intra dut (
    .clk(clk),
    .reset(reset),
    .start(start),
    .block(block),
    .half(half),
    .hold(hold),
    .ow_space(ow_space),
    .side_left(side_left),
    .side_above(side_above),
    .side_corner(side_corner),
    .out_valid(out_valid),
    .out_pixels(out_pixels),
    .out_info(out_info),
    .done(done),
    .busy(busy)
  );

  always #5 clk = ~clk;

  // Cycle count, one per rising edge; the bench samples and drives at the falling edge.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Hold and ow_space as the engine took them, index k from k + 1 cycles back
  logic [ISSUE_TO_PATCH:0] hold_history = '0;
  logic [ISSUE_TO_PATCH:0] space_history = '1;

  always @(posedge clk) begin
    hold_history <= {hold_history[ISSUE_TO_PATCH-1:0], hold};
    space_history <= {space_history[ISSUE_TO_PATCH-1:0], ow_space};
  end

  // Block under test
  int width;
  int height;
  int mode;
  logic [5:0] block_tag;
  int start_cycle;
  bit clean;
  int expected [32][32];
  int patch_cycle [64];
  int patches_seen;
  bit block_open;
  int done_cycle;

  // Results
  int errors = 0;
  int blocks = 0;
  int clean_blocks = 0;
  int exact_blocks = 0;
  int patches_checked = 0;
  int loop_checked = 0;
  int gaps_checked = 0;
  int cycles_32x32 = 0;
  int first_error_lines = 0;
  bit [3:0][3:0] shapes_seen;

  function automatic void report(input string message);
    errors++;
    if (first_error_lines < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      first_error_lines++;
    end
  endfunction

  // Recursive intra prediction process, AV1 specification section 7.11.2.3
  function automatic void predict();
    int p [7];
    int sum;
    int rounded;
    int corner;
    corner = int'(side_corner[half]);
    for (int cell_row = 0; cell_row < height / 2; cell_row++) begin
      for (int cell_column = 0; cell_column < width / 4; cell_column++) begin
        for (int i = 0; i < 5; i++) begin
          if (cell_row == 0) begin
            p[i] = 4 * cell_column + i == 0 ? corner : int'(side_above[half][4*cell_column+i-1]);
          end else if (cell_column == 0 && i == 0) begin
            p[i] = int'(side_left[half][2*cell_row-1]);
          end else begin
            p[i] = expected[2*cell_row-1][4*cell_column+i-1];
          end
        end
        for (int i = 5; i < 7; i++) begin
          if (cell_column == 0) begin
            p[i] = int'(side_left[half][2*cell_row+i-5]);
          end else begin
            p[i] = expected[2*cell_row+i-5][4*cell_column-1];
          end
        end
        for (int k = 0; k < 8; k++) begin
          sum = 0;
          for (int i = 0; i < 7; i++) begin
            sum += TAPS[mode][k][i] * p[i];
          end
          rounded = sum >= 0 ? (sum + 8) >>> 4 : -((-sum + 8) >>> 4);
          expected[2*cell_row+k/4][4*cell_column+k%4] = rounded < 0 ? 0 : rounded > 1023 ? 1023 : rounded;
        end
      end
    end
  endfunction

  // Patch row i and column j leave no earlier than the loop allows, and exactly then in the
  // blocks whose cells never compete for a pipeline.
  function automatic void check_loop();
    int earliest;
    bit exact;
    exact = width <= 8 || height == 4;
    for (int g = 0; g < width * height / 16; g++) begin
      earliest = start_cycle + FIRST_PATCH + LOOP * (2 * (g / (width / 4)) + g % (width / 4));
      if (exact && patch_cycle[g] != earliest) begin
        report($sformatf("%0dx%0d block, patch %0d in cycle %0d after start, the loop puts it in cycle %0d",
                         width, height, g, patch_cycle[g] - start_cycle, earliest - start_cycle));
      end else if (patch_cycle[g] < earliest) begin
        report($sformatf("%0dx%0d block, patch %0d in cycle %0d after start, before cycle %0d of the loop",
                         width, height, g, patch_cycle[g] - start_cycle, earliest - start_cycle));
      end
      loop_checked++;
    end
    if (patch_cycle[0] != start_cycle + FIRST_PATCH) begin
      report($sformatf("%0dx%0d block, first patch in cycle %0d after start, not %0d", width, height,
                       patch_cycle[0] - start_cycle, FIRST_PATCH));
    end
    if (exact) begin
      exact_blocks++;
    end
  endfunction

  // Port monitor
  always @(negedge clk) begin
    if (!reset && out_valid) begin
      int g;
      int row;
      int column;
      g = int'(out_info.patch);
      if (hold_history[ISSUE_TO_PATCH-1] || !space_history[ISSUE_TO_PATCH-1]) begin
        report($sformatf("patch %0d leaves 5 cycles after a cycle with hold high or ow_space low", g));
      end
      gaps_checked++;
      if (!block_open) begin
        report("patch outside a block");
      end else if (g >= width * height / 16) begin
        report($sformatf("patch index %0d outside a %0dx%0d block", g, width, height));
      end else if (patch_cycle[g] >= 0) begin
        report($sformatf("patch %0d repeated", g));
      end else begin
        patch_cycle[g] = cycle;
        patches_seen++;
        if (out_info.tag != block_tag) begin
          report($sformatf("patch %0d with tag %0d, not %0d", g, out_info.tag, block_tag));
        end
        if (out_info.last_patch != (patches_seen == width * height / 16)) begin
          report($sformatf("patch %0d: last_patch %0b after %0d patches", g, out_info.last_patch, patches_seen));
        end
        row = 4 * (g / (width / 4));
        column = 4 * (g % (width / 4));
        for (int pixel = 0; pixel < 16; pixel++) begin
          if (int'(out_pixels[pixel]) != expected[row+pixel/4][column+pixel%4]) begin
            report($sformatf("%0dx%0d mode %0d patch %0d pixel %0d: %0d, expected %0d", width, height, mode,
                             g, pixel, out_pixels[pixel], expected[row+pixel/4][column+pixel%4]));
          end
        end
        patches_checked++;
      end
    end
    if (!reset && done) begin
      if (!block_open || patches_seen != width * height / 16) begin
        report("done without a finished block");
      end
      done_cycle = cycle;
      block_open = 1'b0;
    end
  end

  // Random edge pixels, with runs at the extremes so that the clip is reached
  task automatic randomize_edges(input int style);
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 64; k++) begin
        side_left[side][k] = style == 1 ? pixel_t'(1023 - $urandom_range(3)) :
                             style == 2 ? pixel_t'($urandom_range(3)) : pixel_t'($urandom_range(1023));
      end
      for (int k = 0; k < 32; k++) begin
        side_above[side][k] = style == 1 ? pixel_t'(1023 - $urandom_range(3)) :
                              style == 2 ? pixel_t'($urandom_range(3)) : pixel_t'($urandom_range(1023));
      end
      side_corner[side] = style == 1 ? pixel_t'($urandom_range(3)) :
                          style == 2 ? pixel_t'(1023 - $urandom_range(3)) : pixel_t'($urandom_range(1023));
    end
  endtask

  // One block: start it, stress hold and ow_space if asked, and wait for done.
  task automatic run_block(input int wlog, input int hlog, input int block_mode, input bit stress,
                           input int edge_style);
    int timeout;
    int hold_cycles;
    randomize_edges(edge_style);
    block = block_t'({$urandom, $urandom});
    block.wlog = 3'(wlog);
    block.hlog = 3'(hlog);
    block.fi_mode = 3'(block_mode);
    block.mode = MODE_FILTER;
    half = 1'($urandom_range(1));
    width = 4 << wlog;
    height = 4 << hlog;
    mode = block_mode;
    block_tag = block.tag;
    clean = !stress;
    predict();
    for (int g = 0; g < 64; g++) begin
      patch_cycle[g] = -1;
    end
    patches_seen = 0;
    block_open = 1'b1;
    shapes_seen[wlog][hlog] = 1'b1;

    start = 1'b1;
    start_cycle = cycle;
    if (stress) begin
      hold = $urandom_range(3) == 0;
      ow_space = $urandom_range(5) != 0;
    end
    @(negedge clk);
    start = 1'b0;
    block = block_t'({$urandom, $urandom});
    half = 1'($urandom_range(1));
    randomize_edges(0);

    // The alarm stays high for 2 cycles or more
    timeout = 0;
    hold_cycles = 0;
    while (block_open && timeout < 2000) begin
      if (stress) begin
        if (hold) begin
          hold_cycles++;
          hold = hold_cycles < 2 || $urandom_range(2) != 0;
        end else begin
          hold = $urandom_range(9) == 0;
          hold_cycles = 0;
        end
        ow_space = ow_space ? $urandom_range(11) != 0 : $urandom_range(2) == 0;
      end
      @(negedge clk);
      timeout++;
    end
    hold = 1'b0;
    ow_space = 1'b1;
    if (block_open) begin
      report($sformatf("%0dx%0d block did not finish in 2000 cycles (%0d patches)", width, height, patches_seen));
      block_open = 1'b0;
      return;
    end
    if (clean) begin
      check_loop();
      clean_blocks++;
      if (width == 32 && height == 32 && done_cycle - start_cycle > cycles_32x32) begin
        cycles_32x32 = done_cycle - start_cycle;
      end
    end
    blocks++;

    // Busy falls after done, and the next block may start in that cycle
    while (busy) begin
      @(negedge clk);
    end
    repeat ($urandom_range(2)) @(negedge clk);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // Every size and mode with the ports free, then random blocks with hold and ow_space
    for (int wlog = 0; wlog < 4; wlog++) begin
      for (int hlog = 0; hlog < 4; hlog++) begin
        for (int block_mode = 0; block_mode < 5; block_mode++) begin
          run_block(wlog, hlog, block_mode, 1'b0, block_mode % 3);
        end
      end
    end
    for (int n = 0; n < 300; n++) begin
      run_block($urandom_range(3), $urandom_range(3), $urandom_range(4), $urandom_range(2) != 0,
                $urandom_range(5) < 3 ? 0 : $urandom_range(1, 2));
    end

    $display("fi_loop: %0d blocks (%0d with the ports free, %0d of them with a fixed schedule), %0d patches compared",
             blocks, clean_blocks, exact_blocks, patches_checked);
    $display("fi_loop: %0d patch times checked against the 3-cycle loop, %0d against hold and ow_space 5 cycles before",
             loop_checked, gaps_checked);
    $display("fi_loop: a 32x32 block takes %0d cycles from start to its last patch", cycles_32x32);
    if (cycles_32x32 == 0 || cycles_32x32 > BLOCK_32X32_CYCLES) begin
      report($sformatf("a 32x32 block took %0d cycles, more than %0d", cycles_32x32, BLOCK_32X32_CYCLES));
    end
    if (shapes_seen != '1) begin
      report("not every block size was run");
    end
    if (errors == 0 && patches_checked > 0) begin
      $display("CHECK fi_loop PASS");
      $finish;
    end else begin
      $display("CHECK fi_loop FAIL %0d errors", errors);
      $fatal(1, "filter-intra loop check failed");
    end
  end

endmodule
