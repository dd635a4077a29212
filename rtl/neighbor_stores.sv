// Keeps what later blocks read as their edges: the last bottom row of every column in the line
// buffer, the last right column of each superblock row in the left store, and one corner pixel a
// diagonal in flops. We drive every macro straight from a command register that takes a writeback
// beat in the cycle after it arrives and a read otherwise, so reads wait while writeback uses their
// store. A short row segment reads its group and writes the merged group back in the next cycle, and
// a corner load walks the superblock's groups and left-store words side by side while writeback
// waits, so that no beat of the new superblock overwrites a place the load has still to read.
module neighbor_stores
  import intra_pred_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic wb_valid,
  output logic wb_ready,
  input  logic [159:0] wb_data,
  input  logic [23:0] wb_addr,
  output logic wb_block_done,
  output logic wb_block_seen,
  output logic snoop_valid,
  output logic [22:0] snoop_addr,
  output logic [159:0] snoop_data,

  output logic above_req_ready,
  input  logic above_req_valid,
  input  logic [1:0] above_req_plane,
  input  logic [7:0] above_req_group,
  output logic above_rsp_valid,
  output logic [159:0] above_rsp_data,

  output logic left_req_ready,
  input  logic left_req_valid,
  input  logic [1:0] left_req_plane,
  input  logic [2:0] left_req_row16,
  output logic left_rsp_valid,
  output logic [159:0] left_rsp_data,

  output logic corner_load_ready,
  input  logic corner_load_valid,
  input  logic [1:0] corner_load_plane,
  input  logic [9:0] corner_load_x4,
  input  logic [9:0] corner_load_y4,
  output logic corner_load_done,

  input  logic [1:0] corner_rd_plane,
  input  logic signed [5:0] corner_rd_diag,
  output pixel_t corner_rd_data,
  output pixel_t corner_saved,
  output logic corner_hit
);

  function automatic logic [6:0] line_word(input logic [1:0] plane, input logic [5:0] group4);
    case (plane)
      2'd1: return {2'b10, group4[4:0]};
      2'd2: return {2'b11, group4[4:0]};
      default: return {1'b0, group4};
    endcase
  endfunction

  function automatic logic [4:0] left_word(input logic [1:0] plane, input logic [2:0] row16);
    case (plane)
      2'd1: return {3'b010, row16[1:0]};
      2'd2: return {3'b011, row16[1:0]};
      default: return {2'b00, row16};
    endcase
  endfunction

  // Writeback input register
  logic beat_valid;
  logic [159:0] beat_data;
  logic [23:0] beat_addr;

  wire wb_take = wb_valid && wb_ready;
  wire wb_short_row = !wb_addr[20] && !wb_addr[19];
  logic load_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      wb_ready <= !(wb_take && wb_short_row) && !load_hold;
      beat_valid <= wb_take;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_ready) begin
      beat_data <= wb_data;
      beat_addr <= wb_addr;
    end
  end

  // Beats shown to edge preparation
  assign snoop_valid = beat_valid;
  assign snoop_addr = beat_addr[22:0];
  assign snoop_data = beat_data;
  assign wb_block_seen = beat_valid && beat_addr[23];

  wire beat_last = beat_addr[23];
  wire [1:0] beat_plane = beat_addr[22:21];
  wire beat_column = beat_addr[20];
  wire [1:0] beat_count = beat_addr[19:18];
  wire [9:0] beat_x4 = beat_addr[17:8];
  wire [7:0] beat_y4 = beat_addr[7:0];
  wire beat_full = beat_count[1];
  wire beat_chroma = beat_plane != 2'd0;
  wire [1:0] beat_chroma_index = beat_plane == 2'd2 ? 2'd2 : 2'd1;

  // The beat data register is not loaded while wb_ready is low, so a short row segment is still
  // there in the cycle of its merged write.
  logic merge_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= beat_valid && !beat_column && !beat_full;
    end
  end

  wire line_write_now = (beat_valid && !beat_column && beat_full) || merge_pending;
  wire line_busy = (beat_valid && !beat_column) || merge_pending;
  wire left_busy = beat_valid && beat_column;

  // The pulse comes while the last write is at the macro pins. A read accepted from this cycle on
  // reaches the macro after the write. The corner flops take the beat at the same edge, and
  // corner_rd forwards it in this cycle already.
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_block_done <= 1'b0;
    end else begin
      wb_block_done <= beat_last && ((beat_valid && (beat_column || beat_full)) || merge_pending);
    end
  end

  // Row segment placed in its group
  logic [1:0] row_offset;
  logic [159:0] row_data;
  logic [15:0] row_mask;

  always_comb begin
    row_offset = beat_full ? 2'd0 : beat_x4[1:0];
    case (row_offset)
      2'd1: row_data = {beat_data[119:0], 40'b0};
      2'd2: row_data = {beat_data[79:0], 80'b0};
      2'd3: row_data = {beat_data[39:0], 120'b0};
      default: row_data = beat_data;
    endcase
    case (beat_count)
      2'd0: row_mask = 16'h000f << {row_offset, 2'b00};
      2'd1: row_mask = 16'h00ff << {row_offset, 2'b00};
      default: row_mask = 16'hffff;
    endcase
  end

  // Column segment spread over the left-store banks
  logic [1:0] column_bank;
  logic [3:0] column_banks;
  logic [159:0] column_data;

  always_comb begin
    column_bank = beat_full ? 2'd0 : beat_y4[1:0];
    case (beat_count)
      2'd0: column_banks = 4'b0001 << column_bank;
      2'd1: column_banks = 4'b0011 << column_bank;
      default: column_banks = 4'b1111;
    endcase
    case (column_bank)
      2'd1: column_data = {beat_data[119:0], beat_data[159:120]};
      2'd2: column_data = {beat_data[79:0], beat_data[159:80]};
      2'd3: column_data = {beat_data[39:0], beat_data[159:40]};
      default: column_data = beat_data;
    endcase
  end

  // Corner load control
  logic corner_active;
  logic corner_issuing;
  logic [1:0] corner_plane;
  logic [2:0] corner_step;
  logic [7:0] corner_group;
  logic corner_cmd_valid;
  logic corner_out_valid;
  logic corner_rsp_valid;
  logic [2:0] corner_cmd_step;
  logic [2:0] corner_out_step;
  logic [2:0] corner_rsp_step;
  logic [7:0] corner_rsp_hot;

  wire corner_start = corner_load_valid && corner_load_ready;
  wire corner_step_go = corner_issuing && !line_busy && !left_busy;
  wire [2:0] corner_last_step = corner_plane == 2'd0 ? 3'd7 : 3'd3;
  wire corner_rsp_last = corner_rsp_valid && corner_rsp_step == corner_last_step;

  assign corner_load_ready = !corner_active;

  // Writeback waits from the load's start until its last read is in the command register
  assign load_hold = corner_start || (corner_issuing && !(corner_step_go && corner_step == corner_last_step));

  always_ff @(posedge clk) begin
    if (reset) begin
      corner_active <= 1'b0;
      corner_issuing <= 1'b0;
      corner_cmd_valid <= 1'b0;
      corner_out_valid <= 1'b0;
      corner_rsp_valid <= 1'b0;
      corner_load_done <= 1'b0;
    end else begin
      if (corner_start) begin
        corner_active <= 1'b1;
        corner_issuing <= 1'b1;
      end else if (corner_step_go && corner_step == corner_last_step) begin
        corner_issuing <= 1'b0;
      end
      if (corner_rsp_last) begin
        corner_active <= 1'b0;
      end
      corner_cmd_valid <= corner_step_go;
      corner_out_valid <= corner_cmd_valid;
      corner_rsp_valid <= corner_out_valid;
      corner_load_done <= corner_rsp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_start) begin
      corner_plane <= corner_load_plane;
      corner_group <= corner_load_x4[9:2];
      corner_step <= 3'd0;
    end else if (corner_step_go) begin
      corner_group <= corner_group + 8'd1;
      corner_step <= corner_step + 3'd1;
    end
    corner_cmd_step <= corner_step;
    corner_out_step <= corner_cmd_step;
    corner_rsp_step <= corner_out_step;
    corner_rsp_hot <= 8'd1 << corner_out_step;
  end

  // Line buffer command register
  assign above_req_ready = !line_busy && !corner_issuing;
  wire above_take = above_req_valid && above_req_ready;

  logic [3:0] line_ce;
  logic line_we;
  logic [6:0] line_addr;
  logic [159:0] line_wdata;
  logic [3:0][15:0] line_mask;
  logic line_cmd_above;
  logic line_cmd_corner;
  logic [1:0] line_cmd_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_ce <= 4'b0000;
      line_we <= 1'b0;
      line_cmd_above <= 1'b0;
      line_cmd_corner <= 1'b0;
    end else begin
      line_we <= line_write_now;
      line_cmd_above <= above_take;
      line_cmd_corner <= corner_step_go;
      if (line_busy) begin
        line_ce <= 4'b0001 << beat_x4[3:2];
      end else if (corner_step_go) begin
        line_ce <= 4'b0001 << corner_group[1:0];
      end else if (above_take) begin
        line_ce <= 4'b0001 << above_req_group[1:0];
      end else begin
        line_ce <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_busy) begin
      line_addr <= line_word(beat_plane, beat_x4[9:4]);
      line_wdata <= row_data;
      line_mask <= {4{row_mask}};
    end else if (corner_step_go) begin
      line_addr <= line_word(corner_plane, corner_group[7:2]);
      line_cmd_bank <= corner_group[1:0];
    end else begin
      line_addr <= line_word(above_req_plane, above_req_group[7:2]);
      line_cmd_bank <= above_req_group[1:0];
    end
  end

  // Line buffer banks
  logic [3:0][191:0] line_bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : line_bank
    // A short row segment is merged with the bank's read data on its way back into the bank, the
    // only logic between a macro output and a macro input. Each bank has its own copy of the mask
    // register to keep that path and the mask's fanout short.
    logic [159:0] mask_bits;
    logic [191:0] merged;

    for (genvar p = 0; p < 16; p++) begin : pixel
      assign mask_bits[10*p +: 10] = {10{line_mask[b][p]}};
    end

    assign merged = {32'b0, (line_wdata & mask_bits) | (line_bank_rdata[b][159:0] & ~mask_bits)};

    for (genvar m = 0; m < 3; m++) begin : slice
      sram_128x64 line_ram (
        .clk(clk),
        .ce(line_ce[b]),
        .we(line_we),
        .addr(line_addr),
        .wdata(merged[64*m +: 64]),
        .rdata(line_bank_rdata[b][64*m +: 64])
      );
    end
  end

  // Line buffer read register
  logic line_out_above;
  logic line_out_corner;
  logic [1:0] line_out_bank;
  logic line_rsp_above;
  logic [159:0] line_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_out_above <= 1'b0;
      line_out_corner <= 1'b0;
      line_rsp_above <= 1'b0;
    end else begin
      line_out_above <= line_cmd_above;
      line_out_corner <= line_cmd_corner;
      line_rsp_above <= line_out_above;
    end
  end

  always_ff @(posedge clk) begin
    line_out_bank <= line_cmd_bank;
    if (line_out_above || line_out_corner) begin
      line_rdata <= line_bank_rdata[line_out_bank][159:0];
    end
  end

  assign above_rsp_valid = line_rsp_above;
  assign above_rsp_data = line_rdata;

  // Left store command register
  assign left_req_ready = !left_busy && !corner_issuing;
  wire left_take = left_req_valid && left_req_ready;

  logic [3:0] left_ce;
  logic left_we;
  logic [4:0] left_addr;
  logic [159:0] left_wdata;
  logic left_cmd_left;
  logic left_cmd_corner;

  always_ff @(posedge clk) begin
    if (reset) begin
      left_ce <= 4'b0000;
      left_we <= 1'b0;
      left_cmd_left <= 1'b0;
      left_cmd_corner <= 1'b0;
    end else begin
      left_we <= left_busy;
      left_cmd_left <= left_take;
      left_cmd_corner <= corner_step_go;
      if (left_busy) begin
        left_ce <= column_banks;
      end else if (corner_step_go || left_take) begin
        left_ce <= 4'b1111;
      end else begin
        left_ce <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (left_busy) begin
      left_addr <= left_word(beat_plane, beat_y4[4:2]);
      left_wdata <= column_data;
    end else if (corner_step_go) begin
      left_addr <= left_word(corner_plane, corner_step);
    end else begin
      left_addr <= left_word(left_req_plane, left_req_row16);
    end
  end

  // Left store banks
  logic [3:0][45:0] left_bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : left_bank
    sram_32x46 left_ram (
      .clk(clk),
      .ce(left_ce[b]),
      .we(left_we),
      .addr(left_addr),
      .wdata({6'b0, left_wdata[40*b +: 40]}),
      .rdata(left_bank_rdata[b])
    );
  end

  // Left store read register
  logic left_out_left;
  logic left_out_corner;
  logic left_rsp_left;
  logic [159:0] left_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      left_out_left <= 1'b0;
      left_out_corner <= 1'b0;
      left_rsp_left <= 1'b0;
    end else begin
      left_out_left <= left_cmd_left;
      left_out_corner <= left_cmd_corner;
      left_rsp_left <= left_out_left;
    end
  end

  always_ff @(posedge clk) begin
    if (left_out_left || left_out_corner) begin
      for (int b = 0; b < 4; b++) begin
        left_rdata[40*b +: 40] <= left_bank_rdata[b][39:0];
      end
    end
  end

  assign left_rsp_valid = left_rsp_left;
  assign left_rsp_data = left_rdata;

  // Current superblock of each plane
  logic [2:0][9:0] superblock_x4;
  logic [2:0][9:0] superblock_y4;

  always_ff @(posedge clk) begin
    if (reset) begin
      superblock_x4 <= '0;
      superblock_y4 <= '0;
    end else if (corner_start) begin
      superblock_x4[corner_load_plane] <= corner_load_x4;
      superblock_y4[corner_load_plane] <= corner_load_y4;
    end
  end

  // Corner update from the beat
  // The diagonal index is d + 31 for luma and d + 15 for chroma. A row segment's pixels 3, 7, 11
  // and 15 lie on rising diagonals and a column segment's on falling ones, so both are turned into
  // a lowest index and up to four pixels in rising order.
  logic beat_in_superblock;
  logic [4:0] beat_column_offset;
  logic [4:0] beat_row_offset;
  logic [4:0] beat_row_span;
  logic [1:0] beat_spread;
  logic [5:0] beat_lowest;
  logic [3:0] beat_corner_mask;
  pixel_t [3:0] beat_corner_pixels;

  always_comb begin
    case (beat_count)
      2'd0: begin
        beat_spread = 2'd0;
        beat_corner_mask = 4'b0001;
      end
      2'd1: begin
        beat_spread = 2'd1;
        beat_corner_mask = 4'b0011;
      end
      default: begin
        beat_spread = 2'd3;
        beat_corner_mask = 4'b1111;
      end
    endcase

    if (beat_chroma) begin
      beat_in_superblock = beat_x4[9:4] == superblock_x4[beat_chroma_index][9:4] &&
                      beat_y4[7:4] == superblock_y4[beat_chroma_index][7:4];
      beat_column_offset = {1'b0, beat_x4[3:0]};
      beat_row_offset = {1'b0, beat_y4[3:0]};
    end else begin
      beat_in_superblock = beat_x4[9:5] == superblock_x4[0][9:5] && beat_y4[7:5] == superblock_y4[0][7:5];
      beat_column_offset = beat_x4[4:0];
      beat_row_offset = beat_y4[4:0];
    end

    beat_row_span = beat_column ? (beat_row_offset | {3'b000, beat_spread}) : beat_row_offset;
    if (beat_chroma) begin
      beat_lowest = 6'(beat_column_offset) + 6'(4'd15 - beat_row_span[3:0]);
    end else begin
      beat_lowest = 6'(beat_column_offset) + 6'(5'd31 - beat_row_span);
    end

    for (int m = 0; m < 4; m++) begin
      if (!beat_column) begin
        beat_corner_pixels[m] = beat_data[40*m + 30 +: 10];
      end else begin
        beat_corner_pixels[m] = beat_data[40*(2'(beat_spread - 2'(m))) + 30 +: 10];
      end
    end
  end

  logic corner_wb_valid;
  logic [1:0] corner_wb_plane;
  logic [5:0] corner_wb_lowest;
  logic [3:0] corner_wb_mask;
  pixel_t [3:0] corner_wb_pixels;

  always_ff @(posedge clk) begin
    if (reset) begin
      corner_wb_valid <= 1'b0;
    end else begin
      corner_wb_valid <= beat_valid && beat_in_superblock;
    end
  end

  always_ff @(posedge clk) begin
    corner_wb_plane <= beat_plane;
    corner_wb_lowest <= beat_lowest;
    corner_wb_mask <= beat_corner_mask;
    corner_wb_pixels <= beat_corner_pixels;
  end

  // Diagonals that a beat has written since the load started, which the load leaves alone
  logic [62:0] beat_written;

  always_ff @(posedge clk) begin
    if (reset || corner_start) begin
      beat_written <= '0;
    end else if (corner_wb_valid && corner_wb_plane == corner_plane) begin
      for (int i = 0; i < 63; i++) begin
        for (int m = 0; m < 4; m++) begin
          if (i >= m && corner_wb_lowest == 6'(i - m) && corner_wb_mask[m]) begin
            beat_written[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Corner store
  pixel_t [62:0] luma_diag;
  pixel_t [1:0][30:0] chroma_diag;
  pixel_t [2:0] saved_corner;

  always_ff @(posedge clk) begin
    if (corner_wb_valid && corner_wb_plane == 2'd0) begin
      for (int i = 0; i < 63; i++) begin
        for (int m = 0; m < 4; m++) begin
          if (i >= m && corner_wb_lowest == 6'(i - m) && corner_wb_mask[m]) begin
            luma_diag[i] <= corner_wb_pixels[m];
          end
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (corner_wb_valid && corner_wb_plane == 2'(c + 1)) begin
        for (int i = 0; i < 31; i++) begin
          for (int m = 0; m < 4; m++) begin
            if (i >= m && corner_wb_lowest == 6'(i - m) && corner_wb_mask[m]) begin
              chroma_diag[c][i] <= corner_wb_pixels[m];
            end
          end
        end
      end
    end

    // Load, diagonal 0 first from the saved pixel
    if (corner_start && corner_load_plane == 2'd0) begin
      luma_diag[31] <= saved_corner[0];
    end
    for (int c = 0; c < 2; c++) begin
      if (corner_start && corner_load_plane == 2'(c + 1)) begin
        chroma_diag[c][15] <= saved_corner[c + 1];
      end
    end

    if (corner_rsp_valid && corner_plane == 2'd0) begin
      for (int i = 32; i < 63; i++) begin
        if (corner_rsp_hot[(i - 32) / 4] && !beat_written[i]) begin
          luma_diag[i] <= line_rdata[40*((i - 32) % 4) + 30 +: 10];
        end
      end
      for (int i = 0; i < 31; i++) begin
        if (corner_rsp_hot[(30 - i) / 4] && !beat_written[i]) begin
          luma_diag[i] <= left_rdata[40*((30 - i) % 4) + 30 +: 10];
        end
      end
      if (corner_rsp_hot[7]) begin
        saved_corner[0] <= line_rdata[159:150];
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (corner_rsp_valid && corner_plane == 2'(c + 1)) begin
        for (int i = 16; i < 31; i++) begin
          if (corner_rsp_hot[(i - 16) / 4] && !beat_written[i]) begin
            chroma_diag[c][i] <= line_rdata[40*((i - 16) % 4) + 30 +: 10];
          end
        end
        for (int i = 0; i < 15; i++) begin
          if (corner_rsp_hot[(14 - i) / 4] && !beat_written[i]) begin
            chroma_diag[c][i] <= left_rdata[40*((14 - i) % 4) + 30 +: 10];
          end
        end
        if (corner_rsp_hot[3]) begin
          saved_corner[c + 1] <= line_rdata[159:150];
        end
      end
    end
  end

  // Corner write on the diagonal being read
  logic [5:0] corner_rd_index;
  pixel_t corner_hit_pixel;

  always_comb begin
    corner_rd_index = 6'(corner_rd_diag) + (corner_rd_plane == 2'd0 ? 6'd31 : 6'd15);
    corner_hit = 1'b0;
    corner_hit_pixel = corner_wb_pixels[0];
    for (int m = 0; m < 4; m++) begin
      if (corner_wb_valid && corner_wb_plane == corner_rd_plane && corner_wb_mask[m] &&
          corner_wb_lowest + 6'(m) == corner_rd_index) begin
        corner_hit = 1'b1;
        corner_hit_pixel = corner_wb_pixels[m];
      end
    end
  end

  // Corner of a superblock origin
  assign corner_saved = saved_corner[corner_rd_plane];

  // Corner read
  // A beat's pixel is forwarded in the cycle of corner_hit, before the flops take it, because edge
  // preparation restarts on corner_hit in the next cycle and issues its first step from registers
  // loaded from this port.
  always_comb begin
    corner_rd_data = '0;
    if (corner_rd_plane == 2'd0) begin
      for (int i = 0; i < 63; i++) begin
        if (corner_rd_diag == 6'(i - 31)) begin
          corner_rd_data = luma_diag[i];
        end
      end
    end else begin
      for (int i = 0; i < 31; i++) begin
        if (corner_rd_diag == 6'(i - 15)) begin
          corner_rd_data = chroma_diag[corner_rd_plane == 2'd2][i];
        end
      end
    end
    if (corner_hit) begin
      corner_rd_data = corner_hit_pixel;
    end
  end

  // No beat of the superblock being loaded reaches its plane's stores before the load has read them
  load_reads_first: assert property (@(posedge clk) disable iff (reset)
                                     corner_issuing && beat_in_superblock && beat_plane == corner_plane |->
                                     !(line_write_now || left_busy));

endmodule
