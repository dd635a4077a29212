// Transfers at the block's ports per 1000 core cycles, a second top beside the testbench
module hotspot_probe;
  localparam int BUCKET = 1000;

  int cycle = 0;
  int groups = 0;
  int beats = 0;
  int descriptors = 0;

  always @(posedge intra_pred_tb.clk) begin
    cycle++;
    if (intra_pred_tb.pix_valid === 1'b1 && intra_pred_tb.pix_ready === 1'b1) groups++;
    if (intra_pred_tb.wb_valid === 1'b1 && intra_pred_tb.wb_ready === 1'b1) beats++;
    if (intra_pred_tb.desc_valid === 1'b1 && intra_pred_tb.desc_ready === 1'b1) descriptors++;
    if (cycle % BUCKET == 0) begin
      $display("PROBE cycles %0d to %0d, edge of the last at %0.3f ns: groups %0d beats %0d descriptors %0d",
               cycle - BUCKET + 1, cycle, $realtime, groups, beats, descriptors);
      groups = 0;
      beats = 0;
      descriptors = 0;
    end
  end
endmodule
