// One side of the edge, above or left: reads, raw copy, window and substitution
//
// Every 16-pixel response of the first pass is kept in a raw copy of the side (9 groups, from the
// group of the block's first sample), and a landing writeback beat is written into the same copy,
// so the stores are read only once a block. Each step takes a 12-sample window from the copy at the
// step's offset, 8 samples on from the last step (4 when the side is upsampled), and substitutes
// and clamps it here, so the filter only adds. A quarter that a beat has written keeps the beat's
// pixels against any later response, since that response may come from a read taken before the
// beat's store write.
module edge_side
  import intra_pred_pkg::*;
#(
  parameter int LEFT = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic clear,
  input  logic fetch,
  input  logic [1:0] quarter,
  input  logic [3:0] groups,
  input  logic have,
  input  logic upsample,
  input  logic [7:0] valid,
  input  logic [7:0] run_end,
  input  logic end_past_valid,
  input  logic [3:0] last_group,
  input  logic [3:0] last_position,
  input  logic [3:0] end_group,
  input  logic [3:0] end_position,
  input  pixel_t fill,
  input  pixel_t corner,
  output logic req_valid,
  input  logic req_ready,
  output logic [3:0] req_index,
  input  logic rsp_valid,
  input  logic [159:0] rsp_data,
  output logic owed,
  input  logic snoop_write,
  input  logic [35:0] snoop_quarters,
  input  pixel_t [15:0] snoop_data,
  input  logic [3:0][3:0][11:0] snoop_sums,
  input  logic snoop_first,
  input  pixel_t snoop_first_value,
  input  logic [12:0] snoop_first_five,
  output pixel_t first_value,
  output logic [12:0] first_times_five,
  output pixel_t last_value,
  output logic last_written,
  input  logic [4:0] step,
  output logic step_ready,
  input  logic step_go,
  output pixel_t [11:0] tap,
  output pixel_t [7:0] center,
  output logic [7:0] filter_enable,
  input  logic [15:0] dc_full,
  input  logic [15:0] dc_partial,
  input  logic [3:0] dc_partial_mask,
  output logic [15:0][11:0] dc_parts,
  output logic written_now,
  output logic received_all,
  output pixel_t [143:0] copy
);

  localparam int OFFSET = LEFT != 0 ? 2 : 3;

  localparam int COPY = 144;

  pixel_t [15:0] samples;

  assign samples = rsp_data;

  // Requests and responses of the first pass
  logic [3:0] sent;
  logic [3:0] received;
  logic response;

  assign response = rsp_valid;
  assign req_index = sent;
  assign req_valid = fetch && sent != groups;
  assign owed = sent != received;
  assign received_all = received == groups;

  always_ff @(posedge clk) begin
    if (start) begin
      sent <= '0;
      received <= '0;
    end else begin
      if (req_valid && req_ready) begin
        sent <= sent + 4'd1;
      end
      if (response) begin
        received <= received + 4'd1;
      end
    end
  end

  // Raw copy and the quarters that beats have written
  logic [COPY/4-1:0] beat_quarter;
  logic [COPY/4-1:0] response_quarter;
  logic [COPY/4-1:0] response_open;
  logic [63:0] snoop_quarters_wide;
  logic [63:0] response_open_wide;

  // The first, last and end samples give a snooped pixel priority in their own muxes, so their
  // response terms leave out the snoop and keep it off the corner-value path
  assign response_open = {(COPY / 4){response}} & ~beat_quarter;
  assign snoop_quarters_wide = 64'(snoop_quarters);
  assign response_open_wide = 64'(response_open);

  always_comb begin
    for (int q = 0; q < COPY / 4; q++) begin
      response_quarter[q] = response && received == 4'(q / 4) && !beat_quarter[q] &&
                            !(snoop_write && snoop_quarters[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_quarter <= '0;
    end else if (snoop_write) begin
      beat_quarter <= beat_quarter | snoop_quarters;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < COPY / 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        if (snoop_write && snoop_quarters[q]) begin
          copy[4 * q + p] <= snoop_data[4 * (q % 4) + p];
        end else if (response_quarter[q]) begin
          copy[4 * q + p] <= samples[4 * (q % 4) + p];
        end
      end
    end
  end

  // DC partial sums, one for each 4 samples of AboveRow[0..w - 1] or LeftCol[0..h - 1]
  // Unit u is copy quarter u + quarter, so every unit with the same u mod 4 takes the same quarter of
  // the beat or the response. A response's sums are formed straight from its samples, and a beat
  // comes with the sums of the first 1 to 4 pixels of each quarter already registered. A one-hot
  // register of the block's quarter then turns the sums to those four places, so each sum feeds
  // four places and each place four units. The unit that holds the last available sample counts
  // only up to it, and the tail's repeats of that sample are added in edge_dc.
  logic [3:0] turn;
  logic [3:0][11:0] samples_full_raw;
  logic [3:0][11:0] samples_masked_raw;
  logic [3:0][11:0] snoop_full;
  logic [3:0][11:0] snoop_masked;
  logic [3:0][11:0] samples_full;
  logic [3:0][11:0] samples_masked;
  logic [15:0] unit_snooped;
  logic [15:0] unit_received;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      turn[position] <= quarter == 2'(position);
    end
  end

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      samples_full_raw[position] = '0;
      samples_masked_raw[position] = '0;
      for (int p = 0; p < 4; p++) begin
        samples_full_raw[position] = samples_full_raw[position] + 12'(samples[4 * position + p]);
        if (dc_partial_mask[p]) begin
          samples_masked_raw[position] = samples_masked_raw[position] + 12'(samples[4 * position + p]);
        end
      end
    end
    snoop_full = '0;
    snoop_masked = '0;
    samples_full = '0;
    samples_masked = '0;
    for (int place = 0; place < 4; place++) begin
      for (int shift = 0; shift < 4; shift++) begin
        // The mask covers positions 0 up to that of the last available sample
        for (int p = 0; p < 4; p++) begin
          if (dc_partial_mask[p] && (p == 3 || !dc_partial_mask[p + 1 < 4 ? p + 1 : 3])) begin
            snoop_masked[place] = snoop_masked[place] | ({12{turn[shift]}} & snoop_sums[(place + shift) % 4][p]);
          end
        end
        snoop_full[place] = snoop_full[place] | ({12{turn[shift]}} & snoop_sums[(place + shift) % 4][3]);
        samples_full[place] = samples_full[place] | ({12{turn[shift]}} & samples_full_raw[(place + shift) % 4]);
        samples_masked[place] = samples_masked[place] | ({12{turn[shift]}} & samples_masked_raw[(place + shift) % 4]);
      end
    end
    for (int unit = 0; unit < 16; unit++) begin
      unit_snooped[unit] = 1'b0;
      unit_received[unit] = 1'b0;
      for (int shift = 0; shift < 4; shift++) begin
        if (turn[shift]) begin
          unit_snooped[unit] = snoop_quarters[unit + shift];
          unit_received[unit] = response_quarter[unit + shift];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 16; unit++) begin
      if (clear) begin
        dc_parts[unit] <= '0;
      end else if (dc_full[unit] || dc_partial[unit]) begin
        if (snoop_write && unit_snooped[unit]) begin
          dc_parts[unit] <= dc_partial[unit] ? snoop_masked[unit % 4] : snoop_full[unit % 4];
        end else if (unit_received[unit]) begin
          dc_parts[unit] <= dc_partial[unit] ? samples_masked[unit % 4] : samples_full[unit % 4];
        end
      end
    end
  end

  assign written_now = snoop_write || response;

  // First, last and end sample, each taken with the write of its quarter
  // The first sample is shown in the cycle it is written, for the corner taken with the first step,
  // and a snooped one comes with its multiple of five already formed.
  pixel_t end_value;
  pixel_t first_kept;
  logic [12:0] first_kept_five;
  logic first_arrives;
  logic [7:0] last_index;
  logic [7:0] end_index;
  logic last_snooped;
  logic last_arrives;
  logic end_snooped;
  logic end_arrives;

  assign last_index = {last_group, last_position};
  assign end_index = {end_group, end_position};
  assign first_arrives = response_open[quarter] && received == 4'd0;
  assign last_snooped = snoop_write && snoop_quarters_wide[last_index[7:2]];
  assign last_written = last_snooped;
  assign last_arrives = response_open_wide[last_index[7:2]] && received == last_group;
  assign end_snooped = snoop_write && snoop_quarters_wide[end_index[7:2]];
  assign end_arrives = response_open_wide[end_index[7:2]] && received == end_group;

  always_comb begin
    if (snoop_first) begin
      first_value = snoop_first_value;
      first_times_five = snoop_first_five;
    end else if (first_arrives) begin
      first_value = samples[{quarter, 2'b00}];
      first_times_five = 13'(samples[{quarter, 2'b00}]) + {1'b0, samples[{quarter, 2'b00}], 2'b00};
    end else begin
      first_value = first_kept;
      first_times_five = first_kept_five;
    end
  end

  always_ff @(posedge clk) begin
    first_kept <= first_value;
    first_kept_five <= first_times_five;
    if (last_snooped) begin
      last_value <= snoop_data[last_position];
    end else if (last_arrives) begin
      last_value <= samples[last_position];
    end
    if (end_snooped) begin
      end_value <= snoop_data[end_position];
    end else if (end_arrives) begin
      end_value <= samples[end_position];
    end
  end

  // Step issue: window place, readiness and per-sample flags
  logic [5:0] window_quad;
  logic signed [8:0] window_first;
  logic [11:0] corner_side_next;
  logic [11:0] beyond_next;
  logic [11:0] past_next;

  logic signed [5:0] window_group;

  always_comb begin
    window_quad = upsample ? 6'(step) + 6'(quarter) : {step, 1'b0} + 6'(quarter);
    window_group = signed'({2'b00, window_quad[5:2]}) - 6'(window_quad[1:0] == 2'd0);
    // A response or beat written in this cycle is in the copy when the window reads it
    step_ready = window_group + 6'sd2 <= signed'({2'b00, received}) + 6'(response) || received == groups;

    window_first = upsample ? signed'({2'b00, step, 2'b00}) - signed'(9'(OFFSET))
                            : signed'({1'b0, step, 3'b000}) - signed'(9'(OFFSET));
    for (int index = 0; index < 12; index++) begin
      logic signed [8:0] position;
      position = window_first + 9'(index);
      corner_side_next[index] = position < 9'sd0;
      beyond_next[index] = position >= signed'({1'b0, run_end});
      past_next[index] = position >= signed'({1'b0, valid});
    end
  end

  logic [11:0] corner_side;
  logic [11:0] beyond;
  logic [11:0] past;
  logic [5:0] window_base;
  logic window_live;

  always_ff @(posedge clk) begin
    if (step_go) begin
      corner_side <= corner_side_next;
      beyond <= beyond_next;
      past <= past_next;
      window_base <= window_quad;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_live <= 1'b0;
    end else begin
      window_live <= step_go;
    end
  end


  // Window from the copy, then substitution and the tap clamp
  // Samples before the copy or past it are always replaced by the corner, the last or the end sample.
  pixel_t [11:0] raw;
  pixel_t end_final;

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      raw[index] = '0;
      for (int base = 0; base < COPY / 4 + 2; base++) begin
        if (window_base == 6'(base) && 4 * base - OFFSET + index >= 0 && 4 * base - OFFSET + index < COPY) begin
          raw[index] = copy[4 * base - OFFSET + index];
        end
      end
    end
    if (!have) begin
      end_final = fill;
    end else if (end_past_valid) begin
      end_final = last_value;
    end else begin
      end_final = end_value;
    end
  end

  pixel_t [11:0] substituted;
  pixel_t [11:0] tap_next;
  pixel_t [7:0] center_next;

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      if (!have) begin
        substituted[index] = fill;
      end else if (past[index]) begin
        substituted[index] = last_value;
      end else begin
        substituted[index] = raw[index];
      end
      if (corner_side[index]) begin
        tap_next[index] = corner;
      end else if (beyond[index]) begin
        tap_next[index] = end_final;
      end else begin
        tap_next[index] = substituted[index];
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      center_next[slot] = corner_side[slot + 2] ? corner : substituted[slot + 2];
    end
  end

  always_ff @(posedge clk) begin
    if (window_live) begin
      tap <= tap_next;
      center <= center_next;
      for (int slot = 0; slot < 8; slot++) begin
        filter_enable[slot] <= !corner_side[slot + 2] && !beyond[slot + 2];
      end
    end
  end

endmodule
