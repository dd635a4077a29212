// Simulation check of a held-data crossing, bound into every held_data_crossing instance
module held_data_crossing_checks #(
  parameter int WIDTH = 1
) (
  input logic source_clk,
  input logic source_reset,
  input logic [WIDTH-1:0] held,
  input logic request,
  input logic acknowledge_synced
);

  // A transfer is open from the request toggle until its acknowledge is back at the source. The
  // destination may load the held bits at any of its edges in that time, so neither they nor the
  // request may change, whatever the source's reset does. The toggles start unknown in four-state
  // simulation, and the check waits until both are known.
  held_stable_while_open: assert property (@(posedge source_clk) disable iff ($isunknown({request, acknowledge_synced}))
                                           request != acknowledge_synced |=> held == $past(held) && request == $past(request))
    else $error("held_data_crossing: held data or request changed while a transfer was open (source reset %b)",
                $sampled(source_reset));

endmodule
