// Intra edge filter and upsampling of eight edge samples of one side
//
// The first stage forms the two pair sums of each output from the clamped window, picking the
// taps of the 5-tap kernel or, on an upsampled side, of the 4-tap interpolation, and weights
// them for the kernel as three terms. The second stage adds the terms, rounds and clips, and is
// left to the caller's register. The above side passes even outputs and
// the left side odd ones when upsampling.
module edge_filter
  import intra_pred_pkg::*;
#(
  parameter int LEFT = 0
) (
  input  logic clk,
  input  logic load,
  input  pixel_t [11:0] tap,
  input  pixel_t [7:0] center,
  input  logic [7:0] filter_enable,
  input  logic [1:0] strength,
  input  logic upsample,
  output pixel_t [7:0] result
);

  // Pair sums, weighted as three terms of each output
  // The rounding constant and a single inner pair ride in the center term, 9 where -outer is added
  // as ~outer. Every sum is formed from the taps alone and the block's parameters only pick among
  // them at the end, because the strength and upsample flags arrive late and fan out to 16 slots.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] base_next [8];
  logic [15:0] inner_next [8];
  logic [15:0] outer_next [8];
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      int first;
      int pass_tap;
      logic interpolate;
      logic filtered;
      logic [10:0] inner_kernel;
      logic [10:0] outer_kernel;
      logic [10:0] inner_upsampled;
      logic [10:0] outer_upsampled;
      logic [14:0] strong_base;
      logic [14:0] interpolated_base;
      if (LEFT != 0) begin
        interpolate = slot % 2 == 0;
        first = slot / 2;
        pass_tap = 2 + (slot - 1) / 2;
      end else begin
        interpolate = slot % 2 == 1;
        first = 1 + (slot - 1) / 2;
        pass_tap = 2 + slot / 2;
      end
      filtered = filter_enable[slot] && strength != 2'd0;

      inner_kernel = 11'(tap[slot + 1]) + 11'(tap[slot + 3]);
      outer_kernel = 11'(tap[slot]) + 11'(tap[slot + 4]);
      inner_upsampled = 11'(tap[first + 1]) + 11'(tap[first + 2]);
      outer_upsampled = 11'(tap[first]) + 11'(tap[first + 3]);
      strong_base = 15'({center[slot], 2'b00}) + 15'({center[slot], 1'b0}) + 15'd8 + 15'(inner_kernel);
      interpolated_base = 15'd9 + 15'(inner_upsampled);

      // Kernels 4 8 4, 5 6 5, 2 4 4 4 2, and -1 9 9 -1 for the interpolation
      inner_next[slot] = '0;
      outer_next[slot] = '0;
      if (upsample && interpolate) begin
        base_next[slot] = 16'(interpolated_base);
        inner_next[slot] = 16'(inner_upsampled) << 3;
        outer_next[slot] = ~16'(outer_upsampled);
      end else if (upsample) begin
        base_next[slot] = {2'b00, tap[pass_tap], 4'b1000};
      end else if (!filtered) begin
        base_next[slot] = {2'b00, center[slot], 4'b1000};
      end else if (strength == 2'd1) begin
        base_next[slot] = {3'b000, center[slot], 3'b000} + 16'd8;
        inner_next[slot] = 16'(inner_kernel) << 2;
      end else if (strength == 2'd2) begin
        base_next[slot] = 16'(strong_base);
        inner_next[slot] = 16'(inner_kernel) << 2;
      end else begin
        base_next[slot] = {4'b0000, center[slot], 2'b00} + 16'd8;
        inner_next[slot] = 16'(inner_kernel) << 2;
        outer_next[slot] = 16'(outer_kernel) << 1;
      end
    end
  end

  // Term registers, holding only the bits that can be 1
  // Slots are taken in pairs, one that interpolates when upsampling (odd above, even left) and one
  // that never does. The interpolating outer term is stored as 13-bit two's complement, because
  // bits 15:12 of ~outer and of outer << 1 are always equal.
  // Every range starts at bit 0. With offset ranges such as [13:2], the netlist and sign-off's
  // reading of the RTL numbered the bits differently, and the wrong bits were paired.
  logic [13:0] base [8];
  logic [11:0] inner_interpolating [4];
  logic [10:0] inner_passing [4];
  logic [12:0] outer_interpolating [4];
  logic [10:0] outer_passing [4];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int pair = 0; pair < 4; pair++) begin
        inner_interpolating[pair] <= inner_next[LEFT != 0 ? 2 * pair : 2 * pair + 1][13:2];
        outer_interpolating[pair] <= outer_next[LEFT != 0 ? 2 * pair : 2 * pair + 1][12:0];
        inner_passing[pair] <= inner_next[LEFT != 0 ? 2 * pair + 1 : 2 * pair][12:2];
        outer_passing[pair] <= outer_next[LEFT != 0 ? 2 * pair + 1 : 2 * pair][11:1];
      end
      for (int slot = 0; slot < 8; slot++) begin
        base[slot] <= base_next[slot][13:0];
      end
    end
  end

  // One sum, then the clip
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [15:0] sum;
      // verilator lint_on UNUSEDSIGNAL
      logic [15:0] inner_term;
      logic [15:0] outer_term;
      if ((slot % 2 == 0) == (LEFT != 0)) begin
        inner_term = {2'b00, inner_interpolating[slot / 2], 2'b00};
        outer_term = {{3{outer_interpolating[slot / 2][12]}}, outer_interpolating[slot / 2]};
      end else begin
        inner_term = {3'b000, inner_passing[slot / 2], 2'b00};
        outer_term = {4'b0000, outer_passing[slot / 2], 1'b0};
      end
      sum = 16'(base[slot]) + inner_term + outer_term;
      if (sum[15]) begin
        result[slot] = '0;
      end else if (sum[14]) begin
        result[slot] = 10'd1023;
      end else begin
        result[slot] = sum[13:4];
      end
    end
  end

endmodule
