First whole sign-off run
========================

This was the first run of the whole sign-off command in both modes at every
corner, on the first layout routed to GDS: the tree of commit ac7dba8 (the
two-pipeline filter intra), with the trial core of 239.76 x 159.84 um and the
testbench as it stood before the mutant tests of commit 035bf3b. It took 58
minutes, 57 of them in the rtl check, whose random runs settle the points that
the proof leaves open. It ended in SIGNOFF FAIL with 21 checks passed and 8
failed.

The flow that made the layout is the one of commit b765e67: the clock tree
with a 25 ps skew bound, repair on the built tree after the constraints are
read again, global route with repair, detailed route, fill, the final report
and the GDS merge. On 8 threads it took under 3 minutes from the floorplan to
the GDS. Detailed routing closed with no violation (the first route had left 62,
which the floorplan changes of commit f5d3d77 removed).

What passed
-----------

Timing passed in both modes at the three corners (setup +16.0 ps at the slow
corner, hold +9.2 ps at the fast one), and so did the clock, electrical
(but for one item), SDC, constraint and exception checks. The alarm's 0.1 ns
bound from the sensor pin to the first synchronizer stage was timed with
+64.8 ps to spare. Equivalence, the rtl comparison, gate-level simulation of
both netlists from four start states, LVS by trace, routing, the grid and
coverage (99.7% of lines, 99.0% of branches) passed as well.

What failed, by class
---------------------

=========== ================================================ =====================================
Check       Failing line                                     Cause and fix
=========== ================================================ =====================================
structure   26 unread inputs not listed                      The design reads only bits 0 and 15:8
                                                             of the APB write data, bits 38:31 of
                                                             the block row and not the reserved
                                                             bit 63. Listed with their reasons
                                                             (commit 39dc70f).
crossings   82 crossings with no entry                       The toggles of the four held-data
                                                             crossings and the alarm were not
                                                             listed. Listed as synchronizers, and
                                                             the held data as qualified by them.
electrical  rst_n meets logic with no buffer                 Repair had folded the port buffer into
                                                             the reset bypass mux. The port
                                                             buffers are now kept.
drc         2 markers of V7.M7.EN.1 at the top edge          The M7 straps ended at the outer M8
                                                             strap, so its last V7 cut had no M7
                                                             end enclosure. The straps now run to
                                                             the die's edge (commit 180d32f).
ir          9.0% on VDD, 12.5% on VSS (limit 3%)             One-track M7 straps carried current
                                                             sideways between M8 straps four M6
                                                             pitches apart, and one M5 pair fed
                                                             each 8 mW register file. See below.
mutants     25 of 30 caught (bar 26)                         Survivors in the sensor interface, the
                                                             status crossing, the APB reset bypass,
                                                             a clock gate and the edge side. The
                                                             tests of commit 035bf3b catch the
                                                             first three.
goals       wb_loop 63, alarm_stall 5; fi32 row stale        Edge preparation and the issue
                                                             register were changed (commit
                                                             da4e422); the pending row for fi32
                                                             went, as the figure now meets 160.
record      no row in runs/signoff.csv                       The next whole run records it.
=========== ================================================ =====================================

The drop
--------

Sign-off's voltage file put the worst standard-cell drop at 49 mV, around the
edge store's row, and 87.5 mV at the register files' supply pins. Its current
file showed single M7 segments, 0.032 um wide, carrying up to 2.8 mA inside
that region: the only path from an M8 strap to the M6 straps between it and
the next one ran sideways along M7 for up to 10.8 um. The power of the block
in the workload is 220 mW, 190 mW of it in the macros by their Liberty, and
each edge-store register file draws about 8 mW. Two grids were then tried on
the same netlist with ``--only power,ir``:

=============================================== ========= ========= ===========
Grid                                            VDD drop  VSS drop  at sensor
=============================================== ========= ========= ===========
first: M8 at 21.6 um, M7 at 5.376 um            8.98%     12.50%    1.48%
M8 over M6 at 5.4 um, M5 0.216 wide, macro M5   3.24%     3.66%     0.13%
as above, M7 at 1.344 um, macro M5 and M6       2.17%     2.71%     0.05%
=============================================== ========= ========= ===========

The third is the grid of commit 731fac4. The figures per net are read from
sign-off's voltage files (sign-off itself gives the worse, 19.0 mV), and those
at the sensor are the project's own check of the same files (limit 1.5%).

Not checked
-----------

The DRC deck ran on 85 of the die's 425 windows, as sign-off draws them, so
the rest of the die was not checked in this run. Abstract views were not
written, so DR-12 was not checked.
