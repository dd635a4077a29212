// Simulation checks of edge preparation, bound into every edge_prep instance
module edge_prep_checks (
  input logic clk,
  input logic reset,
  input logic accept,
  input logic hit,
  input logic [4:0] hit_step,
  input logic [4:0] hit_stop,
  input logic window_valid,
  input logic [4:0] window_step,
  input logic sample_valid,
  input logic [4:0] sample_step,
  input logic filter_valid,
  input logic [4:0] filter_step,
  input logic settled,
  input logic above_writes,
  input logic left_writes,
  input logic [1:0] above_pair,
  input logic [1:0] left_pair,
  input logic prep_clear,
  input logic watching,
  input logic restart,
  input logic [4:0] restart_from,
  input logic [5:0] written_count,
  input logic dc_current,
  input logic [17:0] dc_total,
  input logic [8:0] dc_rounding,
  input logic have_above,
  input logic have_left,
  input logic origin,
  input logic step_go,
  input logic [4:0] issue_step,
  input logic corner_hit,
  input intra_pred_pkg::pixel_t corner_rd_data,
  input intra_pred_pkg::pixel_t corner_sample,
  input logic [12:0] corner_times_six,
  input logic [7:0] above_valid,
  input logic [7:0] left_valid,
  input logic [6:0] width,
  input logic [6:0] height,
  input intra_pred_pkg::block_t block,
  input intra_pred_pkg::pixel_t [143:0] above_copy,
  input intra_pred_pkg::pixel_t [143:0] left_copy
);

  // Redo range: every step from the first to the last one that a landed beat reaches is written
  // again after the beat, or is on its way to the edge store when the block settles, since no
  // restart can drop a step after that. A write in the landing cycle of a step
  // that the beat reaches comes from a window read before the beat, so it does not count.
  logic [31:0] owed;
  logic [31:0] reached;
  logic [31:0] flying;

  always_comb begin
    flying = (window_valid ? 32'd1 << window_step : 32'd0) | (sample_valid ? 32'd1 << sample_step : 32'd0) |
             (filter_valid ? 32'd1 << filter_step : 32'd0);
    reached = '0;
    for (int s = 0; s < 32; s++) begin
      reached[s] = hit && 5'(s) >= hit_step && 5'(s) <= hit_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || accept) begin
      owed <= '0;
    end else begin
      owed <= (owed & ~(filter_valid ? 32'd1 << filter_step : 32'd0)) | reached;
    end
  end

  redo_range_written: assert property (@(posedge clk) disable iff (reset) settled |-> (owed & ~flying) == '0)
    else $error("edge_prep: half handed on with steps %b not written again after a landed beat", owed & ~flying);

  // The two sides never write the same edge-store bank pair in one cycle
  sides_never_meet: assert property (@(posedge clk) disable iff (reset)
                                     above_writes && left_writes |-> above_pair != left_pair);

  // Written mark: a restart never goes above the steps already written, since its first step is
  // the oldest one not written or one that a beat reaches below it. The mark's restart compare then
  // only ever lowers the mark.
  mark_restart_below: assert property (@(posedge clk) disable iff (reset) restart |-> 6'(restart_from) <= written_count)
    else $error("edge_prep: restart from step %0d above the written mark %0d", restart_from, written_count);

  // DC total: whenever the tap register may take the DC value as current, the total equals the sum
  // of AboveRow[0..w - 1] and LeftCol[0..h - 1] from the copy, with the entries at or past the
  // available count taken from the last available sample, plus the rounding term.
  // A watched block is judged only once prep_clear has been high for a whole cycle, as the tap
  // register waits for that. Before then its copy may hold store words that the owed beats have not
  // yet written, which are unknown in four states and are written again before the value is taken.
  logic [17:0] copy_sum;
  logic clear_before;
  logic dc_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_before <= 1'b0;
    end else begin
      clear_before <= prep_clear;
    end
  end

  assign dc_taken = dc_current && (!watching || (prep_clear && clear_before));

  always_comb begin
    copy_sum = 18'(dc_rounding);
    for (int index = 0; index < 64; index++) begin
      if (have_above && 7'(index) < width) begin
        copy_sum = copy_sum + 18'(above_copy[(8'(index) < above_valid ? index : 32'(above_valid) - 1) + 4 * 32'(block.x4[1:0])]);
      end
      if (have_left && 7'(index) < height) begin
        copy_sum = copy_sum + 18'(left_copy[(8'(index) < left_valid ? index : 32'(left_valid) - 1) + 4 * 32'(block.y4[1:0])]);
      end
    end
  end

  dc_total_from_copy: assert property (@(posedge clk) disable iff (reset) dc_taken |-> dc_total == copy_sum)
    else $error("edge_prep: DC total %0d taken as current, the copy sums to %0d", dc_total, copy_sum);

  // Corner of the first step: a step 0 that issues takes the pixel that the corner store shows,
  // and its multiple of six. A write on the block's diagonal in the issue cycle is left out, as it
  // restarts the steps in the next cycle.
  corner_current: assert property (@(posedge clk) disable iff (reset)
                                   step_go && issue_step == 5'd0 && have_above && have_left && !origin && !corner_hit |->
                                   corner_sample == corner_rd_data && corner_times_six == 13'(corner_sample) * 13'd6)
    else $error("edge_prep: step 0 takes corner %0d (times six %0d), the corner store shows %0d",
                corner_sample, corner_times_six, corner_rd_data);

endmodule
