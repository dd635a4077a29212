Whole sign-off of the 1.1 layout with the rtl check
===================================================

Run signoff-9 was ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean
checkout of commit 4b60045, in a folder beside the main checkout so that the
lock was compared, with an empty build folder and nothing else running on the
machine. It started at 07:43. The flow rebuilt the layout from the RTL to GDS
at 8 threads in 8 minutes (the same layout as flow-s11: the ECO stage's final
report gives +10.31 ps of setup), the views were written and matched the
committed ones, and the sign-off command then ran from 07:53 to 11:41 beside
the own checks. The rtl check set that time: 13,698 s, of which about
3 hours 15 minutes went to the random runs after its proof step. The drop
check at the sensor and the view checks ran after it, and make ended with
status 0.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 13698 s
    OPEN  goals        6 of 7 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN intra_pred (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every check but the goals passed, the rtl check for the first time on this
design, and the lock was compared with the locked limits and passed. The
goals check is open on the writeback loop alone, which is the one row of
signoff/pending::

    fail bench_max_wb_loop_cycles : 21 (at most 16)

The 21 cycles come from the ``wbloop_hold`` run, whose directed case accepts
descriptors too close to the last beat on purpose. Under the lead that the
interface states, every run stays within 16 cycles (``wb_lead_loop_cycles``
14 to 16 over the 12 runs). The record that the run wrote equals the one of
signoff-7 in all 24 figures, so runs/signoff.csv is unchanged.

The own checks passed, each with its fault case failing as it must: the scan
shift simulation (1,281 shift cycles through 20 chains of 22,127 flops),
the filter-intra loop, the four-state reset, the clock gating, the layout
checks, the drop at the sensor (0.05%), the abstract check and its routing
trial, the pin map (559 of 559 pins at their 1.0 shape) and the timing models
(1,050 values within 2 ps or 2% at each corner, largest 1.15 ps).

=============================== ============================================
Figure                          signoff-9 (commit 4b60045)
=============================== ============================================
setup at SS, func               +15.5 ps
setup at SS, shift              +55.9 ps
hold at FF                      +9.3 ps
slew at SS                      0 pins over, worst 0.259 ns (at most 0.32)
clock slew at TT                27.3 ps (at most 60)
port registers from the mean    27.9 ps at SS (at most 37)
static drop, VDD and VSS        2.08%, 1.89%
drop at the sensor (own)        0.05%
power in the workload, TT       240.0 mW, 189.7 mW of it in the macros
lines and branches covered      99.9%, 99.9%
mutants caught (control)        26 of 30 (16 of 20)
writeback loop (goal)           21 from the last beat, 16 under the lead
alarm stall                     3 cycles (at most 4)
32x32 filter intra              98 cycles (at most 160)
synthesized cells (sign-off)    117,386
placed cells                    138,668
utilization of the core         70.97%
SLVT share                      10.6% of cells
DRC                             0 on 89 of 442 windows; 92,172 markers of
                                14 rules that stock blocks break, not judged
rtl check                       13,698 s; 34 of 68,986 points on random runs
=============================== ============================================

Sign-off's lines::

    slack setup/func/SS pass 0.015548 ns (at least 0), u_neighbor_stores.left_rdata[31]$_DFFE_PP_/QN to u_edge_prep.u_left.dc_parts[59]$_DFFE_PP_/D
    slack hold/func/FF pass 0.009255 ns (at least 0), u_lane_array.u_tap_crossbar.left_last[0]$_DFF_P_/QN to u_lane_array.u_tap_crossbar.tap_far[53]$_DFF_P_/SI
    clocks port_skew/func/SS/clk pass 0.027897 ns (at most 0.037), u_sequencer.west_block[20]$_DFFE_PP_/CLK at 0.3492, mean 0.3213; 0 of 462 port registers over
    rtl registers pass 22093 of 22127 registers' next states proved equal to the RTL
    rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    rtl note: not a full proof: 34 of 68986 compare points rest on 20000 random cycles (u_edge_prep.u_dc.above_tail[10], u_edge_prep.u_dc.above_tail[11], u_edge_prep.u_dc.above_tail[12] and 31 more)

The rtl check
-------------

The rtl check compared the routed netlist with the RTL by proof and left 34
of its 68,986 compare points to 64 random runs of 20,000 cycles, which found
no difference. In release-1 it had left 144 of 59,377, the edge filter's term
registers, which had no reset and could only load 0; the rewritten term
registers of the fifth design are proved. The 34 points are the two 17-bit
tail products of the DC sum (``u_edge_prep.u_dc.above_tail`` and
``left_tail``, a sample times its repeat count), which synthesis builds as
multipliers and which the proof step did not decide within its conflict
limit. The check is therefore still not a full proof. The random runs took
most of the check's 13,698 s (8,035 s in release-1), and they set the time of
a whole run on this machine: about 4 hours from a clean checkout.

Port registers and the clock spread
-----------------------------------

Sign-off's clocks check finds the 462 registers on port paths of clk at most
27.9 ps from the mean arrival at SS (26.4 ps at TT, 25.0 ps at FF), against
its limit of 37 ps, where release-1 had 6.6 ps. The farthest are the
descriptor registers of the sequencer (``u_sequencer.west_block``, loaded
from ``desc_data``). The clock report of the routed layout gives a clk spread
of 35.3 ps at SS and 37.4 ps at FF. A query of the same database at SS by a
scratch script, which is not committed, listed every clk sink by arrival:
pipeline registers of pixel lane 3 are the earliest at 337.4 ps, registers of
the neighbor stores and the sequencer's descriptor registers the latest flops
at 368.6 ps, and two line-buffer SRAMs come after them at 371.9 and 372.7 ps.
How the tree and the repairs of each stage made that spread was not traced.
The integration notes give these figures; nothing was changed for them.
