// Edge preparation
//
// We read a block's above row and left column once into the raw copies of two edge_side units and
// step through both sides, one step of eight edge-store samples a cycle, writing the filtered or
// upsampled edge, the side registers and the DC value of the block's half. A block with the wait
// bit or at a superblock origin starts before its neighbors' writeback is in. Every beat that lands
// on its edge is written into the copy from the snoop register, and in the same cycle the steps go
// back to the first one whose window reaches it. The block is done once the last owed beat has
// been seen and the steps after it are taken again. An origin block takes its corner from the saved
// pixel, so it reports done first and loads the corner store behind it while the next block starts.
module edge_prep
  import intra_pred_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic prep_valid,
  output logic prep_ready,
  input  block_t prep_block,
  input  logic prep_half,
  input  logic prep_clear,
  output logic prep_done,
  output logic prep_done_half,
  output logic prep_settled,
  output logic above_req_valid,
  input  logic above_req_ready,
  output logic [1:0] above_req_plane,
  output logic [7:0] above_req_group,
  input  logic above_rsp_valid,
  input  logic [159:0] above_rsp_data,
  output logic left_req_valid,
  input  logic left_req_ready,
  output logic [1:0] left_req_plane,
  output logic [2:0] left_req_row16,
  input  logic left_rsp_valid,
  input  logic [159:0] left_rsp_data,
  output logic corner_load_valid,
  input  logic corner_load_ready,
  output logic [1:0] corner_load_plane,
  output logic [9:0] corner_load_x4,
  output logic [9:0] corner_load_y4,
  input  logic corner_load_done,
  output logic [1:0] corner_rd_plane,
  output logic signed [5:0] corner_rd_diag,
  input  pixel_t corner_rd_data,
  input  pixel_t corner_saved,
  input  logic corner_hit,
  input  logic snoop_valid,
  input  logic [22:0] snoop_addr,
  input  logic [159:0] snoop_data,
  output logic [7:0] es_wen,
  output logic [7:0][4:0] es_waddr,
  output logic [7:0][39:0] es_wdata,
  output pixel_t [1:0][63:0] side_left,
  output pixel_t [1:0][31:0] side_above,
  output pixel_t [1:0] side_corner,
  output pixel_t [1:0] side_above_last,
  output pixel_t [1:0] side_left_last,
  output pixel_t [1:0] side_dc,
  output logic [5:0] written,
  output logic [4:0] above_last_step,
  output logic [4:0] left_last_step,
  output logic side_ready,
  output logic dc_current,
  output logic busy
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t state;
  logic accept;
  logic load_pending;
  logic corner_ready;

  assign prep_ready = state == STATE_IDLE;
  assign accept = prep_valid && prep_ready;

  // Block under preparation
  // verilator lint_off UNUSEDSIGNAL
  block_t block;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  block_params_t params;
  // verilator lint_on UNUSEDSIGNAL
  logic half;
  logic have_above;
  logic have_left;
  logic [3:0] above_groups;
  logic [3:0] left_groups;
  logic [7:0] accept_size_sum;
  logic [7:0] accept_above_valid;
  logic [7:0] accept_left_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] accept_above_reach;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] accept_left_reach;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [5:0] diagonal;

  always_comb begin
    accept_size_sum = (8'd4 << prep_block.wlog) + (8'd4 << prep_block.hlog);
    accept_above_valid = prep_block.above_count;
    if (prep_block.above_count > accept_size_sum) begin
      accept_above_valid = accept_size_sum;
    end
    accept_left_valid = prep_block.left_count;
    if (prep_block.left_count > accept_size_sum) begin
      accept_left_valid = accept_size_sum;
    end
    accept_above_reach = 9'(accept_above_valid) + 9'({prep_block.x4[1:0], 2'b00}) + 9'd15;
    accept_left_reach = 9'(accept_left_valid) + 9'({prep_block.y4[1:0], 2'b00}) + 9'd15;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      block <= prep_block;
      params <= derive_params(prep_block);
      half <= prep_half;
      have_above <= prep_block.above_count != 8'd0;
      have_left <= prep_block.left_count != 8'd0;
      above_groups <= prep_block.above_count == 8'd0 ? 4'd0 : accept_above_reach[7:4];
      left_groups <= prep_block.left_count == 8'd0 ? 4'd0 : accept_left_reach[7:4];
      if (prep_block.plane == 2'd0) begin
        diagonal <= signed'({1'b0, prep_block.x4[4:0]}) - signed'({1'b0, prep_block.y4[4:0]});
      end else begin
        diagonal <= signed'({2'b00, prep_block.x4[3:0]}) - signed'({2'b00, prep_block.y4[3:0]});
      end
    end
  end

  // Geometry of the block
  logic [6:0] setup_width;
  logic [6:0] setup_height;
  logic [7:0] setup_size_sum;
  logic [7:0] setup_above_valid;
  logic [7:0] setup_left_valid;
  logic [7:0] setup_above_end;
  logic [7:0] setup_left_end;
  logic [7:0] setup_above_last_index;
  logic [7:0] setup_above_end_index;
  logic [7:0] setup_left_last_index;
  logic [7:0] setup_left_end_index;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] setup_above_span;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0] setup_left_span;
  logic [7:0] setup_above_need;
  logic [7:0] setup_left_need;
  logic [4:0] setup_above_steps;
  logic [4:0] setup_left_steps;
  logic setup_origin;

  always_comb begin
    setup_width = 7'd4 << block.wlog;
    setup_height = 7'd4 << block.hlog;
    setup_size_sum = 8'(setup_width) + 8'(setup_height);
    if (block.plane == 2'd0) begin
      setup_origin = block.x4[4:0] == 5'd0 && block.y4[4:0] == 5'd0;
    end else begin
      setup_origin = block.x4[3:0] == 4'd0 && block.y4[3:0] == 4'd0;
    end

    setup_above_valid = block.above_count;
    if (block.above_count > setup_size_sum) begin
      setup_above_valid = setup_size_sum;
    end
    setup_left_valid = block.left_count;
    if (block.left_count > setup_size_sum) begin
      setup_left_valid = setup_size_sum;
    end

    // End of the filtered or upsampled run, in samples past the corner
    setup_above_end = 8'(setup_width);
    if (!params.upsample_above && block.above_count < 8'(setup_width)) begin
      setup_above_end = block.above_count;
    end
    if (params.angle < 9'd90) begin
      setup_above_end = setup_above_end + 8'(setup_height);
    end
    setup_left_end = 8'(setup_height);
    if (!params.upsample_left && block.left_count < 8'(setup_height)) begin
      setup_left_end = block.left_count;
    end
    if (params.angle > 9'd180) begin
      setup_left_end = setup_left_end + 8'(setup_width);
    end

    // Responses that carry the last and the end sample
    setup_above_last_index = setup_above_valid + {4'd0, block.x4[1:0], 2'b00} - 8'd1;
    setup_above_end_index = setup_above_end + {4'd0, block.x4[1:0], 2'b00} - 8'd1;
    setup_left_last_index = setup_left_valid + {4'd0, block.y4[1:0], 2'b00} - 8'd1;
    setup_left_end_index = setup_left_end + {4'd0, block.y4[1:0], 2'b00} - 8'd1;

    // Steps that write each side, and those that carry DC samples
    // Only zone 1 reads the above row past w, and only zone 3 the left column past h
    setup_above_need = 8'(setup_width);
    if (params.pred_class == CLASS_DIRECTIONAL && params.angle < 9'd90) begin
      setup_above_need = setup_size_sum;
    end
    setup_left_need = 8'(setup_height);
    if (params.pred_class == CLASS_DIRECTIONAL && params.angle > 9'd180) begin
      setup_left_need = setup_size_sum;
    end
    setup_above_span = params.upsample_above ? 9'(setup_size_sum) << 1 : 9'(setup_above_need);
    setup_left_span = params.upsample_left ? 9'(setup_size_sum) << 1 : 9'(setup_left_need);
    setup_above_steps = setup_above_span[7:3];
    setup_left_steps = 5'((setup_left_span - 9'd1) >> 3);
  end

  logic [7:0] above_valid;
  logic [7:0] left_valid;
  logic [7:0] above_end;
  logic [7:0] left_end;
  logic above_short;
  logic left_short;
  logic above_end_past_valid;
  logic left_end_past_valid;
  logic [6:0] width;
  logic [6:0] height;
  logic [3:0] above_last_group;
  logic [3:0] above_last_position;
  logic [3:0] above_end_group;
  logic [3:0] above_end_position;
  logic [3:0] left_last_group;
  logic [3:0] left_last_position;
  logic [3:0] left_end_group;
  logic [3:0] left_end_position;
  logic [4:0] above_steps;
  logic [4:0] left_steps;
  logic [4:0] last_step;
  logic [4:0] above_width_step;
  logic [2:0] above_width_slot;
  logic [4:0] left_height_step;
  logic [2:0] left_height_slot;

  logic origin;
  logic [15:0] above_dc_full;
  logic [15:0] above_dc_partial;
  logic [3:0] above_dc_mask;
  logic [6:0] above_dc_repeats;
  logic [15:0] left_dc_full;
  logic [15:0] left_dc_partial;
  logic [3:0] left_dc_mask;
  logic [6:0] left_dc_repeats;
  logic above_width_tail;
  logic left_height_tail;

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      origin <= setup_origin;
      above_width_tail <= !have_above || 8'(setup_width) > setup_above_valid;
      // DC units: those below the unit of the last available sample count whole, that unit up to
      // the sample, and the tail repeats the sample w - valid times
      for (int unit = 0; unit < 16; unit++) begin
        above_dc_full[unit] <= have_above && 7'(4 * unit) < setup_width && 8'(unit) < ((setup_above_valid - 8'd1) >> 2);
        above_dc_partial[unit] <= have_above && 7'(4 * unit) < setup_width && 8'(unit) == ((setup_above_valid - 8'd1) >> 2);
        left_dc_full[unit] <= have_left && 7'(4 * unit) < setup_height && 8'(unit) < ((setup_left_valid - 8'd1) >> 2);
        left_dc_partial[unit] <= have_left && 7'(4 * unit) < setup_height && 8'(unit) == ((setup_left_valid - 8'd1) >> 2);
      end
      for (int p = 0; p < 4; p++) begin
        above_dc_mask[p] <= 2'(p) <= 2'(setup_above_valid - 8'd1);
        left_dc_mask[p] <= 2'(p) <= 2'(setup_left_valid - 8'd1);
      end
      above_dc_repeats <= have_above && setup_above_valid < 8'(setup_width) ? 7'(8'(setup_width) - setup_above_valid) : 7'd0;
      left_dc_repeats <= have_left && setup_left_valid < 8'(setup_height) ? 7'(8'(setup_height) - setup_left_valid) : 7'd0;
      left_height_tail <= !have_left || 8'(setup_height) > setup_left_valid;
      above_valid <= setup_above_valid;
      left_valid <= setup_left_valid;
      above_end <= setup_above_end;
      left_end <= setup_left_end;
      above_short <= setup_above_valid < setup_above_need;
      left_short <= setup_left_valid < setup_left_need;
      above_end_past_valid <= setup_above_end > setup_above_valid;
      left_end_past_valid <= setup_left_end > setup_left_valid;
      width <= setup_width;
      height <= setup_height;
      above_last_group <= setup_above_last_index[7:4];
      above_last_position <= setup_above_last_index[3:0];
      above_end_group <= setup_above_end_index[7:4];
      above_end_position <= setup_above_end_index[3:0];
      left_last_group <= setup_left_last_index[7:4];
      left_last_position <= setup_left_last_index[3:0];
      left_end_group <= setup_left_end_index[7:4];
      left_end_position <= setup_left_end_index[3:0];
      above_steps <= setup_above_steps;
      left_steps <= setup_left_steps;
      last_step <= setup_above_steps > setup_left_steps ? setup_above_steps : setup_left_steps;
      if (params.upsample_above) begin
        above_width_step <= 5'((setup_width - 7'd1) >> 2);
        above_width_slot <= 3'd4;
      end else begin
        above_width_step <= 5'(setup_width >> 3);
        above_width_slot <= setup_width[2:0];
      end
      if (params.upsample_left) begin
        left_height_step <= 5'((setup_height - 7'd1) >> 2);
        left_height_slot <= 3'd3;
      end else begin
        left_height_step <= 5'((setup_height - 7'd1) >> 3);
        left_height_slot <= 3'((setup_height - 7'd1) & 7'd7);
      end
    end
  end

  // Writeback beats on the edge
  // A beat that arrives during setup is written before the first read, so watching starts after
  // it. A beat whose steps are all still to come only extends the pass, and any other beat restarts
  // the steps at the first one whose 12-sample window reaches it.
  wire snoop_column = snoop_addr[20];
  wire [1:0] snoop_plane = snoop_addr[22:21];
  wire [1:0] snoop_count = snoop_addr[19:18];
  wire [9:0] snoop_x4 = snoop_addr[17:8];
  wire [7:0] snoop_y4 = snoop_addr[7:0];

  logic watching;
  logic [4:0] snoop_span;
  logic [9:0] snoop_column_offset;
  logic [7:0] snoop_row_offset;
  logic signed [11:0] snoop_above_first;
  logic signed [11:0] snoop_above_last;
  logic signed [9:0] snoop_left_first;
  logic signed [9:0] snoop_left_last;
  logic snoop_above_hit;
  logic snoop_left_hit;
  logic [4:0] snoop_above_step;
  logic [4:0] snoop_left_step;
  logic [4:0] snoop_above_stop;
  logic [4:0] snoop_left_stop;
  logic snoop_above_holds_last;
  logic snoop_above_holds_end;
  logic snoop_left_holds_last;
  logic snoop_left_holds_end;
  logic corner_moved;
  logic seen;
  logic [4:0] seen_step;
  logic [4:0] seen_stop;

  assign watching = (block.wait_wb || origin) && state != STATE_IDLE && state != STATE_SETUP;

  always_comb begin
    case (snoop_count)
      2'd0: snoop_span = 5'd3;
      2'd1: snoop_span = 5'd7;
      default: snoop_span = 5'd15;
    endcase
    snoop_column_offset = snoop_x4 - block.x4;
    snoop_row_offset = snoop_y4 - block.y4[7:0];
    snoop_above_first = signed'({snoop_column_offset, 2'b00});
    snoop_above_last = snoop_above_first + 12'(snoop_span);
    snoop_left_first = signed'({snoop_row_offset, 2'b00});
    snoop_left_last = snoop_left_first + 10'(snoop_span);

    snoop_above_hit = watching && snoop_valid && have_above && !snoop_column && snoop_plane == block.plane &&
                      snoop_y4 == block.y4[7:0] - 8'd1 && snoop_above_last >= -12'sd1 &&
                      snoop_above_first < signed'({4'd0, above_valid});
    snoop_left_hit = watching && snoop_valid && have_left && snoop_column && snoop_plane == block.plane &&
                     snoop_x4 == block.x4 - 10'd1 && snoop_left_last >= -10'sd1 &&
                     snoop_left_first < signed'({2'd0, left_valid});

    // First and last step that see the beat
    // The last available and the end sample are copied into later samples, so a beat that holds
    // one runs to the side's last step, or to the end of the edge where the copies reach the side
    // registers' tail. So does a first pixel that fills a missing side.
    snoop_above_step = 5'd0;
    if (!params.upsample_above && snoop_above_first > 12'sd9) begin
      snoop_above_step = 5'((snoop_above_first - 12'sd2) >>> 3);
    end
    snoop_above_holds_last = snoop_above_last >= signed'({4'd0, above_valid}) - 12'sd1;
    snoop_above_holds_end = snoop_above_first < signed'({4'd0, above_end}) &&
                            snoop_above_last >= signed'({4'd0, above_end}) - 12'sd1;
    if (params.upsample_above || (snoop_above_first <= 12'sd0 && !have_left) ||
        (above_short && snoop_above_holds_last)) begin
      snoop_above_stop = last_step;
    end else if (snoop_above_holds_last || snoop_above_holds_end) begin
      snoop_above_stop = above_steps;
    end else begin
      snoop_above_stop = 5'((snoop_above_last + 12'sd3) >>> 3);
    end

    snoop_left_step = 5'd0;
    if (!params.upsample_left && snoop_left_first > 10'sd9) begin
      snoop_left_step = 5'((snoop_left_first - 10'sd2) >>> 3);
    end
    snoop_left_holds_last = snoop_left_last >= signed'({2'd0, left_valid}) - 10'sd1;
    snoop_left_holds_end = snoop_left_first < signed'({2'd0, left_end}) &&
                           snoop_left_last >= signed'({2'd0, left_end}) - 10'sd1;
    if (params.upsample_left || (snoop_left_first <= 10'sd0 && !have_above) ||
        (left_short && snoop_left_holds_last)) begin
      snoop_left_stop = last_step;
    end else if (snoop_left_holds_last || snoop_left_holds_end) begin
      snoop_left_stop = left_steps;
    end else begin
      snoop_left_stop = 5'((snoop_left_last + 10'sd3) >>> 3);
    end

    // A new corner is taken again in full, since the last step copies it
    corner_moved = watching && !origin && corner_hit;
    seen_step = 5'd0;
    seen_stop = last_step;
    if (!corner_moved) begin
      if (snoop_above_hit) begin
        seen_step = snoop_above_step;
        seen_stop = snoop_above_stop;
      end else begin
        seen_step = snoop_left_step;
        seen_stop = snoop_left_stop;
      end
    end
    if (seen_stop > last_step) begin
      seen_stop = last_step;
    end
    // A beat past the steps that its side needs is not read
    seen = (snoop_above_hit || snoop_left_hit || corner_moved) && seen_step <= seen_stop;
  end

  // Quarters of each copy that the beat writes, and its pixels turned to their place in a group
  logic [9:0] snoop_above_quarter;
  logic [7:0] snoop_left_quarter;
  logic [35:0] snoop_above_quarters_next;
  logic [35:0] snoop_left_quarters_next;
  logic [1:0] snoop_rotation;
  logic [2:0] snoop_quarter_count;
  pixel_t [15:0] snoop_pixels_next;
  logic [3:0][3:0][11:0] snoop_sums_next;
  logic snoop_above_takes_first_next;
  logic snoop_left_takes_first_next;
  pixel_t snoop_above_first_value_next;
  pixel_t snoop_left_first_value_next;

  always_comb begin
    snoop_above_quarter = snoop_x4 - {block.x4[9:2], 2'b00};
    snoop_left_quarter = snoop_y4 - {block.y4[7:2], 2'b00};
    case (snoop_count)
      2'd0: snoop_quarter_count = 3'd1;
      2'd1: snoop_quarter_count = 3'd2;
      default: snoop_quarter_count = 3'd4;
    endcase
    for (int q = 0; q < 36; q++) begin
      snoop_above_quarters_next[q] = snoop_above_hit && 10'(10'(q) - snoop_above_quarter) < 10'(snoop_quarter_count);
      snoop_left_quarters_next[q] = snoop_left_hit && 8'(8'(q) - snoop_left_quarter) < 8'(snoop_quarter_count);
    end
    snoop_rotation = snoop_column ? snoop_y4[1:0] : snoop_x4[1:0];
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        snoop_pixels_next[4 * q + p] = snoop_data[40 * 32'(2'(2'(q) - snoop_rotation)) + 10 * p +: 10];
      end
    end
    // Sums of the first 1 to 4 pixels of each quarter for the DC parts, formed before the turn; the
    // turned write covers every entry, and the default keeps the block free of a loop
    snoop_sums_next = '0;
    for (int q = 0; q < 4; q++) begin
      logic [11:0] running;
      running = '0;
      for (int p = 0; p < 4; p++) begin
        running = running + 12'(snoop_data[40 * q + 10 * p +: 10]);
        snoop_sums_next[2'(2'(q) + snoop_rotation)][p] = running;
      end
    end
    snoop_above_takes_first_next = snoop_above_quarters_next[block.x4[1:0]];
    snoop_left_takes_first_next = snoop_left_quarters_next[block.y4[1:0]];
    snoop_above_first_value_next = snoop_pixels_next[{block.x4[1:0], 2'b00}];
    snoop_left_first_value_next = snoop_pixels_next[{block.y4[1:0], 2'b00}];
  end

  // Snoop register: the beat's pixels and its decoded hit, acted on a cycle later
  logic hit;
  logic snoop_above_write;
  logic snoop_left_write;
  logic [35:0] snoop_above_quarters;
  logic [35:0] snoop_left_quarters;
  pixel_t [15:0] snoop_pixels;
  logic [3:0][3:0][11:0] snoop_sums;
  logic snoop_above_takes_first;
  logic snoop_left_takes_first;
  pixel_t snoop_above_first_value;
  pixel_t snoop_left_first_value;
  logic [12:0] snoop_above_first_five;
  logic [12:0] snoop_left_first_five;
  logic [4:0] hit_step;
  logic [4:0] hit_stop;
  logic restart;
  logic extend;
  logic [4:0] restart_from;
  logic [4:0] restart_to;

  always_ff @(posedge clk) begin
    if (reset || accept) begin
      hit <= 1'b0;
      snoop_above_write <= 1'b0;
      snoop_left_write <= 1'b0;
      snoop_above_takes_first <= 1'b0;
      snoop_left_takes_first <= 1'b0;
    end else begin
      hit <= seen;
      snoop_above_write <= snoop_above_hit;
      snoop_left_write <= snoop_left_hit;
      snoop_above_takes_first <= snoop_above_takes_first_next;
      snoop_left_takes_first <= snoop_left_takes_first_next;
    end
    snoop_above_first_value <= snoop_above_first_value_next;
    snoop_left_first_value <= snoop_left_first_value_next;
    snoop_above_first_five <= 13'(snoop_above_first_value_next) + {1'b0, snoop_above_first_value_next, 2'b00};
    snoop_left_first_five <= 13'(snoop_left_first_value_next) + {1'b0, snoop_left_first_value_next, 2'b00};
    hit_step <= seen_step;
    hit_stop <= seen_stop;
    snoop_above_quarters <= snoop_above_quarters_next;
    snoop_left_quarters <= snoop_left_quarters_next;
    snoop_pixels <= snoop_pixels_next;
    snoop_sums <= snoop_sums_next;
  end

  // Beats of earlier blocks end before a watched block settles
  hit_while_stepping: assert property (@(posedge clk) disable iff (reset)
                                       hit |-> state == STATE_RUN || state == STATE_DRAIN);

  // Neighbor requests
  logic fetch;
  logic [3:0] above_index;
  logic [3:0] left_index;
  logic above_owed;
  logic left_owed;

  assign fetch = state == STATE_SETUP || state == STATE_RUN;
  assign above_req_plane = block.plane;
  assign above_req_group = block.x4[9:2] + 8'(above_index);
  assign left_req_plane = block.plane;
  assign left_req_row16 = (block.plane == 2'd0 ? block.y4[4:2] : {1'b0, block.y4[3:2]}) + 3'(left_index);

  assign corner_rd_plane = block.plane;
  assign corner_rd_diag = diagonal;

  // Corner and the fill of a missing side
  pixel_t above_first;
  pixel_t left_first;
  logic [12:0] above_first_times_five;
  logic [12:0] left_first_times_five;
  pixel_t above_last_value;
  pixel_t left_last_value;
  pixel_t fill_above;
  pixel_t fill_left;
  pixel_t corner_sample;
  logic [12:0] corner_times_six;
  pixel_t corner_unfiltered_next;
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0] corner_sum;
  // verilator lint_on UNUSEDSIGNAL
  pixel_t corner_value_next;

  // A missing side makes the filtered corner equal to the unfiltered one, so only a block
  // with both sides takes the sum of the pre-scaled samples
  always_comb begin
    fill_above = have_left ? left_first : 10'd511;
    fill_left = have_above ? above_first : 10'd513;
    if (have_above && have_left) begin
      corner_unfiltered_next = corner_sample;
    end else if (have_above) begin
      corner_unfiltered_next = above_first;
    end else if (have_left) begin
      corner_unfiltered_next = left_first;
    end else begin
      corner_unfiltered_next = 10'd512;
    end
    corner_sum = 14'(above_first_times_five) + 14'(left_first_times_five) + 14'(corner_times_six) + 14'd8;
    if (params.filter_corner && have_above && have_left) begin
      corner_value_next = corner_sum[13:4];
    end else begin
      corner_value_next = corner_unfiltered_next;
    end
  end

  logic [4:0] step;
  logic [4:0] issue_step;
  pixel_t corner_unfiltered;
  pixel_t corner_value;

  // Both corner registers take the store's read port in the same cycle. The port shows a beat's
  // pixel in the cycle of corner_hit, so the step that the restart issues a cycle later takes the
  // new pixel and its multiple of six.
  pixel_t corner_read;

  assign corner_read = origin ? corner_saved : corner_rd_data;

  always_ff @(posedge clk) begin
    corner_sample <= corner_read;
    corner_times_six <= {1'b0, corner_read, 2'b00} + {2'b00, corner_read, 1'b0};
    if (issue_step == 5'd0) begin
      corner_unfiltered <= corner_unfiltered_next;
      corner_value <= corner_value_next;
    end
  end

  // The two sides
  logic above_step_ready;
  logic left_step_ready;
  logic above_last_written;
  logic left_last_written;
  logic step_go;
  pixel_t [11:0] above_tap;
  pixel_t [11:0] left_tap;
  pixel_t [7:0] above_center;
  pixel_t [7:0] left_center;
  logic [7:0] above_filter_enable;
  logic [7:0] left_filter_enable;
  logic [15:0][11:0] above_dc_parts;
  logic [15:0][11:0] left_dc_parts;
  logic above_written_now;
  logic left_written_now;
  logic above_received_all;
  logic left_received_all;

  // Raw copies and the DC rounding, read only by the bound checks
  pixel_t [143:0] above_copy;
  pixel_t [143:0] left_copy;
  logic [8:0] dc_rounding;

  edge_side #(.LEFT(0)) u_above (
    .clk(clk),
    .reset(reset),
    .start(accept),
    .clear(state == STATE_SETUP),
    .fetch(fetch),
    .quarter(block.x4[1:0]),
    .groups(above_groups),
    .have(have_above),
    .upsample(params.upsample_above),
    .valid(above_valid),
    .run_end(above_end),
    .end_past_valid(above_end_past_valid),
    .last_group(above_last_group),
    .last_position(above_last_position),
    .end_group(above_end_group),
    .end_position(above_end_position),
    .fill(fill_above),
    .corner(corner_value),
    .req_valid(above_req_valid),
    .req_ready(above_req_ready),
    .req_index(above_index),
    .rsp_valid(above_rsp_valid),
    .rsp_data(above_rsp_data),
    .owed(above_owed),
    .snoop_write(snoop_above_write),
    .snoop_quarters(snoop_above_quarters),
    .snoop_data(snoop_pixels),
    .snoop_sums(snoop_sums),
    .snoop_first(snoop_above_takes_first),
    .snoop_first_value(snoop_above_first_value),
    .snoop_first_five(snoop_above_first_five),
    .first_value(above_first),
    .first_times_five(above_first_times_five),
    .last_value(above_last_value),
    .last_written(above_last_written),
    .step(issue_step),
    .step_ready(above_step_ready),
    .step_go(step_go),
    .tap(above_tap),
    .center(above_center),
    .filter_enable(above_filter_enable),
    .dc_full(above_dc_full),
    .dc_partial(above_dc_partial),
    .dc_partial_mask(above_dc_mask),
    .dc_parts(above_dc_parts),
    .written_now(above_written_now),
    .received_all(above_received_all),
    .copy(above_copy)
  );

  edge_side #(.LEFT(1)) u_left (
    .clk(clk),
    .reset(reset),
    .start(accept),
    .clear(state == STATE_SETUP),
    .fetch(fetch),
    .quarter(block.y4[1:0]),
    .groups(left_groups),
    .have(have_left),
    .upsample(params.upsample_left),
    .valid(left_valid),
    .run_end(left_end),
    .end_past_valid(left_end_past_valid),
    .last_group(left_last_group),
    .last_position(left_last_position),
    .end_group(left_end_group),
    .end_position(left_end_position),
    .fill(fill_left),
    .corner(corner_value),
    .req_valid(left_req_valid),
    .req_ready(left_req_ready),
    .req_index(left_index),
    .rsp_valid(left_rsp_valid),
    .rsp_data(left_rsp_data),
    .owed(left_owed),
    .snoop_write(snoop_left_write),
    .snoop_quarters(snoop_left_quarters),
    .snoop_data(snoop_pixels),
    .snoop_sums(snoop_sums),
    .snoop_first(snoop_left_takes_first),
    .snoop_first_value(snoop_left_first_value),
    .snoop_first_five(snoop_left_first_five),
    .first_value(left_first),
    .first_times_five(left_first_times_five),
    .last_value(left_last_value),
    .last_written(left_last_written),
    .step(issue_step),
    .step_ready(left_step_ready),
    .step_go(step_go),
    .tap(left_tap),
    .center(left_center),
    .filter_enable(left_filter_enable),
    .dc_full(left_dc_full),
    .dc_partial(left_dc_partial),
    .dc_partial_mask(left_dc_mask),
    .dc_parts(left_dc_parts),
    .written_now(left_written_now),
    .received_all(left_received_all),
    .copy(left_copy)
  );

  // Step pipeline: issue, window, filter, edge-store write
  logic window_valid;
  logic [4:0] window_step;
  logic sample_valid;
  logic [4:0] sample_step;
  logic filter_valid;
  logic [4:0] filter_step;

  // Restart and extension
  // A restart drops the steps in flight, goes back to the oldest of them at the latest and issues
  // its first step in its own cycle, since the copy already holds the beat when that window reads it.
  logic [4:0] stop_next;

  assign restart = hit && !extend;
  assign extend = hit && state == STATE_RUN && hit_step >= step;
  assign issue_step = restart ? restart_from : step;
  assign step_go = (state == STATE_RUN || restart) && above_step_ready && left_step_ready && (corner_ready || origin);

  // Oldest step not written, and the end of the pass
  // A pass still under way keeps its own end.
  logic [4:0] stop_step;
  logic [4:0] oldest_step;
  logic pass_open;

  always_ff @(posedge clk) begin
    if (accept) begin
      oldest_step <= '0;
    end else if (restart) begin
      oldest_step <= restart_from;
    end else if (filter_valid) begin
      oldest_step <= filter_step + 5'd1;
    end
  end

  always_comb begin
    pass_open = filter_valid || sample_valid || window_valid || state == STATE_RUN;
    restart_from = pass_open && oldest_step < hit_step ? oldest_step : hit_step;
    restart_to = hit_stop;
    if (pass_open && stop_step > restart_to) begin
      restart_to = stop_step;
    end
  end

  always_comb begin
    stop_next = stop_step;
    if (restart) begin
      stop_next = restart_to;
    end else if (extend && hit_stop > stop_step) begin
      stop_next = hit_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      stop_step <= setup_above_steps > setup_left_steps ? setup_above_steps : setup_left_steps;
    end else begin
      stop_step <= stop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      sample_valid <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      window_valid <= step_go;
      sample_valid <= window_valid && !restart;
      filter_valid <= sample_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step <= '0;
    end else if (step_go) begin
      step <= issue_step + 5'd1;
    end else if (restart) begin
      step <= restart_from;
    end
    window_step <= issue_step;
    sample_step <= window_step;
    filter_step <= sample_step;
  end

  // Written mark: the count of steps, from step 0, whose results are at the edge-store pins
  // A step counts from its filter cycle, the one in which it drives the pins, so the mark takes it at
  // the end of its sample cycle. A restart takes the mark back to its first redone step in its own
  // cycle, and the step sampled then is dropped and not counted, since its window was read before the
  // beat. Once the redo reaches the end of its range, the steps after it stand as an earlier pass
  // wrote them.
  logic [5:0] written_count;
  logic [5:0] written_high;

  always_ff @(posedge clk) begin
    if (accept) begin
      written_count <= '0;
      written_high <= '0;
    end else if (restart) begin
      if (6'(restart_from) < written_count) begin
        written_count <= 6'(restart_from);
      end
    end else if (sample_valid && 6'(sample_step) == written_count) begin
      if (sample_step == stop_step && written_high > 6'(sample_step) + 6'd1) begin
        written_count <= written_high;
      end else begin
        written_count <= 6'(sample_step) + 6'd1;
      end
      if (6'(sample_step) + 6'd1 > written_high) begin
        written_high <= 6'(sample_step) + 6'd1;
      end
    end
  end

  assign written = restart && 6'(restart_from) < written_count ? 6'(restart_from) : written_count;
  assign above_last_step = above_steps;
  assign left_last_step = left_steps;

  pixel_t [7:0] above_result;
  pixel_t [7:0] left_result;

  edge_filter #(.LEFT(0)) u_above_filter (
    .clk(clk),
    .load(sample_valid),
    .tap(above_tap),
    .center(above_center),
    .filter_enable(above_filter_enable),
    .strength(params.strength_above),
    .upsample(params.upsample_above),
    .result(above_result)
  );

  edge_filter #(.LEFT(1)) u_left_filter (
    .clk(clk),
    .load(sample_valid),
    .tap(left_tap),
    .center(left_center),
    .filter_enable(left_filter_enable),
    .strength(params.strength_left),
    .upsample(params.upsample_left),
    .result(left_result)
  );

  // Above step i writes bank pair i mod 4 and the left side pair 3 - i mod 4
  // The filter's second stage drives the write pins with no register between, so a step is written
  // at the end of its filter cycle and a read at that edge takes it through the store's forward.
  logic [1:0] above_pair;
  logic [1:0] left_pair;
  logic above_writes;
  logic left_writes;

  assign above_pair = filter_step[1:0];
  assign left_pair = 2'd3 - filter_step[1:0];
  assign above_writes = filter_valid && filter_step <= above_steps;
  assign left_writes = filter_valid && filter_step <= left_steps;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      es_wen[2 * pair] = (above_writes && 2'(pair) == above_pair) || (left_writes && 2'(pair) == left_pair);
      es_wen[2 * pair + 1] = es_wen[2 * pair];
      if (2'(pair) == above_pair) begin
        es_waddr[2 * pair] = {half, 4'd8 + 4'(filter_step[4:2])};
        es_waddr[2 * pair + 1] = {half, 4'd8 + 4'(filter_step[4:2])};
        es_wdata[2 * pair] = {above_result[3], above_result[2], above_result[1], above_result[0]};
        es_wdata[2 * pair + 1] = {above_result[7], above_result[6], above_result[5], above_result[4]};
      end else begin
        es_waddr[2 * pair] = {half, 4'd7 - 4'(filter_step[4:2])};
        es_waddr[2 * pair + 1] = {half, 4'd7 - 4'(filter_step[4:2])};
        es_wdata[2 * pair] = {left_result[4], left_result[5], left_result[6], left_result[7]};
        es_wdata[2 * pair + 1] = {left_result[0], left_result[1], left_result[2], left_result[3]};
      end
    end
  end

  // Side registers, substituted and unfiltered
  // Entries past the valid count are written with the last sample in the final step, since a
  // small block's steps do not reach them.
  logic [31:0] above_tail;
  logic [63:0] left_tail;

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      for (int index = 0; index < 32; index++) begin
        above_tail[index] <= !have_above || 8'(index) >= setup_above_valid;
      end
      for (int index = 0; index < 64; index++) begin
        left_tail[index] <= !have_left || 8'(index) >= setup_left_valid;
      end
    end
  end

  logic [7:0] sample_hit;
  logic sample_final;
  logic sample_width;
  logic sample_height;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      sample_hit[index] <= window_valid && window_step == 5'(index);
    end
    sample_final <= window_valid && window_step == last_step;
    sample_width <= window_valid && window_step == above_width_step;
    sample_height <= window_valid && window_step == left_height_step;
  end

  pixel_t above_fill_value;
  pixel_t left_fill_value;

  assign above_fill_value = have_above ? above_last_value : fill_above;
  assign left_fill_value = have_left ? left_last_value : fill_left;

  // Beat forward into the side registers, a cycle after the snoop register
  // Units are AboveRow[4u..4u+3] and LeftCol[4u..4u+3], and the pixels are turned to the block's
  // quarter. The tail entries follow the last available sample, and a missing side and the corner
  // of a one-sided block follow the first pixel of the present side.
  logic [15:0] forward_above_units;
  logic [15:0] forward_left_units;
  pixel_t [15:0] forward_pixels;
  logic forward_above_tail;
  logic forward_left_tail;
  logic forward_corner;

  // The registers clear while edge preparation is idle, which covers the accept cycle, whose snoop
  // register may still hold a beat of the block before.
  always_ff @(posedge clk) begin
    if (reset || state == STATE_IDLE) begin
      forward_above_units <= '0;
      forward_left_units <= '0;
      forward_above_tail <= 1'b0;
      forward_left_tail <= 1'b0;
      forward_corner <= 1'b0;
    end else begin
      for (int unit = 0; unit < 16; unit++) begin
        forward_above_units[unit] <= snoop_above_write && snoop_above_quarters[unit + 32'(block.x4[1:0])];
        forward_left_units[unit] <= snoop_left_write && snoop_left_quarters[unit + 32'(block.y4[1:0])];
      end
      forward_above_tail <= (snoop_above_write && above_last_written) || (!have_above && snoop_left_takes_first);
      forward_left_tail <= (snoop_left_write && left_last_written) || (!have_left && snoop_above_takes_first);
      forward_corner <= (!have_left && snoop_above_takes_first) || (!have_above && snoop_left_takes_first);
    end
    for (int unit = 0; unit < 4; unit++) begin
      for (int p = 0; p < 4; p++) begin
        if (snoop_left_write) begin
          forward_pixels[4 * unit + p] <= snoop_pixels[4 * 32'(2'(unit) + block.y4[1:0]) + p];
        end else begin
          forward_pixels[4 * unit + p] <= snoop_pixels[4 * 32'(2'(unit) + block.x4[1:0]) + p];
        end
      end
    end
  end

  // Side registers of the half
  // The forward wins over a step sampled in the same cycle, whose window was read before the beat
  // reached the copy. Later steps read the copy with the beat and write the same values.
  pixel_t above_width_pixel;
  pixel_t left_height_pixel;
  pixel_t corner_forward_value;

  always_comb begin
    above_width_pixel = forward_pixels[4'(width - 7'd1)];
    left_height_pixel = forward_pixels[4'(height - 7'd1)];
    corner_forward_value = have_above ? above_first : left_first;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (above_tail[index] ? forward_above_tail : forward_above_units[index / 4]) begin
        side_above[half][index] <= above_tail[index] ? above_fill_value : forward_pixels[index % 16];
      end else if (sample_final && above_tail[index]) begin
        side_above[half][index] <= above_fill_value;
      end else if (!params.upsample_above && sample_hit[(index + 1) / 8]) begin
        side_above[half][index] <= above_center[(index + 1) % 8];
      end else if (params.upsample_above && index < 16 && sample_hit[index / 4]) begin
        side_above[half][index] <= above_center[index % 4 + 1];
      end
    end
    for (int index = 0; index < 64; index++) begin
      if (left_tail[index] ? forward_left_tail : forward_left_units[index / 4]) begin
        side_left[half][index] <= left_tail[index] ? left_fill_value : forward_pixels[index % 16];
      end else if (sample_final && left_tail[index]) begin
        side_left[half][index] <= left_fill_value;
      end else if (!params.upsample_left && sample_hit[index / 8]) begin
        side_left[half][index] <= left_center[index % 8];
      end else if (params.upsample_left && index < 16 && sample_hit[index / 4]) begin
        side_left[half][index] <= left_center[index % 4];
      end
    end
    if (above_width_tail ? forward_above_tail : forward_above_units[4'((width - 7'd1) >> 2)]) begin
      side_above_last[half] <= above_width_tail ? above_fill_value : above_width_pixel;
    end else if (sample_width) begin
      side_above_last[half] <= above_center[above_width_slot];
    end
    if (left_height_tail ? forward_left_tail : forward_left_units[4'((height - 7'd1) >> 2)]) begin
      side_left_last[half] <= left_height_tail ? left_fill_value : left_height_pixel;
    end else if (sample_height) begin
      side_left_last[half] <= left_center[left_height_slot];
    end
    if (forward_corner) begin
      side_corner[half] <= corner_forward_value;
    end else if (sample_final) begin
      side_corner[half] <= corner_unfiltered;
    end
  end

  // The side registers are whole once the first pass has sampled its final step, and stay current
  // through the forward after that. A new corner comes only through the redone steps, so the
  // registers are not taken as current again for that block.
  logic corner_stale;

  always_ff @(posedge clk) begin
    if (reset || accept) begin
      side_ready <= 1'b0;
      corner_stale <= 1'b0;
    end else begin
      if (corner_moved) begin
        corner_stale <= 1'b1;
        side_ready <= 1'b0;
      end else if (sample_final && !corner_stale) begin
        side_ready <= 1'b1;
      end
    end
  end

  // DC value
  logic dc_valid;
  logic dc_half;
  pixel_t dc_value;
  logic dc_busy;
  logic dc_write;
  logic dc_write_before;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] dc_total;
  // verilator lint_on UNUSEDSIGNAL

  assign dc_write = above_written_now || left_written_now || state == STATE_SETUP;

  edge_dc u_dc (
    .clk(clk),
    .reset(reset),
    .start(state == STATE_SETUP),
    .wlog(block.wlog),
    .hlog(block.hlog),
    .have_above(have_above),
    .have_left(have_left),
    .half(half),
    .above_parts(above_dc_parts),
    .left_parts(left_dc_parts),
    .above_last(above_last_value),
    .left_last(left_last_value),
    .above_repeats(above_dc_repeats),
    .left_repeats(left_dc_repeats),
    .written(dc_write),
    .dc_valid(dc_valid),
    .dc_half(dc_half),
    .dc_value(dc_value),
    .total(dc_total),
    .rounding(dc_rounding),
    .busy(dc_busy)
  );

  always_ff @(posedge clk) begin
    if (dc_valid) begin
      side_dc[dc_half] <= dc_value;
    end
  end

  // The DC value is current for a group in the tap register once both sides are read in and no
  // part has been written in this cycle or the one before. The crossbar register then reads the
  // side register two cycles later, when the value of the last write is in it. No beat can land
  // after prep_clear has been seen, which the tap register also waits for.
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      dc_write_before <= 1'b0;
      dc_current <= 1'b0;
    end else begin
      dc_write_before <= dc_write;
      dc_current <= above_received_all && left_received_all && !dc_write && !dc_write_before;
    end
  end

  // Control
  // The lanes read the edge store two cycles after issue and the side registers later, so the
  // block may issue once its last step has passed the filter's first stage. The last DC part is
  // written before that, and its value reaches the side register in time for the lanes' crossbar
  // register.
  logic last_sampled;
  logic edge_done;
  logic settled;
  logic finish;

  assign edge_done = last_sampled || (sample_valid && sample_step == stop_step);
  assign settled = state == STATE_DRAIN && edge_done && (prep_clear || !(block.wait_wb || origin)) &&
                   !hit && !corner_moved && !above_owed && !left_owed;
  assign finish = settled;
  assign prep_settled = settled;

  // Corner-store load behind an origin block
  // The load keeps its own copy of the superblock, since the next block is taken in the cycle after.
  assign corner_load_valid = load_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
    end else if (settled && origin) begin
      load_pending <= 1'b1;
    end else if (corner_load_ready) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (settled && origin) begin
      corner_load_plane <= block.plane;
      corner_load_x4 <= block.x4;
      corner_load_y4 <= block.y4;
    end
  end

  // A block taken while the load runs reads its corner only once the load is through. The flops
  // hold the loaded diagonals from the done pulse on, and the corner sample and its multiple of six
  // a cycle later, which is the first step's edge at the earliest.

  always_ff @(posedge clk) begin
    if (reset) begin
      corner_ready <= 1'b1;
    end else if (accept) begin
      corner_ready <= !(load_pending || !corner_load_ready);
    end else if (corner_load_done) begin
      corner_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      prep_done <= 1'b0;
      last_sampled <= 1'b0;
    end else begin
      prep_done <= finish;
      if (accept || restart) begin
        last_sampled <= 1'b0;
      end else if (sample_valid && sample_step == stop_step) begin
        last_sampled <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (prep_valid) begin
            state <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (step_go && issue_step == stop_next) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (step_go && issue_step == stop_next) begin
            state <= STATE_DRAIN;
          end else if (restart) begin
            state <= STATE_RUN;
          end else if (settled) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      prep_done_half <= half;
    end
  end

  // The done pulse needs one more clock edge to fall, and the last write and the DC value still
  // run after it, so busy covers them
  assign busy = state != STATE_IDLE || prep_done || window_valid || sample_valid || filter_valid ||
                dc_busy || load_pending || !corner_ready;

endmodule
