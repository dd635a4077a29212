`timescale 1ns / 1ps

// Scan shift of the layout's netlist, checked against the netlist trace
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST_DELAY + MARGIN;

  // Shift clock on every clock port
  logic shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = 'x;
  wire [CHAIN_COUNT-1:0] scan_out;

  // Functional inputs stay X: shift must not depend on them.
  intra_pred dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .pclk(shift_clock),
    .presetn(1'b1),
    .sens_clk(shift_clock),
    .sens_rst_n(1'b1),
    .desc_valid(1'bx),
    .desc_ready(),
    .desc_data({64{1'bx}}),
    .pix_valid(),
    .pix_ready(1'bx),
    .pix_data(),
    .pix_tag(),
    .wb_valid(1'bx),
    .wb_ready(),
    .wb_data({160{1'bx}}),
    .wb_addr({24{1'bx}}),
    .apb_psel(1'bx),
    .apb_penable(1'bx),
    .apb_pwrite(1'bx),
    .apb_paddr({12{1'bx}}),
    .apb_pwdata({32{1'bx}}),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit stream [CHAIN_COUNT][CYCLES];
  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];
  int early [CHAIN_COUNT];

  // Drive after the rising edge, sample just before the next one
  task automatic shift_cycle(input int cycle);
    logic expected;
    logic seen;
    @(posedge shift_clock);
    #1ns;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      stream[chain][cycle] = 1'($urandom);
      scan_in[chain] = stream[chain][cycle];
    end
    #(PERIOD - 2ns);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      // Every flop starts at X, so a known bit before the chain is full means a short path.
      if (cycle < CHAIN_DELAY[chain]) begin
        if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
        continue;
      end
      expected = stream[chain][cycle - CHAIN_DELAY[chain]] ^ CHAIN_INVERTS[chain];
      seen = scan_out[chain];
      compared[chain]++;
      if ($isunknown(seen)) begin
        unknown[chain]++;
      end else if (seen !== expected) begin
        wrong[chain]++;
      end
      if (seen !== expected && first_wrong[chain] < 0) begin
        first_wrong[chain] = cycle;
        $display("chain %0d: cycle %0d expected %b, scan_out %b", chain, cycle, expected, seen);
      end
    end
  endtask

  initial begin
    int failures;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_wrong[chain] = -1;
    end
    $display("scan_shift: %0d chains, %0d shift cycles, %0d flops in the netlist, %0d on chains",
             CHAIN_COUNT, CYCLES, NETLIST_FLOPS, CHAINED_FLOPS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shift_cycle(cycle);
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string problems [$];
      string verdict;
      problems.delete();
      if (!CHAIN_TRACED[chain]) begin
        problems.push_back("broken in the netlist trace");
      end
      if (compared[chain] == 0) begin
        problems.push_back("no bit compared");
      end
      if (wrong[chain] != 0 || unknown[chain] != 0) begin
        problems.push_back($sformatf("%0d wrong and %0d X, first at cycle %0d", wrong[chain], unknown[chain],
                                     first_wrong[chain]));
      end
      if (early[chain] != 0) begin
        problems.push_back($sformatf("%0d bits known before the chain is full", early[chain]));
      end
      verdict = problems.size() == 0 ? "ok" : problems[0];
      for (int index = 1; index < problems.size(); index++) begin
        verdict = {verdict, ", ", problems[index]};
      end
      $display("chain %2d: %4d flops, %0d latches, delay %4d, %s, %0d bits compared, %0d wrong, %0d X, %0d early: %s",
               chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], CHAIN_DELAY[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
               compared[chain], wrong[chain], unknown[chain], early[chain], verdict);
      if (problems.size() != 0) begin
        $display("CHECK scan_shift FAIL chain %0d %s", chain, verdict);
        failures++;
      end
    end
    if (CHAINED_FLOPS != NETLIST_FLOPS) begin
      $display("CHECK scan_shift FAIL flops %0d of %0d flops are on chains", CHAINED_FLOPS, NETLIST_FLOPS);
      failures++;
    end
    if (!TRACE_CLEAN) begin
      $display("CHECK scan_shift FAIL trace the netlist trace found problems");
      failures++;
    end
    if (failures == 0) begin
      $display("CHECK scan_shift PASS");
      $finish;
    end
    $fatal(1, "scan_shift: %0d failures", failures);
  end

endmodule
