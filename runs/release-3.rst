Release run of 1.2 on a clean checkout
======================================

Run release-3 was ``make signoff SIGNOFF_ARGS="--release -j 8"`` on a clean
checkout of commit 5ea8a25, in a folder beside the main checkout so that the
lock was compared, with an empty build folder. It started at 19:05. The flow
rebuilt the layout from the RTL to GDS at 8 threads in 16 minutes, the views
were written by 19:23, and the sign-off command then ran beside the own checks
until 21:36. The rtl check set that time, 7,995 s (11,177 s in release-2).
The drop check at the sensor and the view checks ran after it and ended at
21:38. Make ended with status 1, because the sign-off command exits 1 on
SIGNOFF FAIL; no other step failed. Partial sign-off runs of testbench
changes (function checks at 4 threads) ran beside it for part of its time.

The layout is that of run mend-1 (commit 4d40685): the routed netlist, the
DEF and the parasitics are the same but for their headers, and the views
rebuilt from it equal the committed ones. Commit 5ea8a25 adds to 4d40685
documents, runs records and the record of run record-1, which wrote this
layout's figures into runs/signoff.csv because sign-off refuses
``--record`` in a release run.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 7995 s
            note: not a full proof: 35 of 69046 compare points rest on 20000 random cycles (u_edge_prep.u_dc.above_tail[10], ...)
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_max_wb_loop_cycles: 21 (at most 16) [open: ...]
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL intra_pred (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The goals check fails on the writeback loop alone, the one row of
signoff/pending, which a normal run accepts and the release bars do not, as
in release-2. The record check found all 24 recorded figures equal to those
of record-1. The frozen, antenna, levels and faults checks had nothing to
judge.

The own checks passed and each of their fault cases failed as it must: the
scan shift simulation (20 chains, 1,282 shift cycles; chain 5 broken in the
netlist trace fails), the filter-intra loop, the four-state reset, the clock
gating, the layout checks (SLVT 14.2%, outline, keep-out, reserved M7 tracks,
layers), the unit regions, the drop at the sensor (0.05%, and 4.33% with the
sensor's pins moved by 30 mV), the abstract check with its routing trial, the
pin map (559 of 559 signal pins at their release 1.0 shape) and the timing
models (1,050 values within 2 ps or 2% at each corner, the largest 0.74 ps at
SS; a setup moved by 10 ps fails).

=============================== ================= =================
Figure                          release-2 (1.1)   release-3 (1.2)
=============================== ================= =================
commit                          9f27bec           5ea8a25
verdict (release bars)          SIGNOFF FAIL      SIGNOFF FAIL
checks passed                   29                29
setup slack, SS, func           +15.5 ps          +8.5 ps
setup slack, SS, shift          +55.9 ps          +71.1 ps
hold slack, FF                  +9.3 ps           +6.2 ps
port registers from the mean    27.9 ps           16.4 ps
clock slew, TT                  pass              36.4 ps
static drop, VDD and VSS        2.08%, 1.89%      2.09%, 1.89%
drop at the sensor (own)        0.05%             0.05%
power in the workload, TT       240.0 mW          240.1 mW
macros' share of the power      189.7 mW          189.8 mW
wire capacitance, each corner   206.7 pF          269.7 pF
wire length                     1,163,240 um      1,414,678 um
DRC windows, stock markers      89 of 442, 92,172 89 of 442, 108,370
mutants caught (control)        26 of 30 (16)     26 of 30 (17 of 20)
line and branch coverage        99.9%, 99.9%      99.9%, 99.9%
gate-level runs                 24 of 24          24 of 24
writeback loop (goal)           21                21
alarm stall                     3                 3
32x32 filter intra              98                98
synthesized cells (sign-off)    117,386           117,419
placed cells                    138,668           135,857
utilization of the core         70.97%            70.93%
SLVT share                      10.6%             14.2%
rtl check                       11,177 s          7,995 s
rebuilt views                   pass              pass
=============================== ================= =================

The rtl check rested 35 of its 69,046 compare points on 64 random runs of
20,000 cycles, which found no difference, so it is still not a full proof
(34 of 68,986 in release-2, the same registers of the DC sum's tail). The
mutants check left the survivors of run mutants-6: 0, 2, 20 and 26 of the
whole draw and 90, 104 and 106 of the control draw. The unit regions
lengthened the wiring by 22% and its capacitance by 30%, which costs setup
and hold margin against release 1.1 but not a check.

Not checked: the DRC deck ran on 89 of the die's 442 windows, as sign-off
draws them, and 108,370 markers of 14 rules that stock blocks also break
were not judged. LVS traced metal and vias with the SRAMs and the sensor as
black boxes, and extracted no device. The rtl and equivalence checks ran
with scan off. The loop of 32 x 32 filter-intra blocks and of 64 x 64 smooth
and Paeth blocks under the interface's lead is not measured by any bench run
of sign-off; run lead-sweep-1 measures it outside sign-off.
