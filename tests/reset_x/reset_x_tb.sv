// Four-state reset check of the intra_pred top
module reset_x_tb;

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
  logic pix_ready = 1'b0;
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

  // Clocks at their nominal periods, with odd offsets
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

  // The first unknown control output ends the run
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit sensor_armed = 1'b0;
  int samples = 0;

  task automatic miss(input string port);
    $display("CHECK reset_x FAIL %s %0t", port, $realtime);
    $fatal(1, "reset_x: %s is unknown", port);
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      samples++;
      if ($isunknown(desc_ready)) miss("desc_ready");
      if ($isunknown(pix_valid)) miss("pix_valid");
      if ($isunknown(wb_ready)) miss("wb_ready");
      if (pix_valid === 1'b1 && $isunknown(pix_data)) miss("pix_data");
      if (pix_valid === 1'b1 && $isunknown(pix_tag)) miss("pix_tag");
      if ($isunknown(scan_out)) miss("scan_out");
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      if ($isunknown(apb_pready)) miss("apb_pready");
      if ($isunknown(apb_pslverr)) miss("apb_pslverr");
    end
  end

  always @(negedge sens_clk) begin
    if (sensor_armed) begin
      if ($isunknown(sensor_env_pkg::enable_pin)) miss("sensor enable");
      if ($isunknown(sensor_env_pkg::trim_pin)) miss("sensor trim");
    end
  end

  // Each reset held low for its minimum of 4 cycles, then the domain's checks start
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    core_armed = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    apb_armed = 1'b1;
  endtask

  task automatic sensor_reset();
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    repeat (4) @(negedge sens_clk);
    sens_rst_n = 1'b1;
    @(negedge sens_clk);
    sensor_armed = 1'b1;
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge pclk);
    rdata = apb_prdata;
    if (!write && apb_pslverr === 1'b0 && $isunknown(rdata)) miss("apb_prdata");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_traffic();
    logic [31:0] value;
    apb_access(1'b0, 12'h000, '0, value);
    apb_access(1'b1, 12'h010, 32'h0000_0301, value);
    apb_access(1'b0, 12'h008, '0, value);
    apb_access(1'b0, 12'h020, '0, value);
    apb_access(1'b1, 12'h004, 32'h1, value);
    repeat (40) @(negedge pclk);
    apb_access(1'b0, 12'h014, '0, value);
    apb_access(1'b0, 12'h00C, '0, value);
  endtask

  // Blocks of the top row, each written back as one bottom row and one right column
  // The last one is a DC block whose only neighbor is the right column of the block before it, so
  // its DC total adds a tail of the above side, which no block has read since the reset.
  typedef struct {
    int x;
    int y;
    int wlog;
    int hlog;
    int mode;
    int left;
  } block_t;

  block_t blocks [6] = '{
    '{0, 0, 2, 2, 0, 0},
    '{16, 0, 1, 1, 1, 0},
    '{24, 0, 1, 1, 14, 0},
    '{32, 0, 0, 0, 12, 0},
    '{48, 0, 2, 0, 9, 0},
    '{64, 0, 0, 0, 0, 4}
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
    value[56:49] = 8'(b.left);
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

  task automatic write_back(input block_t b);
    int w;
    int h;
    int count;
    w = 4 << b.wlog;
    h = 4 << b.hlog;
    count = w == 4 ? 0 : (w == 8 ? 1 : 2);
    send_beat({1'b0, 2'd0, 1'b0, 2'(count), 10'(b.x / 4), 8'((b.y + h - 4) / 4)});
    count = h == 4 ? 0 : (h == 8 ? 1 : 2);
    send_beat({1'b1, 2'd0, 1'b1, 2'(count), 10'((b.x + w - 4) / 4), 8'(b.y / 4)});
  endtask

  always @(negedge clk) begin
    if (core_armed) pix_ready = 1'b1;
  end

  always @(posedge clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) groups_seen++;
  end

  task automatic run_block(input block_t b);
    int expected;
    expected = groups_seen + (16 << (b.wlog + b.hlog)) / 16;
    send_descriptor(b);
    tag++;
    while (groups_seen < expected) @(negedge clk);
    write_back(b);
  endtask

  task automatic core_traffic();
    foreach (blocks[i]) run_block(blocks[i]);
  endtask

  // Watchdog
  initial begin
    #(40us);
    $display("CHECK reset_x FAIL watchdog %0t", $realtime);
    $fatal(1, "reset_x: stimulus did not finish");
  end

  // The design's assertions are judged only once every reset has acted, because they see unknown
  // state before that.
  initial begin
    $timeformat(-12, 0, "ps", 0);
    $assertoff(0, dut);
    fork
      core_reset();
      apb_reset();
      sensor_reset();
    join
    $asserton(0, dut);
    fork
      apb_traffic();
      core_traffic();
    join

    // Each reset again alone, with traffic after it
    core_reset();
    tag = 0;
    run_block(blocks[0]);
    run_block(blocks[2]);
    apb_reset();
    apb_traffic();
    sensor_reset();
    repeat (20) @(negedge sens_clk);
    apb_traffic();
    $display("reset_x: %0d core cycles checked, %0d groups taken", samples, groups_seen);
    $display("CHECK reset_x PASS");
    $finish;
  end

endmodule
