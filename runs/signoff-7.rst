Whole sign-off of the 1.1 layout
================================

Run signoff-7 was ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean
checkout of commit 5f66586 in a folder of its own. The flow rebuilt the layout
from the RTL to GDS at 8 threads (the same layout as flow-s11: same final DEF,
netlist and abstract), the views were written and matched the committed ones,
and the sign-off command then ran for 85 minutes beside the own checks. A
first start on commit a7ddba2 was stopped after the flow, when the new
``wbloop_hold`` case landed, and the run was started again on the same build
folder, whose stages the content stamps kept.

Verdict::

    ERROR rtl          0 of 1 items passed, 175 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF FAIL intra_pred (not signed off): 26 passed; failed: rtl; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed, among them the mutants for the first time on this
design (26 of 30, 16 of 20 control), gatesim on both netlists, DRC, LVS by
trace, clocks, constraints and the rebuilt views. The lock was not compared,
because the checkout's folder has no locked limits beside it, and the record
was written, not compared. The own checks passed, each with its fault case
failing as it must: scan shift, filter-intra loop, four-state reset, clock
gating, the layout checks, the drop at the sensor, the abstract check and its
routing trial, the pin map and the timing models.

The rtl check could not read the RTL::

    rtl/checks_bind.sv:2:70: error: hierarchical reference across preserved module boundary

The bound checks of edge preparation took the raw copies and the DC rounding
by hierarchical references into edge_side and edge_dc, which the check's
reader refuses when it keeps the hierarchy. The references came with the
checks of commit 828870c, and no whole run had read the RTL since. Commit
74bee81 brings the three signals out to edge preparation's own level as
ports of the two submodules, so the checks bind with no reference. The
synthesized netlist is unchanged (same checksum), the reader elaborates the
RTL, and the whole bench passes. The rtl check itself was then run alone on
the same layout (see below).

The goal's figure is 21 cycles from the last beat, in the ``wbloop_hold``
run, whose new case accepts descriptors too close to the last beat on
purpose. Under the lead that the interface states, every run stays within 16
cycles (``wb_lead_loop_cycles`` 14 to 16 over the 12 runs).

=============================== ============================================
Figure                          signoff-7 (layout of 039d658, flow-s11)
=============================== ============================================
setup at SS, func               +15.5 ps
setup at SS, shift              +55.9 ps
hold at FF                      +9.3 ps
slew at SS                      0 pins over, worst 0.259 ns (at most 0.32)
static drop, VDD and VSS        2.08%, 1.89%
drop at the sensor (own)        0.05%
power in the workload, TT       240 mW
lines and branches covered      99.9%, 99.9%
mutants caught (control)        26 of 30 (16 of 20)
writeback loop (goal)           21 from the last beat, 16 under the lead
synthesized cells (sign-off)    117,386
utilization of the core         70.97% (own layout check)
SLVT share                      10.6% of cells
=============================== ============================================

Sign-off's lines::

    slack setup/func/SS pass 0.015548 ns (at least 0), u_neighbor_stores.left_rdata[31]$_DFFE_PP_/QN to u_edge_prep.u_left.dc_parts[59]$_DFFE_PP_/D
    slack hold/func/FF pass 0.009255 ns (at least 0), u_lane_array.u_tap_crossbar.left_last[0]$_DFF_P_/QN to u_lane_array.u_tap_crossbar.tap_far[53]$_DFF_P_/SI
    mutants all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    coverage lines pass 99.914 % (at least 90), 2314 of 2316 covered; not rtl/edge_prep.sv:786, rtl/edge_prep.sv:787

runs/signoff.csv holds this run's record.

The next whole run
------------------

Run signoff-8, the same command on a clean checkout of commit 0df5c34 (with
the rtl check's fix), was stopped after 106 minutes with no verdict, to end
the working session. By then its mutants check had caught 26 of 30 (16 of 20
control), and the rtl check had read the RTL and finished its proof step, then
spent 60 more minutes on the points left to it, at 23.7 GB for the whole run.
An rtl check run alone beside that run had been stopped by the machine's
memory limit. The rtl check's verdict on this design is still to come from a
whole run with nothing beside it.
Run signoff-9 then gave it, on commit 4b60045 with nothing else running: the
rtl check passed in 13,698 s (runs record signoff-9).
