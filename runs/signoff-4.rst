Whole sign-off with the synthesis aim and the hand-off views
============================================================

The fourth whole run was ``make signoff SIGNOFF_ARGS=--record`` on commit
6364686: the frozen RTL, the synthesis aim of the setup record (setup-1),
the views rebuilt from that layout, and the bench with the per-width
writeback-loop check. It ended in SIGNOFF OPEN with 28 checks passed and only
the writeback loop open, and it wrote runs/signoff.csv. Every own check, the
views' checks and their fault cases, and the drop at the sensor (0.05%)
passed. The rtl check again rested 144 points on random cycles and took 65
minutes (runs record, rtl-proof-1).

============================ ================= =================
Figure                       signoff-3         signoff-4
============================ ================= =================
commit                       d69605f           6364686
synthesized cells            92,880            92,885
cell area                    15,768 um2        15,723 um2
setup slack, SS, func        +10.6 ps          +26.4 ps
hold slack, FF               +8.1 ps           +8.7 ps
static drop, VDD and VSS     2.08%, 1.89%      2.08%, 1.89%
power in the workload        230 mW            231 mW
mutants caught (control)     28 of 30 (17)     29 of 30 (17)
line and branch coverage     100%, 99.8%       100%, 99.8%
writeback loop (goal)        27                29 (every width and plane)
rebuilt views                not listed        pass
============================ ================= =================

The only open row::

    fail bench_max_wb_loop_cycles: 29 (at most 16)

The loop rose from 27 to 29 because the bench now measures every block width
and plane, not because the design changed.
