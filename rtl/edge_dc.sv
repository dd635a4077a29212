// DC value of the block being prepared, summed step by step and divided exactly
//
// Each step brings up to eight masked samples of each side. They are summed in fours, then
// added into a total that starts from the rounding term. A divisor of 3 or 5 times a power of
// two is taken as a shift and a multiply by (2^16 - 1) / 3 or (2^16 - 1) / 5, which is exact
// for every quotient below 65538 once the shifted total is one higher than the true quotient.
// Each step's sum is kept, so a step that is taken again replaces its old sum in the total. A
// result carries its own half and divisor, because the next block may start before it is out.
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
  input  logic sample_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0] sample_step,
  // verilator lint_on UNUSEDSIGNAL
  input  logic sample_last,
  input  pixel_t [7:0] above_samples,
  input  logic [7:0] above_mask,
  input  pixel_t [7:0] left_samples,
  input  logic [7:0] left_mask,
  output logic dc_valid,
  output logic dc_half,
  output pixel_t dc_value,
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
      by_three <= have_above && have_left && log_difference == 2'd1;
      by_five <= have_above && have_left && log_difference == 2'd2;
      have_edge <= have_above || have_left;
    end
  end

  // Masked sums of four
  logic partial_valid;
  logic partial_last;
  logic [3:0] partial_step;
  logic partial_half;
  logic [11:0] partial [4];
  logic [11:0] partial_next [4];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      partial_next[group] = '0;
      partial_next[group + 2] = '0;
      for (int index = 0; index < 4; index++) begin
        if (above_mask[4 * group + index]) begin
          partial_next[group] = partial_next[group] + 12'(above_samples[4 * group + index]);
        end
        if (left_mask[4 * group + index]) begin
          partial_next[group + 2] = partial_next[group + 2] + 12'(left_samples[4 * group + index]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
    partial_step <= sample_step[3:0];
    partial_half <= half;
  end

  // Step sum and the sum it replaces
  // DC steps run from 0 to 8, so the later steps of a long edge are not kept.
  logic [13:0] kept [9];
  logic step_valid;
  logic step_last;
  logic step_half;
  logic [3:0] step_index;
  logic [13:0] step_sum;
  logic [13:0] step_old;

  always_ff @(posedge clk) begin
    step_sum <= 14'(partial[0]) + 14'(partial[1]) + 14'(partial[2]) + 14'(partial[3]);
    step_old <= partial_step < 4'd9 ? kept[partial_step] : 14'd0;
    step_index <= partial_step;
    step_half <= partial_half;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      if (start) begin
        kept[index] <= '0;
      end else if (step_valid && step_index == 4'(index)) begin
        kept[index] <= step_sum;
      end
    end
  end

  // Total over the kept sums
  logic [17:0] total;
  logic total_done;
  logic total_half;

  always_ff @(posedge clk) begin
    if (start) begin
      total <= 18'(rounding_next);
    end else if (step_valid && step_index < 4'd9) begin
      total <= total + 18'(step_sum) - 18'(step_old);
    end
    total_half <= step_half;
  end

  // Shift, then 85 or 51 times the quotient plus one, with the divisor of the block
  logic [15:0] quotient;
  logic [21:0] scaled;
  logic [21:0] scaled_next;
  logic quotient_valid;
  logic quotient_half;
  logic quotient_three;
  logic quotient_five;
  logic quotient_edge;
  logic scaled_valid;
  logic divide;
  logic scaled_edge;

  always_ff @(posedge clk) begin
    quotient <= 16'((total >> 2) >> shift);
    quotient_half <= total_half;
    quotient_three <= by_three;
    quotient_five <= by_five;
    quotient_edge <= have_edge;
  end

  always_comb begin
    if (quotient_three) begin
      scaled_next = 22'(quotient) + (22'(quotient) << 2) + (22'(quotient) << 4) + (22'(quotient) << 6);
    end else if (quotient_five) begin
      scaled_next = 22'(quotient) + (22'(quotient) << 1) + (22'(quotient) << 4) + (22'(quotient) << 5);
    end else begin
      scaled_next = 22'(quotient);
    end
  end

  always_ff @(posedge clk) begin
    scaled <= scaled_next;
    divide <= quotient_three || quotient_five;
    scaled_edge <= quotient_edge;
    dc_half <= quotient_half;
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

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      step_valid <= 1'b0;
      step_last <= 1'b0;
      total_done <= 1'b0;
      quotient_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      partial_valid <= sample_valid;
      partial_last <= sample_valid && sample_last;
      step_valid <= partial_valid;
      step_last <= partial_valid && partial_last;
      total_done <= step_valid && step_last;
      quotient_valid <= total_done;
      scaled_valid <= quotient_valid;
    end
  end

  assign dc_valid = scaled_valid;
  assign busy = partial_valid || step_valid || total_done || quotient_valid || scaled_valid;

endmodule
