Release run on a clean checkout
===============================

The release run was ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit 05ae2d6, with an empty build folder. The flow rebuilt the
layout from the RTL to GDS in 8 minutes, the views were written in 2 more, and
the sign-off command then ran for about 2 hours 15 minutes beside the own
checks. The first try had asked for ``--release --record`` in one run, which
the command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record check compared this run with the figures that run signoff-4
wrote, and passed. The layout is the same as in signoff-4 and in the CI run
ci-6: the flow's inputs did not change between the three commits, and the
final DEF, netlist and SPEF of ci-6 and release-1 have equal checksums.

Verdict::

    FAIL  goals        6 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL intra_pred (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The goals check fails on the writeback loop alone
(``fail bench_max_wb_loop_cycles : 29 (at most 16)``). A normal run accepts
that row from the pending list, as signoff-4 did with SIGNOFF OPEN, but the
release bars allow no open item. The frozen, antenna, levels and faults
checks had nothing to judge (no frozen table, no antenna rules in the kit, no
hardened sub-block and no listed fault). Every own check passed and each of
their fault cases failed as it must: the scan shift simulation, the
filter-intra loop check, the four-state reset check, the layout checks, the
drop at the sensor's supply pins, the abstract check with its routing trial,
and the timing-model check at every corner.

============================ ================= =================
Figure                       signoff-4         release-1
============================ ================= =================
commit                       6364686           05ae2d6
verdict                      SIGNOFF OPEN      SIGNOFF FAIL (release bars)
checks passed                28                29
synthesized cells            92,885            92,885
cell area                    15,723 um2        15,723 um2
setup slack, SS, func        +26.4 ps          +26.4 ps
setup slack, SS, shift                         +55.0 ps
hold slack, FF               +8.7 ps           +8.7 ps
static drop, VDD and VSS     2.08%, 1.89%      2.08%, 1.89%
drop at the sensor (own)     0.05%             0.05%
power in the workload        231 mW            230.6 mW
mutants caught (control)     29 of 30 (17)     29 of 30 (17 of 20)
line and branch coverage     100%, 99.8%       100%, 99.8%
writeback loop (goal)        29                29
alarm stall, RTL and gates   4                 4 (synthesized and final netlists)
rebuilt views                pass              pass
============================ ================= =================

The rtl check took 8,035 s of the run, against 65 minutes in signoff-4, and
again rested 144 of 59,377 compare points on random cycles (runs record,
rtl-proof-1). The CI run ci-6 on the same layout also took twice as long as
ci-5 (61 minutes against 30), almost all of it in single-threaded timing
reports, so this machine is slower per core than the earlier one.

Not checked: the DRC deck ran on 89 of the die's 442 windows, as sign-off
draws them, and 83,643 markers of 13 rules that stock blocks also break were
not judged. LVS traced metal and vias with the SRAMs and the sensor as black
boxes. The rtl and equivalence checks ran with scan off.
