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
  input logic [1:0] left_pair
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

endmodule
