Routed repair on the layout of the fourth design
================================================

The routed layout of commit 3f7d1f9 (RTL of 41a4f94) missed setup at SS by
17.6 to 23 ps and left 3 pins 8% over the 0.32 ns slew limit, which sign-off
saw and the flow's own report did not (CI run ci-7). The misses lay in a few
cells at the end of routing, so we added a scripted ECO stage between
detailed routing and the final report instead of another full run. It takes
the routed database, removes the fillers, and runs the router's routed-timing
repair on extracted wires in rounds: each round sizes or buffers a few cells,
routes the touched nets again, extracts and is kept only where it gains. The
slew margin of 10% covers the gap between the flow's extraction and sign-off's.
The fillers then go back, and the stage fails if the wiring has an open.

The flow was run to GDS at 8 threads on commit b70c0fd (the inputs of 3f7d1f9
with the new stage), and sign-off's slack and electrical checks were run on
its final layout (run eco-1, ``--only slack,electrical``, 17 minutes).

======================= ======================== =========================
Figure                  Before the stage         After the stage
======================= ======================== =========================
setup at SS, flow       -23.4 ps, total -670 ps  -0.8 ps, total -1.4 ps
setup at SS, sign-off   -17.6 ps (ci-7)          +3.9 ps (eco-1)
hold at FF, sign-off    +3.5 ps (ci-7)           +7.9 ps (eco-1)
pins over slew at SS    3, worst 0.345 ns (ci-7) 0, worst 0.269 ns (eco-1)
======================= ======================== =========================

The stage reported -23.4 ps routed, -1.5 ps after its first round and -0.8
ps after its second, with no pin at a limit after either (the log lines are
in tools/README.rst, Routed repair).

Sign-off's lines::

    slack setup/func/SS pass 0.003912 ns (at least 0), pix_ready to u_output_writer.pix_tag[4]$_DFFE_PP_/D
    slack hold/func/FF pass 0.007906 ns (at least 0), u_sequencer.current[52]$_DFFE_PP_/QN to u_sequencer.following[128]$_DFFE_PP_/SI
    electrical slew/func/SS pass 0 pins over; worst rebuffer11080/Y 0.2691 ns (at most 0.32)

The router reported no violation after either round. On the new layout the
scan shift simulation and its fault case, the equivalence proof of the routed
netlist and the layout checks with their fault cases passed, and the clock
report gives a ``clk`` spread of 23.3 ps at SS and 28.5 ps at FF. The other
sign-off checks (routing, drc, lvs, antenna, ir and the rest) were not run on
this layout. The setup target of the stage is 10 ps and it stopped at -0.8
ps by its own extraction, so sign-off's +3.9 ps is thin. The pending rows for
setup at SS and slew were removed.
