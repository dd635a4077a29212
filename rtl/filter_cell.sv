// Filter-intra cell datapath
//
// One 4x2 cell passes three register stages: the odd multiples of each of its seven neighbor pixels,
// then the taps of the block's mode picked from those multiples and reduced to a carry-save pair,
// and last the carry-propagate add, rounding and clip, which leaves the result combinational for the
// stores and the bypass. Picking the taps after the multiples keeps the mode multiplexers out of the
// operand register's fan-out.
module filter_cell
  import intra_pred_pkg::*;
(
  input  logic clk,
  input  logic [4:0] mode_select,
  input  pixel_t [6:0] operand,
  output pixel_t [7:0] result
);

  localparam int MODES = 5;
  localparam int SUM_BITS = PIXEL_BITS + 6;
  localparam int MULTIPLE_BITS = PIXEL_BITS + 4;

  // Intra_Filter_Taps, AV1 specification section 7.11.2.3
  // Indexed by mode, cell pixel (4 x row + column) and neighbor p[0] to p[6].
  localparam int FILTER_TAPS [MODES][8][7] = '{
    '{'{ -6, 10,  0,  0,  0, 12,  0},
      '{ -5,  2, 10,  0,  0,  9,  0},
      '{ -3,  1,  1, 10,  0,  7,  0},
      '{ -3,  1,  1,  2, 10,  5,  0},
      '{ -4,  6,  0,  0,  0,  2, 12},
      '{ -3,  2,  6,  0,  0,  2,  9},
      '{ -3,  2,  2,  6,  0,  2,  7},
      '{ -3,  1,  2,  2,  6,  3,  5}},
    '{'{-10, 16,  0,  0,  0, 10,  0},
      '{ -6,  0, 16,  0,  0,  6,  0},
      '{ -4,  0,  0, 16,  0,  4,  0},
      '{ -2,  0,  0,  0, 16,  2,  0},
      '{-10, 16,  0,  0,  0,  0, 10},
      '{ -6,  0, 16,  0,  0,  0,  6},
      '{ -4,  0,  0, 16,  0,  0,  4},
      '{ -2,  0,  0,  0, 16,  0,  2}},
    '{'{ -8,  8,  0,  0,  0, 16,  0},
      '{ -8,  0,  8,  0,  0, 16,  0},
      '{ -8,  0,  0,  8,  0, 16,  0},
      '{ -8,  0,  0,  0,  8, 16,  0},
      '{ -4,  4,  0,  0,  0,  0, 16},
      '{ -4,  0,  4,  0,  0,  0, 16},
      '{ -4,  0,  0,  4,  0,  0, 16},
      '{ -4,  0,  0,  0,  4,  0, 16}},
    '{'{ -2,  8,  0,  0,  0, 10,  0},
      '{ -1,  3,  8,  0,  0,  6,  0},
      '{ -1,  2,  3,  8,  0,  4,  0},
      '{  0,  1,  2,  3,  8,  2,  0},
      '{ -1,  4,  0,  0,  0,  3, 10},
      '{ -1,  3,  4,  0,  0,  4,  6},
      '{ -1,  2,  3,  4,  0,  4,  4},
      '{ -1,  2,  2,  3,  4,  3,  3}},
    '{'{-12, 14,  0,  0,  0, 14,  0},
      '{-10,  0, 14,  0,  0, 12,  0},
      '{ -9,  0,  0, 14,  0, 11,  0},
      '{ -8,  0,  0,  0, 14, 10,  0},
      '{-10, 12,  0,  0,  0,  0, 14},
      '{ -9,  1, 12,  0,  0,  0, 12},
      '{ -8,  0,  0, 12,  0,  1, 11},
      '{ -7,  0,  0,  1, 12,  1,  9}}
  };

  // Every tap is a power of two times an odd factor of 1 to 11, and the neighbor p[0] has the only
  // negative taps, so its terms are subtracted.
  function automatic int odd_factor(input int tap);
    int factor;
    factor = tap < 0 ? -tap : tap;
    while (factor != 0 && factor % 2 == 0) begin
      factor = factor / 2;
    end
    return factor;
  endfunction

  function automatic int factor_shift(input int tap);
    int factor;
    int shift;
    factor = tap < 0 ? -tap : tap;
    shift = 0;
    while (factor != 0 && factor % 2 == 0) begin
      factor = factor / 2;
      shift++;
    end
    return shift;
  endfunction

  function automatic bit factor_used(input logic [2:0] neighbor, input int factor);
    bit used;
    used = 1'b0;
    for (int mode = 0; mode < MODES; mode++) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (FILTER_TAPS[mode][pixel][neighbor] != 0
            && odd_factor(FILTER_TAPS[mode][pixel][neighbor]) == factor) begin
          used = 1'b1;
        end
      end
    end
    return used;
  endfunction

  // Negative sums clip to 0 whatever their rounding, so only the sign and the top bits matter.
  function automatic pixel_t clip_pixel(input logic signed [SUM_BITS-1:0] value);
    if (value[SUM_BITS-1]) begin
      return '0;
    end
    if (|value[SUM_BITS-2:PIXEL_BITS+4]) begin
      return '1;
    end
    return value[PIXEL_BITS+3:4];
  endfunction

  // Carry-save adder: word 0 is the sum, word 1 the carry, both modulo 2^SUM_BITS
  function automatic logic [1:0][SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] first,
                                                        input logic [SUM_BITS-1:0] second,
                                                        input logic [SUM_BITS-1:0] third);
    logic [1:0][SUM_BITS-1:0] reduced;
    reduced[0] = first ^ second ^ third;
    reduced[1] = {(first[SUM_BITS-2:0] & second[SUM_BITS-2:0])
                  | (first[SUM_BITS-2:0] & third[SUM_BITS-2:0])
                  | (second[SUM_BITS-2:0] & third[SUM_BITS-2:0]), 1'b0};
    return reduced;
  endfunction

  // Stage 1: odd multiples
  // Only the factors that some tap of the neighbor uses get a register, and only as wide as the
  // largest multiple.
  logic [MULTIPLE_BITS-1:0] multiple [7][12];

  for (genvar neighbor = 0; neighbor < 7; neighbor++) begin : g_neighbor
    for (genvar factor = 1; factor < 12; factor += 2) begin : g_factor
      if (factor_used(3'(neighbor), factor)) begin : g_used
        localparam int WIDTH = $clog2(((1 << PIXEL_BITS) - 1) * factor + 1);

        logic [WIDTH-1:0] value;

        always_ff @(posedge clk) begin
          value <= WIDTH'(operand[neighbor]) * WIDTH'(factor);
        end

        assign multiple[neighbor][factor] = MULTIPLE_BITS'(value);
      end else begin : g_unused
        assign multiple[neighbor][factor] = '0;
      end
    end
    for (genvar factor = 0; factor < 12; factor += 2) begin : g_even
      assign multiple[neighbor][factor] = '0;
    end
  end

  // Stage 2: tap selection and carry-save sums
  // The products of p[0] enter inverted, and the one that completes their negation joins the
  // rounding constant of Round2Signed.
  logic [7:0][SUM_BITS-1:0] words;
  logic [1:0][SUM_BITS-1:0] tree_1a;
  logic [1:0][SUM_BITS-1:0] tree_1b;
  logic [1:0][SUM_BITS-1:0] tree_2a;
  logic [1:0][SUM_BITS-1:0] tree_2b;
  logic [1:0][SUM_BITS-1:0] tree_3;
  logic [7:0][1:0][SUM_BITS-1:0] sum_next;
  logic [7:0][1:0][SUM_BITS-1:0] sum;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      for (int neighbor = 0; neighbor < 7; neighbor++) begin
        words[neighbor] = '0;
        for (int mode = 0; mode < MODES; mode++) begin
          if (FILTER_TAPS[mode][pixel][neighbor] != 0 && mode_select[mode]) begin
            words[neighbor] = words[neighbor]
                | (SUM_BITS'(multiple[neighbor][odd_factor(FILTER_TAPS[mode][pixel][neighbor])])
                   << factor_shift(FILTER_TAPS[mode][pixel][neighbor]));
          end
        end
      end
      words[0] = ~words[0];
      words[7] = SUM_BITS'(9);
      tree_1a = compress(words[0], words[1], words[2]);
      tree_1b = compress(words[3], words[4], words[5]);
      tree_2a = compress(tree_1a[0], tree_1a[1], tree_1b[0]);
      tree_2b = compress(tree_1b[1], words[6], words[7]);
      tree_3 = compress(tree_2a[0], tree_2a[1], tree_2b[0]);
      sum_next[pixel] = compress(tree_3[0], tree_3[1], tree_2b[1]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

  // Stage 3: final add, rounding and clip
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      result[pixel] = clip_pixel(sum[pixel][0] + sum[pixel][1]);
    end
  end

endmodule
