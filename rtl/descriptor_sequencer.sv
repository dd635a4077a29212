// Descriptor sequencer: west port, block queue, edge-store halves and group issue
//
// Descriptors pass the west port register into a two-entry queue, and the head block goes to edge
// preparation in the next half of the edge store once that half is free. Edge preparation holds a
// block with the wait bit or at a superblock origin until prep_clear shows that the last beats
// owed by earlier blocks have all been seen. Prepared blocks issue strictly in order, a lane block as
// one lane group a cycle and a filter-intra block as one start pulse. We keep the group in the issue
// register and the group after it in a second register, so the issue register only ever selects
// between the two and all stepping logic sits in front of the second one. A lane block that waits for
// writebacks issues as soon as its half is staged, and the lanes hold each of its groups in the
// tap register until the steps, side registers or DC value that it reads are current.
module descriptor_sequencer
  import intra_pred_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,
  input  logic run,
  input  logic alarm,
  input  logic wb_block_done,
  input  logic wb_block_seen,
  output logic prep_valid,
  input  logic prep_ready,
  output block_t prep_block,
  output logic prep_half,
  output logic prep_clear,
  input  logic prep_done,
  input  logic prep_done_half,
  input  logic prep_settled,
  output logic iss_valid,
  output logic issue_waiting,
  output issue_t iss,
  input  logic tap_hold,
  output logic [1:0] half_settled,
  output logic clear_seen,
  input  logic lane_done,
  input  logic lane_done_half,
  output logic fi_start,
  output block_t fi_block,
  output logic fi_half,
  input  logic fi_done,
  input  logic ow_space,
  output logic busy
);

  typedef struct packed {
    logic filter;
    logic [8:0] groups_left;
    issue_t group;
  } slot_t;

  // Block parameters come in two register steps. Everything that follows from the mode and the
  // angle delta alone is a constant table indexed by those 7 bits, which keeps the first step shallow.
  typedef struct packed {
    pred_class_t pred_class;
    zone_t zone;
    logic [8:0] angle;
    logic [9:0] dx;
    logic [9:0] dy;
    logic [7:0] above_distance;
    logic [7:0] left_distance;
    logic column_order;
  } angle_info_t;

  typedef angle_info_t [127:0] angle_table_t;

  function automatic angle_info_t angle_step(input logic [3:0] mode, input logic [2:0] angle_delta);
    angle_info_t info;
    logic [8:0] angle;
    info = '0;
    angle = 9'($signed({1'b0, mode_angle(mode)}) + 10'($signed(angle_delta) * 3));
    info.angle = angle;
    info.above_distance = angle_distance(angle, 9'd90);
    info.left_distance = angle_distance(angle, 9'd180);
    info.column_order = angle >= 9'd93 && angle <= 9'd132;
    case (mode)
      MODE_DC, MODE_CFL: info.pred_class = CLASS_DC;
      MODE_SMOOTH: info.pred_class = CLASS_SMOOTH;
      MODE_SMOOTH_V: info.pred_class = CLASS_SMOOTH_V;
      MODE_SMOOTH_H: info.pred_class = CLASS_SMOOTH_H;
      MODE_PAETH: info.pred_class = CLASS_PAETH;
      MODE_FILTER: info.pred_class = CLASS_FILTER;
      default: info.pred_class = CLASS_DIRECTIONAL;
    endcase
    if (angle == 9'd90) begin
      info.zone = ZONE_VERTICAL;
    end else if (angle == 9'd180) begin
      info.zone = ZONE_HORIZONTAL;
    end else if (angle < 9'd90) begin
      info.zone = ZONE_1;
      info.dx = dr_intra_derivative(angle[7:0]);
    end else if (angle < 9'd180) begin
      info.zone = ZONE_2;
      info.dx = dr_intra_derivative(8'(9'd180 - angle));
      info.dy = dr_intra_derivative(8'(angle - 9'd90));
    end else begin
      info.zone = ZONE_3;
      info.dy = dr_intra_derivative(8'(9'd270 - angle));
    end
    return info;
  endfunction

  function automatic angle_table_t angle_table();
    angle_table_t entries;
    for (int index = 0; index < 128; index++) begin
      entries[index] = angle_step(4'(index >> 3), 3'(index));
    end
    return entries;
  endfunction

  localparam angle_table_t ANGLES = angle_table();

  // Gives exactly what derive_params gives for the same block
  function automatic block_params_t params_step(input angle_info_t info, input logic [2:0] wlog, input logic [2:0] hlog,
                                                input logic filter_on, input logic filter_type,
                                                input logic above_present, input logic left_present);
    block_params_t params;
    logic [7:0] size_sum;
    size_sum = 8'((8'd1 << (wlog + 3'd2)) + (8'd1 << (hlog + 3'd2)));
    params = '0;
    params.angle = info.angle;
    params.pred_class = info.pred_class;
    if (info.pred_class == CLASS_DIRECTIONAL) begin
      params.zone = info.zone;
      params.column_order = info.column_order;
      params.dx = info.dx;
      params.dy = info.dy;
      if (filter_on && info.zone != ZONE_VERTICAL && info.zone != ZONE_HORIZONTAL) begin
        params.filter_corner = info.zone == ZONE_2 && size_sum >= 8'd24;
        if (above_present) begin
          params.strength_above = edge_strength(size_sum, filter_type, info.above_distance);
        end
        if (left_present) begin
          params.strength_left = edge_strength(size_sum, filter_type, info.left_distance);
        end
      end
      if (filter_on) begin
        params.upsample_above = edge_upsample(size_sum, filter_type, info.above_distance);
        params.upsample_left = edge_upsample(size_sum, filter_type, info.left_distance);
      end
    end
    return params;
  endfunction

  function automatic slot_t first_slot(input logic half, input block_t block, input block_params_t params);
    slot_t slot;
    logic [12:0] pixels;
    pixels = 13'd1 << (4'(block.wlog) + 4'(block.hlog) + 4'd4);
    slot.filter = params.pred_class == CLASS_FILTER;
    slot.groups_left = 9'((pixels >> $clog2(LANES)) - 13'd1);
    slot.group.half = half;
    slot.group.block = block;
    slot.group.params = params;
    slot.group.first_pixel = 12'd0;
    slot.group.first_group = 1'b1;
    slot.group.last_group = pixels == 13'(LANES);
    return slot;
  endfunction

  function automatic slot_t next_slot(input slot_t slot);
    slot_t next;
    next = slot;
    next.groups_left = slot.groups_left - 9'd1;
    next.group.first_pixel = slot.group.first_pixel + 12'(LANES);
    next.group.first_group = 1'b0;
    next.group.last_group = slot.groups_left == 9'd1;
    return next;
  endfunction

  // West port register
  logic west_valid;
  block_t west_block;
  logic accept;
  logic push;
  logic pop;
  logic west_valid_next;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;

  assign accept = desc_valid && desc_ready;
  assign pop = prep_valid && prep_ready;
  assign push = west_valid && (queue_count != 2'd2 || pop);
  assign west_valid_next = accept || (west_valid && !push);
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  // Ready is registered, so it is only raised when the port register is sure to be free
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      desc_ready <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      west_valid <= west_valid_next;
      desc_ready <= run && 3'(west_valid_next) + 3'(queue_count_next) <= 3'd2;
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      west_block <= block_t'(desc_data);
    end
  end

  // Block queue, entry 0 is the head
  block_t queue_block [2];
  angle_info_t queue_info [2];
  logic push_index;

  assign push_index = queue_count[1] || (queue_count[0] && !pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_block[0] <= queue_block[1];
      queue_info[0] <= queue_info[1];
    end
    if (push) begin
      queue_block[push_index] <= west_block;
      queue_info[push_index] <= ANGLES[{west_block.mode, west_block.angle_delta}];
    end
  end

  // Writebacks still owed by blocks sent to preparation
  logic [11:0] wb_outstanding;
  logic [11:0] wb_more;
  logic [11:0] wb_fewer;
  logic wb_clear;

  assign wb_more = wb_outstanding + 12'd1;
  assign wb_fewer = wb_outstanding - 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_outstanding <= 12'd0;
      wb_clear <= 1'b1;
    end else if (pop && !wb_block_done) begin
      wb_outstanding <= wb_more;
      wb_clear <= 1'b0;
    end else if (wb_block_done && !pop) begin
      wb_outstanding <= wb_fewer;
      wb_clear <= wb_outstanding == 12'd1;
    end
  end

  // Last beats owed, counted a cycle before their write
  logic [11:0] seen_outstanding;
  logic seen_clear;
  logic [11:0] prep_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_outstanding <= 12'd0;
      seen_clear <= 1'b1;
    end else if (pop && !wb_block_seen) begin
      seen_outstanding <= seen_outstanding + 12'd1;
      seen_clear <= 1'b0;
    end else if (wb_block_seen && !pop) begin
      seen_outstanding <= seen_outstanding - 12'd1;
      seen_clear <= seen_outstanding == 12'd1;
    end
  end

  // Those owed ahead of the block in preparation
  always_ff @(posedge clk) begin
    if (reset) begin
      prep_owed <= 12'd0;
      prep_clear <= 1'b1;
    end else if (pop) begin
      prep_owed <= wb_block_seen ? seen_outstanding - 12'd1 : seen_outstanding;
      prep_clear <= wb_block_seen ? seen_outstanding == 12'd1 : seen_clear;
    end else if (wb_block_seen && !prep_clear) begin
      prep_owed <= prep_owed - 12'd1;
      prep_clear <= prep_owed == 12'd1;
    end
  end

  // Preparation request
  logic [1:0] half_busy;
  logic [1:0] half_ready;
  logic [1:0] half_early;
  logic prep_clear_before;
  logic head_origin;
  logic [1:0] half_queued;
  slot_t staged [2];

  assign prep_valid = queue_count != 2'd0 && !half_busy[prep_half];
  assign prep_block = queue_block[0];

  // First group of each half, ready for the issue registers
  block_params_t head_params;

  assign head_params = params_step(queue_info[0], queue_block[0].wlog, queue_block[0].hlog, queue_block[0].edge_filter_en,
                                   queue_block[0].filter_type, queue_block[0].above_count != 8'd0,
                                   queue_block[0].left_count != 8'd0);

  always_ff @(posedge clk) begin
    if (pop) begin
      staged[prep_half] <= first_slot(prep_half, queue_block[0], head_params);
    end
  end

  // Halves whose groups the lanes check against the written steps
  always_comb begin
    if (queue_block[0].plane == 2'd0) begin
      head_origin = queue_block[0].x4[4:0] == 5'd0 && queue_block[0].y4[4:0] == 5'd0;
    end else begin
      head_origin = queue_block[0].x4[3:0] == 4'd0 && queue_block[0].y4[3:0] == 4'd0;
    end
  end

  // prep_done comes in the cycle in which the last step drives the edge-store pins, and a held group
  // takes the half as settled from the cycle after, when that write is in the store
  assign half_settled = half_ready;

  // The last beat's restart lowers the written mark in prep_clear's first cycle, and a corner hit
  // one cycle later, so the lanes take prep_clear once it has been high for a whole cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      prep_clear_before <= 1'b0;
    end else begin
      prep_clear_before <= prep_clear;
    end
  end

  assign clear_seen = prep_clear && prep_clear_before;

  // Group selection
  slot_t current;
  slot_t following;
  slot_t candidate;
  slot_t following_next;
  logic current_present;
  logic following_present;
  logic following_present_next;
  logic candidate_present;
  logic pull_half;
  logic pull;
  logic taken;
  logic advance;

  assign taken = iss_valid || fi_start;
  assign advance = taken || !current_present;
  assign candidate = advance ? following : current;
  assign candidate_present = advance ? following_present : current_present;

  always_comb begin
    pull = 1'b0;
    following_next = following;
    following_present_next = 1'b0;
    if (advance && following_present && !following.filter && !following.group.last_group) begin
      following_next = next_slot(following);
      following_present_next = 1'b1;
    end else if (!advance && following_present) begin
      following_present_next = 1'b1;
    end else if (half_queued[pull_half]) begin
      following_next = staged[pull_half];
      following_present_next = 1'b1;
      pull = 1'b1;
    end
  end

  // Issue conditions
  logic candidate_ready;
  logic fi_running;
  logic fi_active_half;
  logic filter_busy;
  logic [1:0] lane_blocks;
  logic lanes_idle;
  logic issue_possible;
  logic start_possible;

  assign candidate_ready = half_ready[candidate.group.half] || (prep_done && prep_done_half == candidate.group.half) ||
                           half_early[candidate.group.half];
  assign filter_busy = (fi_running && !fi_done) || fi_start;
  assign lanes_idle = lane_blocks == 2'd0 && !iss_valid;
  assign issue_possible = candidate_present && !candidate.filter && candidate_ready && ow_space && !filter_busy;
  // The filter-intra engine reads only the side registers, which the last step has written in the
  // cycle that edge preparation settles, so its start register loads then rather than after prep_done
  assign start_possible = candidate_present && candidate.filter && !filter_busy && lanes_idle &&
                          (candidate_ready || (prep_settled && prep_half != candidate.group.half));

  // Issue register
  // The synchronized alarm gates both sides of the issue register. The output gate drops the group
  // loaded in the cycle the alarm arrives, which stays current and issues again later. Without it a
  // stop just after a completed east group of two lane groups shows at the port a cycle late.
  logic issue_loaded;

  // The lane clock gate takes the issue register's state without the tap-register hold, whose
  // compare would otherwise reach the gate, which is clocked ahead of the lanes. A held group is in
  // the tap register, which keeps the gate open by itself.
  assign issue_waiting = issue_loaded && !alarm;
  assign iss_valid = issue_waiting && !tap_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_loaded <= 1'b0;
      fi_start <= 1'b0;
      current_present <= 1'b0;
      following_present <= 1'b0;
    end else begin
      issue_loaded <= issue_possible && !alarm;
      fi_start <= start_possible;
      current_present <= candidate_present;
      following_present <= following_present_next;
    end
  end

  always_ff @(posedge clk) begin
    current <= candidate;
    following <= following_next;
  end

  assign iss = current.group;
  assign fi_block = current.group.block;
  assign fi_half = current.group.half;

  // Half and engine state
  always_ff @(posedge clk) begin
    if (reset) begin
      prep_half <= 1'b0;
      pull_half <= 1'b0;
      half_busy <= 2'b00;
      half_ready <= 2'b00;
      half_queued <= 2'b00;
      half_early <= 2'b00;
      fi_running <= 1'b0;
      fi_active_half <= 1'b0;
      lane_blocks <= 2'd0;
    end else begin
      if (pop) begin
        prep_half <= !prep_half;
      end
      if (pull) begin
        pull_half <= !pull_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (pop && prep_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
          half_ready[h] <= 1'b0;
          half_queued[h] <= 1'b1;
          half_early[h] <= (queue_block[0].wait_wb || head_origin) && head_params.pred_class != CLASS_FILTER;
        end
        if (prep_done && prep_done_half == 1'(h)) begin
          half_ready[h] <= 1'b1;
        end
        if (pull && pull_half == 1'(h)) begin
          half_queued[h] <= 1'b0;
        end
        if (lane_done && lane_done_half == 1'(h)) begin
          half_busy[h] <= 1'b0;
        end
        if (fi_done && fi_active_half == 1'(h)) begin
          half_busy[h] <= 1'b0;
        end
      end
      if (fi_start) begin
        fi_running <= 1'b1;
        fi_active_half <= current.group.half;
      end else if (fi_done) begin
        fi_running <= 1'b0;
      end
      lane_blocks <= lane_blocks + 2'(iss_valid && iss.first_group) - 2'(lane_done);
    end
  end

  // Writebacks still owed keep the unit busy, which also covers blocks held in the output writer
  assign busy = west_valid || queue_count != 2'd0 || half_busy != 2'b00 || !wb_clear;

  // No lane group issues while the synchronized alarm is high, so the alarm's third cycle is the
  // first without issue
  alarm_stops_issue: assert property (@(posedge clk) disable iff (reset) alarm |-> !iss_valid);

  // A group held by the alarm is the one issued next
  alarm_keeps_group: assert property (@(posedge clk) disable iff (reset)
                                      issue_loaded && alarm |=> current_present && iss == $past(iss));

endmodule
