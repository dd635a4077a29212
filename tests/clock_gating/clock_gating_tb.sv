// Clock gates of the intra_pred top, checked at their enables and gated clocks
module clock_gating_tb;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic sens_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sens_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic pix_valid;
  logic pix_ready = 1'b1;
  logic [159:0] pix_data;
  logic [15:0] pix_tag;
  logic wb_valid = 1'b0;
  logic wb_ready;
  logic [159:0] wb_data = '0;
  logic [23:0] wb_addr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  intra_pred dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_addr(wb_addr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    #(0.211ns);
    forever begin
      clk = 1'b1;
      #(0.370ns);
      clk = 1'b0;
      #(0.370ns);
    end
  end

  initial begin
    #(1.237ns);
    forever begin
      pclk = 1'b1;
      #(5ns);
      pclk = 1'b0;
      #(5ns);
    end
  end

  initial begin
    #(5.431ns);
    forever begin
      sens_clk = 1'b1;
      #(10ns);
      sens_clk = 1'b0;
      #(10ns);
    end
  end

  // Gates are judged outside scan mode and the core reset, from the end of the first reset
  bit armed = 1'b0;
  logic watch;

  assign watch = armed && rst_n && !scan_mode && !scan_en;

  // The enable that the top gives each gate, and the gate's output
  logic [2:0] enable;
  logic [2:0] gated;
  string unit_name [3] = '{"lane array", "filter intra", "edge preparation"};

  assign enable = {dut.u_prep_clock_gate.enable, dut.u_filter_clock_gate.enable, dut.u_lane_clock_gate.enable};
  assign gated = {dut.u_prep_clock_gate.gated_clk, dut.u_filter_clock_gate.gated_clk, dut.u_lane_clock_gate.gated_clk};

  // The gate's latch passes the enable of the low phase, which we take at the falling edge. The
  // test enable is not looked at, because a gate held open by it must count as a stray edge.
  bit [2:0] idle = '0;
  int idle_cycles [3] = '{0, 0, 0};
  int active_edges [3] = '{0, 0, 0};
  int stray_edges [3] = '{0, 0, 0};

  always @(negedge clk) begin
    for (int unit = 0; unit < 3; unit++) idle[unit] = watch === 1'b1 && enable[unit] === 1'b0;
  end

  always @(posedge clk) begin
    for (int unit = 0; unit < 3; unit++) begin
      if (idle[unit]) idle_cycles[unit]++;
    end
  end

  for (genvar unit = 0; unit < 3; unit++) begin : gen_edges
    always @(posedge gated[unit]) begin
      if (idle[unit]) stray_edges[unit]++;
      else if (watch === 1'b1) active_edges[unit]++;
    end
  end

  // Resets
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic sensor_reset();
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    repeat (4) @(negedge sens_clk);
    sens_rst_n = 1'b1;
  endtask

  // Blocks without neighbors: lanes of every kind and filter intra, 4 x 4 up to 64 x 64
  typedef struct {
    int x;
    int y;
    int wlog;
    int hlog;
    int mode;
  } block_t;

  block_t blocks [8] = '{
    '{0, 0, 2, 2, 0},
    '{16, 0, 1, 1, 1},
    '{24, 0, 1, 1, 14},
    '{32, 0, 0, 0, 12},
    '{48, 0, 2, 0, 9},
    '{64, 0, 3, 3, 14},
    '{96, 0, 3, 3, 3},
    '{128, 0, 4, 4, 6}
  };

  int groups_seen = 0;
  int tag = 0;

  function automatic logic [63:0] descriptor(input block_t b);
    logic [63:0] value;
    value = '0;
    value[4:2] = 3'(b.wlog);
    value[7:5] = 3'(b.hlog);
    value[11:8] = 4'(b.mode);
    value[19] = 1'b1;
    value[30:21] = 10'(b.x / 4);
    value[40:31] = 10'(b.y / 4);
    value[62:57] = 6'(tag);
    return value;
  endfunction

  task automatic send_descriptor(input block_t b);
    @(negedge clk);
    desc_data = descriptor(b);
    desc_valid = 1'b1;
    @(posedge clk);
    while (desc_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
    tag++;
  endtask

  task automatic send_beat(input logic [23:0] address);
    @(negedge clk);
    wb_addr = address;
    wb_data = {16{10'd512}};
    wb_valid = 1'b1;
    @(posedge clk);
    while (wb_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    wb_valid = 1'b0;
  endtask

  // Bottom row, then right column with the last flag, in segments of up to 16
  task automatic write_back(input block_t b);
    int w;
    int h;
    int count;
    int length;
    w = 4 << b.wlog;
    h = 4 << b.hlog;
    length = w < 16 ? w : 16;
    count = length == 4 ? 0 : (length == 8 ? 1 : 2);
    for (int column = b.x; column < b.x + w; column += length) begin
      send_beat({1'b0, 2'd0, 1'b0, 2'(count), 10'(column / 4), 8'((b.y + h - 4) / 4)});
    end
    length = h < 16 ? h : 16;
    count = length == 4 ? 0 : (length == 8 ? 1 : 2);
    for (int row = b.y; row < b.y + h; row += length) begin
      send_beat({row + length == b.y + h, 2'd0, 1'b1, 2'(count), 10'((b.x + w - 4) / 4), 8'(row / 4)});
    end
  endtask

  always @(posedge clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) groups_seen++;
  end

  task automatic wait_groups(input int count);
    while (groups_seen < count) @(negedge clk);
  endtask

  // With no block in the core for 40 cycles every unit is idle, and each gate must be closed
  int quiet_checks = 0;
  int quiet_open [3] = '{0, 0, 0};

  task automatic quiet_gap();
    repeat (40) @(negedge clk);
    quiet_checks++;
    for (int unit = 0; unit < 3; unit++) begin
      if (enable[unit] !== 1'b0) quiet_open[unit]++;
    end
  endtask

  // One block at a time with idle cycles after it, then all of them back to back
  int expected = 0;

  task automatic traffic();
    foreach (blocks[i]) begin
      expected += 1 << (blocks[i].wlog + blocks[i].hlog);
      send_descriptor(blocks[i]);
      wait_groups(expected);
      write_back(blocks[i]);
      quiet_gap();
    end
    fork
      foreach (blocks[i]) send_descriptor(blocks[i]);
      foreach (blocks[i]) begin
        expected += 1 << (blocks[i].wlog + blocks[i].hlog);
        wait_groups(expected);
        write_back(blocks[i]);
      end
    join
    quiet_gap();
  endtask

  initial begin
    #(60us);
    $display("CHECK clock_gating FAIL watchdog %0t", $realtime);
    $fatal(1, "clock_gating: stimulus did not finish");
  end

  initial begin : main
    bit pass;
    $timeformat(-12, 0, "ps", 0);
    // The design's assertions sample unknown state until the resets have acted
    $assertoff(0, dut);
    fork
      core_reset();
      apb_reset();
      sensor_reset();
    join
    $asserton(0, dut);
    armed = 1'b1;
    traffic();

    // A core reset in the middle of a block, then the traffic again
    send_descriptor(blocks[7]);
    repeat (20) @(negedge clk);
    core_reset();
    repeat (4) @(negedge clk);
    tag = 0;
    groups_seen = 0;
    expected = 0;
    traffic();

    pass = 1'b1;
    for (int unit = 0; unit < 3; unit++) begin
      $display("clock_gating: %s enable low in %0d cycles with %0d gated edges, %0d gated edges with the enable high, open after %0d of %0d quiet gaps",
               unit_name[unit], idle_cycles[unit], stray_edges[unit], active_edges[unit], quiet_open[unit], quiet_checks);
      if (idle_cycles[unit] == 0 || active_edges[unit] == 0 || stray_edges[unit] != 0 || quiet_open[unit] != 0) pass = 1'b0;
    end
    $display("CHECK clock_gating %s", pass ? "PASS" : "FAIL");
    if (!pass) $fatal(1, "clock_gating: a gate passed an edge with its enable low, stayed open with the core empty, or never opened");
    $finish;
  end

endmodule
