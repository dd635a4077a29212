// Simulation check of a clock gate, bound into every clock_gate instance: the
// gated clock pulses in a cycle only when the enable or the test enable was high
// at that cycle's rising edge, so a gate stops its unit when the unit is idle
module clock_gate_checks (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic open_now;
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    open_now <= enable || test_enable;
    started <= 1'b1;
  end

  // Sampled at the falling edge, the gated clock still shows the high phase; the
  // message prints the sampled values, since both have changed by the time it runs
  gate_follows_enable: assert property (@(negedge clk) started |-> gated_clk === open_now)
    else $error("clock_gate: gated clock %b in a cycle whose enable was %b", $sampled(gated_clk), $sampled(open_now));

endmodule
