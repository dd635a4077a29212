// One side of the edge, above or left: reads, response queue, window and substitution
//
// The side's 16-pixel responses go into a four-entry queue, and each step takes a 12-sample
// window from its two oldest entries at the step's offset, 8 samples on from the last step (4
// when the side is upsampled). The window is substituted and clamped here, so the filter only
// adds. Requests are held back while the queue could overflow, because responses cannot wait.
// A restart takes the side back to an earlier step, drops the responses still owed to the old
// stream and reads again from the window's first group.
module edge_side
  import intra_pred_pkg::*;
#(
  parameter int LEFT = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [1:0] start_quarter,
  input  logic restart,
  input  logic [4:0] restart_step,
  input  logic fetch,
  input  logic [1:0] quarter,
  input  logic [3:0] groups,
  input  logic have,
  input  logic upsample,
  input  logic [7:0] valid,
  input  logic [7:0] run_end,
  input  logic end_past_valid,
  input  logic [6:0] size,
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
  output pixel_t first_value,
  output logic [12:0] first_times_five,
  output pixel_t last_value,
  input  logic [4:0] step,
  output logic step_ready,
  input  logic step_go,
  output pixel_t [11:0] tap,
  output pixel_t [7:0] center,
  output logic [7:0] filter_enable,
  output logic [7:0] dc_mask
);

  localparam int OFFSET = LEFT != 0 ? 2 : 3;

  pixel_t [15:0] samples;

  assign samples = rsp_data;

  // Request and response counts
  logic [3:0] sent;
  logic [3:0] received;
  logic [2:0] fill_level;
  logic pop;
  logic signed [5:0] window_group;
  logic signed [5:0] next_group;

  // Group of a restart step's window, -1 when it starts on the corner side
  logic [5:0] restart_quad;
  logic signed [5:0] restart_group;
  logic restart_before;
  logic [3:0] restart_index;
  logic [2:0] owed;
  logic [2:0] discard;
  logic [2:0] discard_next;
  logic keep;
  logic response;

  always_comb begin
    restart_quad = upsample ? 6'(restart_step) + 6'(quarter) : {restart_step, 1'b0} + 6'(quarter);
    restart_group = signed'({2'b00, restart_quad[5:2]}) - 6'(restart_quad[1:0] == 2'd0);
    restart_before = restart_group < 6'sd0;
    restart_index = restart_group >= signed'({2'b00, groups}) ? groups : 4'(restart_group);
    if (restart_before) begin
      restart_index = 4'd0;
    end
  end

  // A request taken in the restart cycle still belongs to the old stream
  assign owed = 3'(sent - received) + 3'(req_valid && req_ready) - 3'(response);
  assign response = rsp_valid && keep;
  assign req_index = sent;
  assign req_valid = fetch && sent != groups && 4'(sent - received) + 4'(fill_level) < 4'd3;

  // Responses of an old stream
  // The discard count has a flag of its own, since it gates every response.
  always_comb begin
    discard_next = discard - 3'(rsp_valid && !keep);
    if (reset || start) begin
      discard_next = '0;
    end else if (restart) begin
      discard_next = discard + owed - 3'(rsp_valid && !keep);
    end
  end

  always_ff @(posedge clk) begin
    discard <= discard_next;
    keep <= discard_next == 3'd0;
    if (start) begin
      sent <= '0;
      received <= '0;
    end else if (restart) begin
      sent <= restart_index;
      received <= restart_index;
    end else begin
      if (req_valid && req_ready) begin
        sent <= sent + 4'd1;
      end
      if (response) begin
        received <= received + 4'd1;
      end
    end
  end

  // Response queue, entry 0 the oldest group of the window
  // The pop and the write slot are decided a cycle ahead and kept once an entry, so that no
  // wide enable waits for the fill count.
  pixel_t [15:0] entry [3];
  logic [2:0] fill_next;
  logic pop_next;
  logic [2:0] pop_entry;
  logic [2:0] write_entry;

  assign fill_next = fill_level + 3'(response) - 3'(pop);
  assign pop_next = step_go && next_group != window_group && fill_next != 3'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      fill_level <= start_quarter == 2'd0 ? 3'd1 : 3'd0;
      pop <= 1'b0;
      pop_entry <= '0;
      write_entry <= start_quarter == 2'd0 ? 3'b010 : 3'b001;
    end else if (restart) begin
      fill_level <= restart_before ? 3'd1 : 3'd0;
      pop <= 1'b0;
      pop_entry <= '0;
      write_entry <= restart_before ? 3'b010 : 3'b001;
    end else begin
      fill_level <= fill_next;
      pop <= pop_next;
      pop_entry <= {3{pop_next}};
      for (int slot = 0; slot < 3; slot++) begin
        write_entry[slot] <= fill_next - 3'(pop_next) == 3'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (response && write_entry[slot]) begin
        entry[slot] <= samples;
      end else if (pop_entry[slot] && slot < 2) begin
        entry[slot] <= entry[(slot + 1) % 3];
      end
    end
  end

  // Captured samples
  // The first sample is shown in the cycle it arrives, for the corner taken with the first step
  pixel_t end_value;
  pixel_t first_kept;
  logic [12:0] first_kept_five;
  logic first_arrives;

  assign first_arrives = response && received == 4'd0;
  assign first_value = first_arrives ? samples[{quarter, 2'b00}] : first_kept;
  assign first_times_five = first_arrives ? 13'(samples[{quarter, 2'b00}]) + {1'b0, samples[{quarter, 2'b00}], 2'b00} :
                                            first_kept_five;

  always_ff @(posedge clk) begin
    if (first_arrives) begin
      first_kept <= first_value;
      first_kept_five <= first_times_five;
    end
    if (response && received == last_group) begin
      last_value <= samples[last_position];
    end
    if (response && received == end_group) begin
      end_value <= samples[end_position];
    end
  end

  // Step issue: window place, readiness and per-sample flags
  logic [5:0] window_quad;
  logic [5:0] next_quad;
  logic signed [8:0] window_first;
  logic [11:0] corner_side_next;
  logic [11:0] beyond_next;
  logic [11:0] past_next;
  logic [7:0] dc_next;

  always_comb begin
    window_quad = upsample ? 6'(step) + 6'(quarter) : {step, 1'b0} + 6'(quarter);
    next_quad = window_quad + (upsample ? 6'd1 : 6'd2);
    window_group = signed'({2'b00, window_quad[5:2]}) - 6'(window_quad[1:0] == 2'd0);
    next_group = signed'({2'b00, next_quad[5:2]}) - 6'(next_quad[1:0] == 2'd0);
    // Response taken in its own cycle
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
    for (int slot = 0; slot < 8; slot++) begin
      logic signed [8:0] position;
      logic fresh;
      position = window_first + 9'(slot + 2);
      if (!upsample) begin
        fresh = 1'b1;
      end else if (LEFT != 0) begin
        fresh = slot < 4;
      end else begin
        fresh = slot >= 1 && slot <= 4;
      end
      dc_next[slot] = have && fresh && position >= 9'sd0 && position < signed'({2'b0, size});
    end
  end

  logic [11:0] corner_side;
  logic [11:0] beyond;
  logic [11:0] past;
  logic [7:0] dc_flag;
  logic [1:0] alignment;
  logic window_live;

  always_ff @(posedge clk) begin
    if (step_go) begin
      corner_side <= corner_side_next;
      beyond <= beyond_next;
      past <= past_next;
      dc_flag <= dc_next;
      alignment <= window_quad[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_live <= 1'b0;
    end else begin
      window_live <= step_go;
    end
  end


  // Window from the two oldest entries, then substitution and the tap clamp
  pixel_t [31:0] pair;
  pixel_t [11:0] raw;
  pixel_t end_final;

  assign pair = {entry[1], entry[0]};

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      case (alignment)
        2'd0: raw[index] = pair[16 - OFFSET + index];
        2'd1: raw[index] = pair[4 - OFFSET + index];
        2'd2: raw[index] = pair[8 - OFFSET + index];
        default: raw[index] = pair[12 - OFFSET + index];
      endcase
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
      dc_mask <= dc_flag;
    end
  end

endmodule
