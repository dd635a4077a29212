// AV1 intra predictor: descriptors in from the west, writeback in and predicted
// pixels out on the east, registers on APB in the north. The core runs on clk, the
// register file on pclk and the sensor interface on sens_clk, joined by held-data
// crossings; the droop alarm is synchronized straight into the issue logic.
module intra_pred #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic sens_clk,
  input  logic sens_rst_n,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,
  output logic pix_valid,
  input  logic pix_ready,
  output logic [159:0] pix_data,
  output logic [15:0] pix_tag,
  input  logic wb_valid,
  output logic wb_ready,
  input  logic [159:0] wb_data,
  input  logic [23:0] wb_addr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import intra_pred_pkg::*;

  // Lane groups must hold whole rows or whole groups of a row
  if (LANES != 8 && LANES != 16) begin : gen_lanes_check
    $fatal(1, "LANES must be 8 or 16");
  end

  // Resets, synchronized into each clock
  logic core_reset_synced;
  logic apb_reset_synced;
  logic sensor_reset_synced;
  logic core_reset;
  logic apb_reset;
  logic sensor_reset;

  sync_2ff u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_synced)
  );

  sync_2ff u_apb_reset_sync (
    .clk(pclk),
    .d(presetn),
    .q(apb_reset_synced)
  );

  sync_2ff u_sensor_reset_sync (
    .clk(sens_clk),
    .d(sens_rst_n),
    .q(sensor_reset_synced)
  );

  // In scan mode the reset ports drive the resets directly
  assign core_reset = scan_mode ? !rst_n : !core_reset_synced;
  assign apb_reset = scan_mode ? !presetn : !apb_reset_synced;
  assign sensor_reset = scan_mode ? !sens_rst_n : !sensor_reset_synced;

  // Droop alarm
  logic sensor_alarm;
  logic alarm;

  sync_2ff u_alarm_sync (
    .clk(clk),
    .d(sensor_alarm),
    .q(alarm)
  );

  // Unit connections
  logic run;
  logic wb_block_done;
  logic wb_block_seen;
  logic prep_valid;
  logic prep_ready;
  block_t prep_block;
  logic prep_half;
  logic prep_clear;
  logic prep_done;
  logic prep_done_half;
  logic prep_busy;
  logic prep_settled;
  logic tap_hold;
  logic [1:0] half_settled;
  logic clear_seen;
  logic [5:0] prep_written;
  logic [4:0] prep_above_last_step;
  logic [4:0] prep_left_last_step;
  logic prep_side_ready;
  logic prep_dc_current;
  logic iss_valid;
  logic issue_waiting;
  issue_t iss;
  logic lane_done;
  logic lane_done_half;
  logic lane_busy;
  logic fi_start;
  block_t fi_block;
  logic fi_half;
  logic fi_done;
  logic fi_busy;
  logic ow_space;
  logic sequencer_busy;
  logic block_sent;

  logic above_req_valid;
  logic above_req_ready;
  logic [1:0] above_req_plane;
  logic [7:0] above_req_group;
  logic above_rsp_valid;
  logic [159:0] above_rsp_data;
  logic left_req_valid;
  logic left_req_ready;
  logic [1:0] left_req_plane;
  logic [2:0] left_req_row16;
  logic left_rsp_valid;
  logic [159:0] left_rsp_data;
  logic corner_load_valid;
  logic corner_load_ready;
  logic [1:0] corner_load_plane;
  logic [9:0] corner_load_x4;
  logic [9:0] corner_load_y4;
  logic corner_load_done;
  logic [1:0] corner_rd_plane;
  logic signed [5:0] corner_rd_diag;
  pixel_t corner_rd_data;
  pixel_t corner_saved;
  logic corner_hit;
  logic snoop_valid;
  logic [22:0] snoop_addr;
  logic [159:0] snoop_data;

  logic [7:0] es_wen;
  logic [7:0][4:0] es_waddr;
  logic [7:0][39:0] es_wdata;
  logic [7:0] es_ren;
  logic [7:0][4:0] es_raddr;
  logic [7:0][39:0] es_rdata;

  pixel_t [1:0][63:0] side_left;
  pixel_t [1:0][31:0] side_above;
  pixel_t [1:0] side_corner;
  pixel_t [1:0] side_above_last;
  pixel_t [1:0] side_left_last;
  pixel_t [1:0] side_dc;

  logic lane_valid;
  pixel_t [LANES-1:0] lane_pixels;
  lane_info_t lane_info;
  logic patch_valid;
  pixel_t [15:0] patch_pixels;
  patch_info_t patch_info;

  // Clock gates of the lane array, filter intra and edge preparation
  logic lane_clk;
  logic filter_clk;
  logic prep_clk;

  clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable(issue_waiting || lane_busy || core_reset),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  clock_gate u_filter_clock_gate (
    .clk(clk),
    .enable(fi_start || fi_busy || core_reset),
    .test_enable(scan_en),
    .gated_clk(filter_clk)
  );

  clock_gate u_prep_clock_gate (
    .clk(clk),
    .enable(prep_valid || prep_busy || core_reset),
    .test_enable(scan_en),
    .gated_clk(prep_clk)
  );

  // Descriptor sequencer
  descriptor_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .reset(core_reset),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .run(run),
    .alarm(alarm),
    .wb_block_done(wb_block_done),
    .wb_block_seen(wb_block_seen),
    .prep_valid(prep_valid),
    .prep_ready(prep_ready),
    .prep_block(prep_block),
    .prep_half(prep_half),
    .prep_clear(prep_clear),
    .prep_done(prep_done),
    .prep_done_half(prep_done_half),
    .prep_settled(prep_settled),
    .iss_valid(iss_valid),
    .issue_waiting(issue_waiting),
    .iss(iss),
    .tap_hold(tap_hold),
    .half_settled(half_settled),
    .clear_seen(clear_seen),
    .lane_done(lane_done),
    .lane_done_half(lane_done_half),
    .fi_start(fi_start),
    .fi_block(fi_block),
    .fi_half(fi_half),
    .fi_done(fi_done),
    .ow_space(ow_space),
    .busy(sequencer_busy)
  );

  // Writeback port and neighbor stores
  neighbor_stores u_neighbor_stores (
    .clk(clk),
    .reset(core_reset),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .wb_block_done(wb_block_done),
    .wb_block_seen(wb_block_seen),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_data(snoop_data),
    .above_req_ready(above_req_ready),
    .above_req_valid(above_req_valid),
    .above_req_plane(above_req_plane),
    .above_req_group(above_req_group),
    .above_rsp_valid(above_rsp_valid),
    .above_rsp_data(above_rsp_data),
    .left_req_ready(left_req_ready),
    .left_req_valid(left_req_valid),
    .left_req_plane(left_req_plane),
    .left_req_row16(left_req_row16),
    .left_rsp_valid(left_rsp_valid),
    .left_rsp_data(left_rsp_data),
    .corner_load_ready(corner_load_ready),
    .corner_load_valid(corner_load_valid),
    .corner_load_plane(corner_load_plane),
    .corner_load_x4(corner_load_x4),
    .corner_load_y4(corner_load_y4),
    .corner_load_done(corner_load_done),
    .corner_rd_plane(corner_rd_plane),
    .corner_rd_diag(corner_rd_diag),
    .corner_rd_data(corner_rd_data),
    .corner_saved(corner_saved),
    .corner_hit(corner_hit)
  );

  // Edge preparation
  edge_prep u_edge_prep (
    .clk(prep_clk),
    .reset(core_reset),
    .prep_valid(prep_valid),
    .prep_ready(prep_ready),
    .prep_block(prep_block),
    .prep_half(prep_half),
    .prep_clear(prep_clear),
    .prep_done(prep_done),
    .prep_done_half(prep_done_half),
    .prep_settled(prep_settled),
    .above_req_valid(above_req_valid),
    .above_req_ready(above_req_ready),
    .above_req_plane(above_req_plane),
    .above_req_group(above_req_group),
    .above_rsp_valid(above_rsp_valid),
    .above_rsp_data(above_rsp_data),
    .left_req_valid(left_req_valid),
    .left_req_ready(left_req_ready),
    .left_req_plane(left_req_plane),
    .left_req_row16(left_req_row16),
    .left_rsp_valid(left_rsp_valid),
    .left_rsp_data(left_rsp_data),
    .corner_load_valid(corner_load_valid),
    .corner_load_ready(corner_load_ready),
    .corner_load_plane(corner_load_plane),
    .corner_load_x4(corner_load_x4),
    .corner_load_y4(corner_load_y4),
    .corner_load_done(corner_load_done),
    .corner_rd_plane(corner_rd_plane),
    .corner_rd_diag(corner_rd_diag),
    .corner_rd_data(corner_rd_data),
    .corner_saved(corner_saved),
    .corner_hit(corner_hit),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_data(snoop_data),
    .es_wen(es_wen),
    .es_waddr(es_waddr),
    .es_wdata(es_wdata),
    .side_left(side_left),
    .side_above(side_above),
    .side_corner(side_corner),
    .side_above_last(side_above_last),
    .side_left_last(side_left_last),
    .side_dc(side_dc),
    .written(prep_written),
    .above_last_step(prep_above_last_step),
    .left_last_step(prep_left_last_step),
    .side_ready(prep_side_ready),
    .dc_current(prep_dc_current),
    .busy(prep_busy)
  );

  // Edge store, eight banks
  for (genvar bank = 0; bank < 8; bank++) begin : gen_edge_store
    logic [45:0] read_word;

    regfile_32x46 u_bank (
      .clk(clk),
      .ren(es_ren[bank]),
      .raddr(es_raddr[bank]),
      .rdata(read_word),
      .wen(es_wen[bank]),
      .waddr(es_waddr[bank]),
      .wdata({6'd0, es_wdata[bank]})
    );

    assign es_rdata[bank] = read_word[39:0];
  end

  // Pixel lanes
  lane_array #(
    .LANES(LANES)
  ) u_lane_array (
    .clk(lane_clk),
    .reset(core_reset),
    .iss_valid(iss_valid),
    .iss(iss),
    .alarm(alarm),
    .half_settled(half_settled),
    .clear_seen(clear_seen),
    .written(prep_written),
    .above_last_step(prep_above_last_step),
    .left_last_step(prep_left_last_step),
    .side_ready(prep_side_ready),
    .dc_current(prep_dc_current),
    .hold(tap_hold),
    .es_ren(es_ren),
    .es_raddr(es_raddr),
    .es_rdata(es_rdata),
    .side_left(side_left),
    .side_corner(side_corner),
    .side_above_last(side_above_last),
    .side_left_last(side_left_last),
    .side_dc(side_dc),
    .out_valid(lane_valid),
    .out_pixels(lane_pixels),
    .out_info(lane_info),
    .done(lane_done),
    .done_half(lane_done_half),
    .busy(lane_busy)
  );

  // Filter intra, stopped by the alarm like the lanes
  filter_intra u_filter_intra (
    .clk(filter_clk),
    .reset(core_reset),
    .start(fi_start),
    .block(fi_block),
    .half(fi_half),
    .hold(alarm),
    .ow_space(ow_space),
    .side_left(side_left),
    .side_above(side_above),
    .side_corner(side_corner),
    .out_valid(patch_valid),
    .out_pixels(patch_pixels),
    .out_info(patch_info),
    .done(fi_done),
    .busy(fi_busy)
  );

  // Output writer and east pixel port
  output_writer #(
    .LANES(LANES)
  ) u_output_writer (
    .clk(clk),
    .reset(core_reset),
    .lane_valid(lane_valid),
    .lane_pixels(lane_pixels),
    .lane_info(lane_info),
    .patch_valid(patch_valid),
    .patch_pixels(patch_pixels),
    .patch_info(patch_info),
    .space(ow_space),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .block_sent(block_sent)
  );

  // Core status: block count and the alarm flag
  // The core runs only on a RUN value that has crossed since its own reset, so that a core reset
  // alone never acts on the crossing's reset value. The first clear count after the reset only
  // sets the echo, since software wrote no clear then.
  localparam int CLEAR_BITS = 4;

  logic [CLEAR_BITS:0] core_control;
  logic control_valid;
  logic control_seen;
  logic [CLEAR_BITS-1:0] clear_echo;
  logic clear_arrived;
  logic alarm_seen;
  logic [31:0] blocks_sent;

  assign run = control_valid && core_control[0];
  assign clear_arrived = control_seen && core_control[CLEAR_BITS:1] != clear_echo;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_seen <= 1'b0;
      clear_echo <= '0;
      alarm_seen <= 1'b0;
      blocks_sent <= '0;
    end else begin
      control_seen <= control_valid;
      clear_echo <= core_control[CLEAR_BITS:1];
      if (clear_arrived) begin
        alarm_seen <= alarm;
      end else if (alarm) begin
        alarm_seen <= 1'b1;
      end
      if (block_sent) begin
        blocks_sent <= blocks_sent + 32'd1;
      end
    end
  end

  // Crossings between the clocks
  logic [CLEAR_BITS:0] apb_control;
  logic [CLEAR_BITS+33:0] apb_status;
  logic [8:0] apb_sensor_control;
  logic [18:0] apb_sensor_code;
  logic [8:0] sensor_control;
  logic [18:0] sensor_code_word;

  held_data_crossing #(
    .WIDTH(CLEAR_BITS + 1),
    .RESET_VALUE((CLEAR_BITS + 1)'(1))
  ) u_control_crossing (
    .source_clk(pclk),
    .source_reset(apb_reset),
    .source_data(apb_control),
    .destination_clk(clk),
    .destination_reset(core_reset),
    .destination_data(core_control),
    .destination_valid(control_valid)
  );

  held_data_crossing #(
    .WIDTH(CLEAR_BITS + 34),
    .RESET_VALUE('0)
  ) u_status_crossing (
    .source_clk(clk),
    .source_reset(core_reset),
    .source_data({clear_echo, alarm_seen, sequencer_busy, blocks_sent}),
    .destination_clk(pclk),
    .destination_reset(apb_reset),
    .destination_data(apb_status),
    .destination_valid()
  );

  held_data_crossing #(
    .WIDTH(9),
    .RESET_VALUE('0)
  ) u_sensor_control_crossing (
    .source_clk(pclk),
    .source_reset(apb_reset),
    .source_data(apb_sensor_control),
    .destination_clk(sens_clk),
    .destination_reset(sensor_reset),
    .destination_data(sensor_control),
    .destination_valid()
  );

  held_data_crossing #(
    .WIDTH(19),
    .RESET_VALUE('0)
  ) u_sensor_code_crossing (
    .source_clk(sens_clk),
    .source_reset(sensor_reset),
    .source_data(sensor_code_word),
    .destination_clk(pclk),
    .destination_reset(apb_reset),
    .destination_data(apb_sensor_code),
    .destination_valid()
  );

  // APB registers
  apb_regs #(
    .LANES(LANES),
    .CLEAR_BITS(CLEAR_BITS)
  ) u_apb_regs (
    .pclk(pclk),
    .reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .control_word(apb_control),
    .status_word(apb_status),
    .sensor_control_word(apb_sensor_control),
    .sensor_code_word(apb_sensor_code)
  );

  // Sensor and its interface
  logic sensor_enable;
  logic [7:0] sensor_trim;
  logic [9:0] sensor_code;
  logic sensor_code_valid;

  sensor_ctrl u_sensor_ctrl (
    .clk(sens_clk),
    .reset(sensor_reset),
    .control_word(sensor_control),
    .sensor_enable(sensor_enable),
    .sensor_trim(sensor_trim),
    .sensor_code(sensor_code),
    .sensor_code_valid(sensor_code_valid),
    .code_word(sensor_code_word)
  );

  volt_temp_sensor u_sensor (
    .clk(sens_clk),
    .enable(sensor_enable),
    .trim(sensor_trim),
    .code(sensor_code),
    .code_valid(sensor_code_valid),
    .alarm(sensor_alarm)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
