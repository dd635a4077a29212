// Lane group pipeline: taps, edge-store window, lanes, Paeth and DC
//
// One lane group enters in every cycle with iss_valid and leaves seven cycles later.
// The only stall is the tap register (t+1), which holds a group under the alarm or
// while edge preparation has not yet written the steps that the group reads. The tap crossbar covers the
// cycles up to its crossbar register (t+4), the lanes and the Paeth/DC unit the
// three after it, and the group's valid bit and description travel beside the
// data. The groups of a block must arrive in order from the one with
// first_group set, because the crossbar keeps its products one group ahead.
module lane_array
  import intra_pred_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic reset,

  input  logic iss_valid,
  input  issue_t iss,
  input  logic alarm,
  input  logic [1:0] half_settled,
  input  logic clear_seen,
  input  logic [5:0] written,
  input  logic [4:0] above_last_step,
  input  logic [4:0] left_last_step,
  input  logic side_ready,
  input  logic dc_current,
  output logic hold,

  output logic [7:0] es_ren,
  output logic [7:0][4:0] es_raddr,
  input  logic [7:0][39:0] es_rdata,

  input  pixel_t [1:0][63:0] side_left,
  input  pixel_t [1:0] side_corner,
  input  pixel_t [1:0] side_above_last,
  input  pixel_t [1:0] side_left_last,
  input  pixel_t [1:0] side_dc,

  output logic out_valid,
  output pixel_t [LANES-1:0] out_pixels,
  output lane_info_t out_info,
  output logic done,
  output logic done_half,
  output logic busy
);

  // Group valid and description (t+1 to t+7)
  logic [7:1] valid;
  lane_info_t info [7:1];
  pred_class_t pred_class [3:1];
  logic directional_q4;
  logic smooth_q4;
  logic use_y_q4;
  logic use_x_q4;
  logic paeth_q4;
  lane_info_t iss_info;

  always_comb begin
    iss_info.half = iss.half;
    iss_info.tag = iss.block.tag;
    iss_info.shape = iss.params.column_order ? SHAPE_COLUMN : SHAPE_ROW;
    iss_info.first_pixel = iss.first_pixel;
    iss_info.last_group = iss.last_group;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:2], valid[1] && !hold, hold ? valid[1] : iss_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      info[1] <= iss_info;
      pred_class[1] <= iss.params.pred_class;
    end
    for (int s = 2; s <= 7; s++) begin
      info[s] <= info[s - 1];
    end
    for (int s = 2; s <= 3; s++) begin
      pred_class[s] <= pred_class[s - 1];
    end
  end

  // Lane controls decoded once for all lanes (t+4)
  always_ff @(posedge clk) begin
    directional_q4 <= pred_class[3] == CLASS_DIRECTIONAL;
    smooth_q4 <= pred_class[3] == CLASS_SMOOTH;
    use_y_q4 <= pred_class[3] inside {CLASS_DIRECTIONAL, CLASS_SMOOTH, CLASS_SMOOTH_V};
    use_x_q4 <= pred_class[3] inside {CLASS_SMOOTH, CLASS_SMOOTH_H};
    paeth_q4 <= pred_class[3] == CLASS_PAETH;
  end

  assign out_valid = valid[7];
  assign out_info = info[7];
  assign done = valid[7] && info[7].last_group;
  assign done_half = info[7].half;
  assign busy = valid != '0;

  // Taps and crossbar
  pixel_t [LANES-1:0] tap_near;
  pixel_t [LANES-1:0] tap_far;
  logic [LANES-1:0][7:0] weight_y;
  logic [LANES-1:0] flip_y;
  logic [LANES-1:0][7:0] weight_x;
  logic [LANES-1:0] flip_x;
  pixel_t [LANES-1:0] left_pixel;
  pixel_t corner;
  pixel_t above_last;
  pixel_t left_last;
  pixel_t dc;

  tap_crossbar #(
    .LANES(LANES)
  ) u_tap_crossbar (
    .clk(clk),
    .reset(reset),
    .iss_valid(iss_valid),
    .iss(iss),
    .group_valid_q1(valid[1]),
    .alarm(alarm),
    .half_settled(half_settled),
    .clear_seen(clear_seen),
    .written(written),
    .above_last_step(above_last_step),
    .left_last_step(left_last_step),
    .side_ready(side_ready),
    .dc_current(dc_current),
    .hold(hold),
    .es_ren(es_ren),
    .es_raddr(es_raddr),
    .es_rdata(es_rdata),
    .side_left(side_left),
    .side_corner(side_corner),
    .side_above_last(side_above_last),
    .side_left_last(side_left_last),
    .side_dc(side_dc),
    .tap_near(tap_near),
    .tap_far(tap_far),
    .weight_y(weight_y),
    .flip_y(flip_y),
    .weight_x(weight_x),
    .flip_x(flip_x),
    .left_pixel(left_pixel),
    .corner(corner),
    .above_last(above_last),
    .left_last(left_last),
    .dc(dc)
  );

  // Lanes
  pixel_t [LANES-1:0] lane_pixels;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pixel_lane u_pixel_lane (
      .clk(clk),
      .directional(directional_q4),
      .smooth(smooth_q4),
      .use_y(use_y_q4),
      .use_x(use_x_q4),
      .tap_near(tap_near[l]),
      .tap_far(tap_far[l]),
      .weight_y(weight_y[l]),
      .flip_y(flip_y[l]),
      .weight_x(weight_x[l]),
      .flip_x(flip_x[l]),
      .left(left_pixel[l]),
      .above_last(above_last),
      .left_last(left_last),
      .dc(dc),
      .pixel(lane_pixels[l])
    );
  end

  // Paeth and the output register
  paeth_dc #(
    .LANES(LANES)
  ) u_paeth_dc (
    .clk(clk),
    .paeth(paeth_q4),
    .above(tap_near),
    .left(left_pixel),
    .corner(corner),
    .lane_pixels(lane_pixels),
    .out_pixels(out_pixels)
  );

  // No group leaves the tap register while the synchronized alarm is high
  tap_stops_under_alarm: assert property (@(posedge clk) disable iff (reset) alarm && valid[1] |=> valid[1] && !valid[2]);

endmodule
