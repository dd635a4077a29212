Whole sign-off on the layout with one kept buffer at every port
===============================================================

This was the third whole sign-off run, started by ``make signoff`` on commit
d69605f. The RTL is the frozen one and the layout is built by the same flow
as in CI run ci-3 (the port-buffer hook of commit d327325, setup repair 20 ps
above zero). The limits now hold the outline's two goals. The run took 77
minutes: 4 to rebuild the layout, 7 for the own checks, and 66 in the
sign-off command, which ended with the rtl check. It ended in SIGNOFF FAIL with
27 checks passed, one failed (record) and one open (goals). Every own check
and every fault case passed, and the drop at the sensor's supply pins was
0.05%.

============================ ================= =================
Figure                       signoff-2         signoff-3
============================ ================= =================
commit                       180d32f           d69605f
cells, standard, with taps                     108,484
cell area                    15,600 um2        15,768 um2
utilization (own check)      60.9%             61.3%
setup slack, SS, func        +8.6 ps           +10.6 ps
hold slack, FF               +8.0 ps           +8.1 ps
setup slack, SS, shift       +58.3 ps          +66.7 ps
port skew, clk, SS                             8.2 ps
router and DRC violations    0 and 0           0 and 0
static drop, worst rail      2.08%             2.08% (VDD), 1.89% (VSS)
power in the workload        230 mW            230 mW
mutants caught (control)     28 of 30 (17)     28 of 30 (17)
line and branch coverage     100%, 99.8%       100%, 99.8%
writeback loop               27                27
============================ ================= =================

What failed
-----------

``electrical`` passes now: "0 ports meet logic with no buffer or pad
between". The port-buffer hook of commit d327325 closed the class that
failed in signoff-2.

``record`` failed on one new figure::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio

The aspect ratio became a figure when the outline joined the locked goals.
Nothing moved, so the fix is the file: the last whole run of this closure is
made with ``--record`` and its runs/signoff.csv is committed.

``goals`` is open on the writeback loop alone::

    fail bench_max_wb_loop_cycles: 27 (at most 16)

The die area (42,578.3 um2) and the aspect ratio (1.500) pass. The loop was
measured cycle by cycle after this run (runs/wbloop-3.rst). The 27 cycles
belong to a block at a superblock origin, whose corner-store load of 13
cycles runs before edge preparation reports the block done, and the worst
block elsewhere takes 26 cycles through the re-read of the stores and seven
redone steps. The pending row now says so.

What was not judged
-------------------

The rtl check again rested 144 of its 59,377 compare points on random cycles
(bits of the edge filter's term registers, u_edge_prep.u_above_filter and
u_edge_prep.u_left_filter), which is why it ran to the end of the run. The DRC deck ran
on 89 of the die's 442 windows, as sign-off draws them. Paths that touch the
SRAMs are estimates, since their timing views are typical only.

The worst setup path at SS is an input port path (``wb_data[1]`` to
``u_neighbor_stores.beat_data[1]``, +10.6 ps), not the lane arithmetic of
signoff-2.
