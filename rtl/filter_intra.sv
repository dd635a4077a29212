// Filter-intra engine
//
// We predict a filter-intra block as 4x2 cells, each computed from seven neighbor pixels with the
// taps of its mode, as the recursive intra prediction process of the AV1 specification (section
// 7.11.2.3) defines. Two cell pipelines of three stages each take the even and the odd cell rows, and
// a result comes back to the operand registers of both through a bypass, so a cell's right and lower
// neighbors can issue three cycles after it. Each pipeline issues one ready cell of its own rows a
// cycle, and a 4x4 patch leaves as soon as its lower cell, which is always an odd-row cell, is done,
// so at most one patch leaves a cycle.
module filter_intra
  import intra_pred_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic start,
  // verilator lint_off UNUSEDSIGNAL
  input  block_t block,
  // verilator lint_on UNUSEDSIGNAL
  input  logic half,
  input  logic hold,
  input  logic ow_space,

  // verilator lint_off UNUSEDSIGNAL
  input  pixel_t [1:0][63:0] side_left,
  // verilator lint_on UNUSEDSIGNAL
  input  pixel_t [1:0][31:0] side_above,
  input  pixel_t [1:0] side_corner,

  output logic out_valid,
  output pixel_t [15:0] out_pixels,
  output patch_info_t out_info,
  output logic done,
  output logic busy
);

  localparam int ROWS = 16;
  localparam int PAIRS = ROWS / 2;
  localparam int COLUMNS = 8;
  localparam int MODES = 5;

  function automatic logic [PAIRS-1:0] lowest_one(input logic [PAIRS-1:0] request);
    logic [PAIRS-1:0] grant;
    for (int pair = 0; pair < PAIRS; pair++) begin
      grant[pair] = request[pair] && (request & ((PAIRS'(1) << pair) - PAIRS'(1))) == '0;
    end
    return grant;
  endfunction

  // Block state
  logic active;
  logic [5:0] tag;
  logic [1:0] width_log;
  logic [MODES-1:0] mode_select;
  logic [3:0] last_row;
  logic [2:0] last_column;
  logic [COLUMNS-1:0] last_column_mask;

  logic [3:0] start_last_row;
  logic [2:0] start_last_column;
  logic [3:0] last_row_next;
  logic [COLUMNS-1:0] last_column_mask_next;
  logic start_fire;

  assign start_last_row = 4'((5'd2 << block.hlog[1:0]) - 5'd1);
  assign start_last_column = 3'((4'd1 << block.wlog[1:0]) - 4'd1);
  assign last_row_next = start ? start_last_row : last_row;
  assign last_column_mask_next = start ? COLUMNS'(1) << start_last_column : last_column_mask;
  assign start_fire = start && !hold && ow_space;

  always_ff @(posedge clk) begin
    if (start) begin
      tag <= block.tag;
      width_log <= block.wlog[1:0];
      last_column <= start_last_column;
      for (int mode = 0; mode < MODES; mode++) begin
        mode_select[mode] <= block.fi_mode == 3'(mode);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_row <= '0;
      last_column_mask <= '1;
    end else begin
      last_row <= last_row_next;
      last_column_mask <= last_column_mask_next;
    end
  end

  // Schedule state, one thermometer a row
  // Issued counts the cells chosen so far, started those that have reached the first cell stage.
  logic [ROWS-1:0][COLUMNS-1:0] issued;
  logic [ROWS-1:0][COLUMNS-1:0] started;
  logic [ROWS-1:0] ready;
  logic [ROWS-1:0] level;
  logic [ROWS-1:0][COLUMNS-1:0] next_column;

  // Neighbor stores
  pixel_t [ROWS-1:0][2:0] left_store;
  pixel_t [COLUMNS-1:0][3:0] above_store;
  pixel_t [COLUMNS-1:0][3:0] patch_top;

  // Pipelines, pipeline 0 for the even cell rows and 1 for the odd ones (row 2 x pair + pipeline)
  logic [1:0] issue_fire;
  logic [1:0][PAIRS-1:0] select;
  logic [1:0][COLUMNS-1:0] column_select;

  logic [1:0] issue_valid;
  logic [1:0][PAIRS-1:0] issue_pair_select;
  logic [1:0][COLUMNS-1:0] issue_column_select;

  logic [1:0] operand_valid;
  logic [1:0][2:0] operand_pair;
  logic [1:0][2:0] operand_column;
  pixel_t [1:0][6:0] operand;

  logic [1:0] multiple_valid;
  logic [1:0][2:0] multiple_pair;
  logic [1:0][2:0] multiple_column;
  pixel_t [1:0] multiple_corner;

  logic [1:0] sum_valid;
  logic [1:0][2:0] sum_pair;
  logic [1:0][2:0] sum_column;
  pixel_t [1:0] sum_corner;
  pixel_t [1:0][7:0] result;
  logic sum_last;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      next_column[row] = issued[row] ^ {issued[row][COLUMNS-2:0], 1'b1};
    end
  end

  // Cell selection
  // Each pipeline takes its topmost ready row that is level with the row below it, which keeps the
  // rows on a diagonal front, and otherwise its topmost ready row. The bottom row counts as level.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_select
    logic [PAIRS-1:0] pipe_ready;
    logic [PAIRS-1:0] preferred;

    always_comb begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pipe_ready[pair] = ready[2*pair+pipe];
        preferred[pair] = ready[2*pair+pipe] && level[2*pair+pipe];
      end
      select[pipe] = |preferred ? lowest_one(preferred) : lowest_one(pipe_ready);
      column_select[pipe] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        column_select[pipe] = column_select[pipe] | (select[pipe][pair] ? next_column[2*pair+pipe] : '0);
      end
    end

    assign issue_fire[pipe] = active && |pipe_ready && !hold && ow_space;
  end

  // Hold and ow_space must reach the issue registers with no register between.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= issue_fire;
    end
    issue_pair_select <= select;
    issue_column_select <= column_select;
  end

  // Schedule update
  // A row is ready when its newest cell has started and the cell above its next one has started
  // too, because a cell chosen now reaches the operand register two cycles later, when both results
  // are at the bypass or in the stores. Ready and level are registered, and we build them from the
  // current thermometers and this cycle's choices so that the choices only gate them. Rows below the
  // block start full.
  logic [ROWS-1:0][COLUMNS-1:0] issued_base;
  logic [ROWS-1:0][COLUMNS-1:0] issued_shifted;
  logic [ROWS-1:0][COLUMNS-1:0] started_next;
  logic [ROWS-1:0] fired;
  logic [ROWS-1:0] candidate;
  logic [ROWS-1:0] level_next;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (start) begin
        issued_base[row] = 4'(row) > start_last_row ? '1 : '0;
        started_next[row] = 4'(row) > start_last_row ? '1 : '0;
        fired[row] = row == 0 && start_fire;
      end else begin
        issued_base[row] = issued[row];
        started_next[row] = started[row];
        if (operand_valid[row%2] && operand_pair[row%2] == 3'(row / 2)) begin
          started_next[row] = {started[row][COLUMNS-2:0], 1'b1};
        end
        fired[row] = issue_fire[row%2] && select[row%2][row/2];
      end
      issued_shifted[row] = {issued_base[row][COLUMNS-2:0], 1'b1};
    end

    for (int row = 0; row < ROWS; row++) begin
      candidate[row] = !(|(issued_base[row] & last_column_mask_next))
          && started_next[row] == issued_base[row];
      if (row > 0) begin
        candidate[row] = candidate[row]
            && |((issued_base[row] ^ issued_shifted[row]) & started_next[row-1]);
      end
    end

    // Neighboring rows sit in different pipelines, so both may move in one cycle.
    for (int row = 0; row < ROWS - 1; row++) begin
      if (last_row_next == 4'(row)) begin
        level_next[row] = 1'b1;
      end else if (fired[row] && !fired[row+1]) begin
        level_next[row] = issued_shifted[row] == issued_base[row+1];
      end else if (fired[row+1] && !fired[row]) begin
        level_next[row] = issued_base[row] == issued_shifted[row+1];
      end else begin
        level_next[row] = issued_base[row] == issued_base[row+1];
      end
    end
    level_next[ROWS-1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '1;
      started <= '1;
      ready <= '0;
      level <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        issued[row] <= fired[row] ? issued_shifted[row] : issued_base[row];
      end
      started <= started_next;
      ready <= candidate & ~fired;
      level <= level_next;
    end
  end

  // Operand read and bypass
  // The left neighbor runs in the same pipeline and the upper one in the other, and a neighbor in
  // the sum stage is the only one whose result is not yet in the stores.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    localparam int OTHER = 1 - pipe;

    logic [PAIRS-1:0] left_pair_select;
    logic [PAIRS-1:0] up_pair_select;
    logic [COLUMNS-1:0] up_column_select;
    pixel_t [2:0] left_entry;
    pixel_t [3:0] above_entry;
    logic left_bypass;
    logic up_bypass;
    logic [2:0] issue_pair;
    logic [2:0] issue_column;

    always_comb begin
      left_pair_select = PAIRS'(1) << sum_pair[pipe];
      up_pair_select = PAIRS'(1) << sum_pair[OTHER];
      if (pipe == 0) begin
        up_pair_select = {up_pair_select[PAIRS-2:0], 1'b0};
      end
      up_column_select = COLUMNS'(1) << sum_column[OTHER];

      left_entry = '0;
      issue_pair = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        left_entry = left_entry | (issue_pair_select[pipe][pair] ? left_store[2*pair+pipe] : '0);
        issue_pair = issue_pair | (issue_pair_select[pipe][pair] ? 3'(pair) : 3'd0);
      end
      above_entry = '0;
      issue_column = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        above_entry = above_entry | (issue_column_select[pipe][column] ? above_store[column] : '0);
        issue_column = issue_column | (issue_column_select[pipe][column] ? 3'(column) : 3'd0);
      end

      left_bypass = sum_valid[pipe] && |(issue_pair_select[pipe] & left_pair_select);
      up_bypass = sum_valid[OTHER] && |(issue_pair_select[pipe] & up_pair_select)
          && |(issue_column_select[pipe] & up_column_select);
    end

    always_ff @(posedge clk) begin
      if (pipe == 0 && start) begin
        operand_pair[pipe] <= 3'd0;
        operand_column[pipe] <= 3'd0;
        operand[pipe][0] <= side_corner[half];
        operand[pipe][4:1] <= side_above[half][3:0];
        operand[pipe][5] <= side_left[half][0];
        operand[pipe][6] <= side_left[half][1];
      end else begin
        operand_pair[pipe] <= issue_pair;
        operand_column[pipe] <= issue_column;
        operand[pipe][0] <= left_bypass ? sum_corner[pipe] : left_entry[0];
        operand[pipe][5] <= left_bypass ? result[pipe][3] : left_entry[1];
        operand[pipe][6] <= left_bypass ? result[pipe][7] : left_entry[2];
        operand[pipe][4:1] <= up_bypass ? result[OTHER][7:4] : above_entry;
      end
    end

    // Cell datapath
    filter_cell u_cell (
      .clk(clk),
      .mode_select(mode_select),
      .operand(operand[pipe]),
      .result(result[pipe])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= '0;
      multiple_valid <= '0;
      sum_valid <= '0;
    end else begin
      operand_valid <= {issue_valid[1], issue_valid[0] || start_fire};
      multiple_valid <= operand_valid;
      sum_valid <= multiple_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      multiple_pair[pipe] <= operand_pair[pipe];
      multiple_column[pipe] <= operand_column[pipe];
      multiple_corner[pipe] <= operand[pipe][4];
      sum_pair[pipe] <= multiple_pair[pipe];
      sum_column[pipe] <= multiple_column[pipe];
      sum_corner[pipe] <= multiple_corner[pipe];
    end
  end

  assign sum_last = sum_pair[1] == last_row[3:1] && sum_column[1] == last_column;

  // Store update
  // Two cells in the sum stage are never in one row or one column, because each depends on every
  // cell above and left of it.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int row = 0; row < ROWS; row++) begin
        left_store[row][0] <= row == 0 ? side_corner[half] : side_left[half][2*row-1];
        left_store[row][1] <= side_left[half][2*row];
        left_store[row][2] <= side_left[half][2*row+1];
      end
      for (int column = 0; column < COLUMNS; column++) begin
        above_store[column] <= side_above[half][4*column +: 4];
      end
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (sum_valid[pipe]) begin
          left_store[2*sum_pair[pipe]+pipe] <= {result[pipe][7], result[pipe][3], sum_corner[pipe]};
          above_store[sum_column[pipe]] <= result[pipe][7:4];
        end
      end
      if (sum_valid[0]) begin
        patch_top[sum_column[0]] <= result[0][3:0];
      end
    end
  end

  // Patch output
  always_ff @(posedge clk) begin
    if (sum_valid[1]) begin
      out_pixels[3:0] <= patch_top[sum_column[1]];
      out_pixels[7:4] <= above_store[sum_column[1]];
      out_pixels[15:8] <= result[1];
      out_info.tag <= tag;
      out_info.patch <= (8'(sum_pair[1]) << width_log) | 8'(sum_column[1]);
      out_info.last_patch <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      out_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (sum_valid[1] && sum_last) begin
        active <= 1'b0;
      end
      out_valid <= sum_valid[1];
      done <= out_valid && out_info.last_patch;
    end
  end

  assign busy = active || out_valid || done;

  // Schedule checks
  // We keep each pipeline's last two operand cells and check every new one against them and the
  // other pipeline: a cell enters once, in row order, and only three or more cycles after its left
  // and upper neighbors did. A row is ready when both neighbors of its next cell have passed the
  // operand registers, and in a cycle with a ready row of a pipeline, hold low and ow_space high,
  // that pipeline must choose a cell. This readiness is taken from the issue and operand registers,
  // not from the started thermometers.
  logic [1:0][1:0] history_valid;
  logic [1:0][1:0][3:0] history_row;
  logic [1:0][1:0][2:0] history_column;
  logic history_allowed;
  logic [1:0] history_feed;
  logic [1:0] history_should_issue;
  logic [ROWS-1:0] check_ready;
  logic [1:0][3:0] operand_row;
  logic [1:0][3:0] issue_row;
  logic [1:0] check_any;
  logic [1:0] operand_inside;
  logic [1:0] operand_in_order;
  logic [1:0] left_old;
  logic [1:0] up_old;

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      operand_row[pipe] = {operand_pair[pipe], 1'(pipe)};
      issue_row[pipe] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (issue_pair_select[pipe][pair]) begin
          issue_row[pipe] = 4'(2*pair+pipe);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
      history_allowed <= 1'b0;
      history_feed <= '0;
      history_should_issue <= '0;
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        history_valid[pipe] <= {history_valid[pipe][0], operand_valid[pipe]};
        history_should_issue[pipe] <= active && !start && check_any[pipe] && !hold && ow_space;
      end
      history_allowed <= !hold && ow_space;
      history_feed <= {issue_valid[1], issue_valid[0] || (start && !hold && ow_space)};
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      history_row[pipe] <= {history_row[pipe][0], operand_row[pipe]};
      history_column[pipe] <= {history_column[pipe][0], operand_column[pipe]};
    end
  end

  // Cell (row, column) is in flight when it sits in its pipeline's issue or operand register.
  function automatic logic in_flight(input logic [3:0] row, input logic [2:0] column,
                                     input logic [1:0] issue_valid_now,
                                     input logic [1:0][3:0] issue_row_now,
                                     input logic [1:0][COLUMNS-1:0] issue_column_now,
                                     input logic [1:0] operand_valid_now,
                                     input logic [1:0][3:0] operand_row_now,
                                     input logic [1:0][2:0] operand_column_now);
    logic pipe;
    pipe = row[0];
    return (issue_valid_now[pipe] && issue_row_now[pipe] == row && issue_column_now[pipe][column])
        || (operand_valid_now[pipe] && operand_row_now[pipe] == row && operand_column_now[pipe] == column);
  endfunction

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      check_ready[row] = !(|(issued[row] & last_column_mask));
      for (int column = 0; column < COLUMNS; column++) begin
        if (column > 0 && next_column[row][column]) begin
          check_ready[row] = check_ready[row] && !in_flight(4'(row), 3'(column - 1), issue_valid, issue_row,
              issue_column_select, operand_valid, operand_row, operand_column);
        end
        if (row > 0 && next_column[row][column]) begin
          check_ready[row] = check_ready[row] && issued[row-1][column]
              && !in_flight(4'(row - 1), 3'(column), issue_valid, issue_row, issue_column_select,
                            operand_valid, operand_row, operand_column);
        end
      end
    end

    for (int pipe = 0; pipe < 2; pipe++) begin
      check_any[pipe] = 1'b0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        check_any[pipe] = check_any[pipe] || check_ready[2*pair+pipe];
      end
    end

    for (int pipe = 0; pipe < 2; pipe++) begin
      operand_inside[pipe] = operand_row[pipe] <= last_row && operand_column[pipe] <= last_column;
      operand_in_order[pipe] = issued[operand_row[pipe]] == COLUMNS'((1 << (int'(operand_column[pipe]) + 1)) - 1);
      left_old[pipe] = operand_column[pipe] == 3'd0
          || !((history_valid[pipe][0] && history_row[pipe][0] == operand_row[pipe])
               || (history_valid[pipe][1] && history_row[pipe][1] == operand_row[pipe]));
      up_old[pipe] = operand_row[pipe] == 4'd0;
    end

    // The upper neighbor runs in the other pipeline, and may sit in its operand register right now.
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (operand_row[pipe] != 4'd0) begin
        up_old[pipe] = issued[operand_row[pipe] - 4'd1][operand_column[pipe]]
            && !in_flight(operand_row[pipe] - 4'd1, operand_column[pipe], issue_valid, issue_row,
                          issue_column_select, operand_valid, operand_row, operand_column)
            && !(history_valid[1-pipe][0] && history_row[1-pipe][0] == operand_row[pipe] - 4'd1
                 && history_column[1-pipe][0] == operand_column[pipe])
            && !(history_valid[1-pipe][1] && history_row[1-pipe][1] == operand_row[pipe] - 4'd1
                 && history_column[1-pipe][1] == operand_column[pipe]);
      end
    end
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_check
    cell_inside: assert property (@(posedge clk) disable iff (reset) !operand_valid[pipe] || operand_inside[pipe])
      else $error("cell outside the block");
    cell_once_in_order: assert property (@(posedge clk) disable iff (reset)
        !operand_valid[pipe] || operand_in_order[pipe])
      else $error("cell taken twice or out of row order");
    cell_after_left: assert property (@(posedge clk) disable iff (reset) !operand_valid[pipe] || left_old[pipe])
      else $error("cell less than 3 cycles after its left neighbor");
    cell_after_up: assert property (@(posedge clk) disable iff (reset) !operand_valid[pipe] || up_old[pipe])
      else $error("cell before or less than 3 cycles after its upper neighbor");
    cell_no_wait: assert property (@(posedge clk) disable iff (reset)
        !history_should_issue[pipe] || issue_valid[pipe])
      else $error("a ready cell waited with hold low and ow_space high");
    issue_allowed: assert property (@(posedge clk) disable iff (reset) !issue_valid[pipe] || history_allowed)
      else $error("cell issued while hold was high or ow_space low");
    operand_fed: assert property (@(posedge clk) disable iff (reset) operand_valid[pipe] == history_feed[pipe])
      else $error("operand register out of step with the issue register");
  end

  sums_apart: assert property (@(posedge clk) disable iff (reset)
      !(sum_valid[0] && sum_valid[1]) || sum_column[0] != sum_column[1])
    else $error("two cells of one column in the sum stage");
  start_idle: assert property (@(posedge clk) disable iff (reset) !start || !busy)
    else $error("start while busy");
  start_block: assert property (@(posedge clk) disable iff (reset)
      !start || (block.wlog <= 3'd3 && block.hlog <= 3'd3 && block.fi_mode <= 3'd4))
    else $error("filter-intra block larger than 32 x 32 or mode above 4");

endmodule
