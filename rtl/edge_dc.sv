// DC value of the block being prepared, summed from the copy and divided exactly
//
// Each side keeps one partial sum for every 4 samples of AboveRow[0..w - 1] or LeftCol[0..h - 1],
// rewritten whenever a response or a beat writes that part of the copy, and the tail's repeats of
// the last available sample are added here as one product. The total is therefore always the sum
// of the copy as it stands, with no step in its path. A divisor of 3 or 5 times a power of two is
// taken as a shift and a multiply by (2^16 - 1) / 3 or (2^16 - 1) / 5, which is exact for every
// quotient below 65538 once the shifted total is one higher than the true quotient. Every stage
// carries its own half and divisor, because the next block may start before the value is out.
module edge_dc
  import intra_pred_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [2:0] wlog,
  input  logic [2:0] hlog,
  input  logic have_above,
  input  logic have_left,
  input  logic half,
  input  logic [15:0][11:0] above_parts,
  input  logic [15:0][11:0] left_parts,
  input  pixel_t above_last,
  input  pixel_t left_last,
  input  logic [6:0] above_repeats,
  input  logic [6:0] left_repeats,
  input  logic written,
  output logic dc_valid,
  output logic dc_half,
  output pixel_t dc_value,
  output logic [17:0] total,
  output logic [8:0] rounding,
  output logic busy
);

  // Divisor as a power of two times 1, 3 or 5, held for the block
  logic [2:0] short_log;
  logic [1:0] log_difference;
  logic [2:0] shift_next;
  logic [8:0] rounding_next;
  logic [2:0] shift;
  logic by_three;
  logic by_five;
  logic have_edge;

  always_comb begin
    if (wlog < hlog) begin
      short_log = wlog;
      log_difference = 2'(hlog - wlog);
    end else begin
      short_log = hlog;
      log_difference = 2'(wlog - hlog);
    end
    if (have_above && have_left) begin
      shift_next = short_log;
      if (log_difference == 2'd0) begin
        shift_next = short_log + 3'd1;
      end
      rounding_next = 9'(((9'd4 << wlog) + (9'd4 << hlog)) >> 1);
      if (log_difference != 2'd0) begin
        rounding_next = rounding_next + (9'd4 << short_log);
      end
    end else if (have_above) begin
      shift_next = wlog;
      rounding_next = 9'd2 << wlog;
    end else begin
      shift_next = hlog;
      rounding_next = 9'd2 << hlog;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift <= shift_next;
      rounding <= rounding_next;
      by_three <= have_above && have_left && log_difference == 2'd1;
      by_five <= have_above && have_left && log_difference == 2'd2;
      have_edge <= have_above || have_left;
    end
  end

  // Sums of four parts and the tail products
  logic [7:0][13:0] quad;
  logic [16:0] above_tail;
  logic [16:0] left_tail;
  logic quad_half;
  logic [7:0] quad_shift;
  logic [8:0] quad_rounding;
  logic quad_three;
  logic quad_five;
  logic quad_edge;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quad[q] <= 14'(above_parts[4 * q]) + 14'(above_parts[4 * q + 1]) + 14'(above_parts[4 * q + 2]) +
                 14'(above_parts[4 * q + 3]);
      quad[q + 4] <= 14'(left_parts[4 * q]) + 14'(left_parts[4 * q + 1]) + 14'(left_parts[4 * q + 2]) +
                     14'(left_parts[4 * q + 3]);
    end
    // A zero count gives a zero tail even while the last sample is still unknown, as it is after a
    // reset until the side is first read, which would otherwise make the total unknown.
    above_tail <= above_repeats == '0 ? '0 : 17'(above_last) * 17'(above_repeats);
    left_tail <= left_repeats == '0 ? '0 : 17'(left_last) * 17'(left_repeats);
    quad_half <= half;
    quad_shift <= 8'd1 << shift;
    quad_rounding <= rounding;
    quad_three <= by_three;
    quad_five <= by_five;
    quad_edge <= have_edge;
  end

  // Total
  logic total_half;
  logic [7:0] total_shift;
  logic total_three;
  logic total_five;
  logic total_edge;

  always_ff @(posedge clk) begin
    total <= 18'(quad[0]) + 18'(quad[1]) + 18'(quad[2]) + 18'(quad[3]) + 18'(quad[4]) + 18'(quad[5]) +
             18'(quad[6]) + 18'(quad[7]) + 18'(above_tail) + 18'(left_tail) + 18'(quad_rounding);
    total_half <= quad_half;
    total_shift <= quad_shift;
    total_three <= quad_three;
    total_five <= quad_five;
    total_edge <= quad_edge;
  end

  // Shift, then 85 or 51 times the quotient plus one
  // The shift is one-hot from the quad stage on, and the factor's terms are picked before a single
  // four-term add, so neither select lies behind an adder.
  logic [15:0] quotient;
  logic [21:0] scaled;
  logic [21:0] scaled_next;
  logic [21:0] term_low;
  logic [21:0] term_middle;
  logic [21:0] term_high;
  logic divide;
  logic scaled_edge;

  always_comb begin
    quotient = '0;
    for (int k = 0; k < 8; k++) begin
      quotient = quotient | ({16{total_shift[k]}} & 16'(total >> (k + 2)));
    end
    term_low = '0;
    term_middle = '0;
    term_high = '0;
    if (total_three) begin
      term_low = 22'(quotient) << 2;
      term_middle = 22'(quotient) << 4;
      term_high = 22'(quotient) << 6;
    end else if (total_five) begin
      term_low = 22'(quotient) << 1;
      term_middle = 22'(quotient) << 4;
      term_high = 22'(quotient) << 5;
    end
    scaled_next = 22'(quotient) + term_low + term_middle + term_high;
  end

  always_ff @(posedge clk) begin
    scaled <= scaled_next;
    divide <= total_three || total_five;
    scaled_edge <= total_edge;
    dc_half <= total_half;
  end

  // Times 257, upper half, where the low byte cannot carry
  // verilator lint_off UNUSEDSIGNAL
  logic [21:0] product_high;
  // verilator lint_on UNUSEDSIGNAL

  assign product_high = scaled + 22'(scaled[21:8]);

  always_comb begin
    if (!scaled_edge) begin
      dc_value = 10'd512;
    end else if (divide) begin
      dc_value = product_high[17:8];
    end else begin
      dc_value = scaled[9:0];
    end
  end

  // A write reaches the side register four edges later
  logic [3:0] live;

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      live <= {live[2:0], written};
    end
  end

  assign dc_valid = live[3];
  assign busy = live != '0;

endmodule
