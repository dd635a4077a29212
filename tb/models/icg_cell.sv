// Two-state model of the ASAP7 clock gate cell that rtl/clock_gate.sv instantiates, for
// simulations that do not read the kit's cell models: the enable is latched while the clock is
// low, and the gated clock is the clock while the latch holds 1.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule
