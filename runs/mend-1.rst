Layout with the four RTL mends and the closed keep-out (mend-1)
===============================================================

Run mend-1 builds the layout of commit 4d40685 from synthesis to GDS at 8
threads: the corner-store forwarding (runs record corner-race-1), the
crossing and ALARM clear mends (runs record crossings-1), the sensor
keep-out closed on M1 to M4 (runs record keepout-1) and the global-route
capacity of runs record grt-layers-1. Synthesis gave 117,454 cells (118,645
before the mends). The flow's stages read as follows.

=============================== ==========================================
Stage                           Result
=============================== ==========================================
placement, after repair         +13.8 ps setup
global route, after repair      +5.9 ps; tightest gcell 135% at
                                (142.5, 126.5); 1,596 edges over capacity
detailed route                  0 violations
routed repair, own extraction   -33.2 ps before, +4.2 ps setup and +6.6 ps
                                hold after
final                           70.93% of the frozen core; SLVT 14.2% of
                                135,857 standard cells
=============================== ==========================================

Sign-off's layout checks ran on it (``signoff run --only constrained,sdc,
macros,grid,routing,slack,electrical,clocks,placement -j 8``, 51 minutes)
with signoff/pending holding only the writeback loop goal, and all nine
passed (SIGNOFF PARTIAL, since the rest was not run):

================================ ================= =================
Figure                           regions-7         mend-1
================================ ================= =================
setup, func, SS                  -1.1 ps           +8.5 ps
hold, func, FF                   +2.7 ps           +6.2 ps
clock pin slew, TT               60.9 ps           36.4 ps
port registers from the mean     32.6 ps           16.4 ps
clock skew over register pairs   not read          37.3 ps
cell area                        19,857 um2        19,690 um2
================================ ================= =================

The worst setup path runs from the writeback address register
(``u_neighbor_stores.beat_addr[9]``) to edge preparation's hit compare
(``u_edge_prep.hit_stop[2]``). The worst hold is a scan path in edge
preparation's above filter at FF. Both rows that signoff/pending listed for
run regions-7 had nothing under them on this layout and on the layout of
runs record keepout-1, so they were removed.

The project's own checks of the same layout passed: the floorplan check
(0.000 um2 of the ring open on M1 to M4, with both fault cases failing),
``make check-final`` (layout, clock report, and unit regions at 97.9% to
100% on the routed layout with 183 lane cells within 10 um west of the
keep-out and 954 east, each with its fault case), the hand-off views and
their checks (abstract equal to release 1.0's, 559 of 559 pins at their
release 1.0 shape, models within 2 ps or 2% of flat timing at all three
corners), and the equivalence proof of the routed netlist against the RTL.

Sign-off's crossings check ran on the same layout on its own (``signoff
run --only crossings -j 4``, 165 s) and passed its 6 items, with the
held-data crossings qualified as the configuration's reason states; it
checks their structure, and the bound check in the testbench checks that
the held data stay stable (runs record crossings-1).

Not run on this layout: the whole sign-off (drop, DRC, LVS, antennas,
power and the rest) and the power density map. The scan shift simulation
ran in run ci-16, whose clean checkout rebuilt the layout with the same
figures. The clock spread of the flow's report fell from 75.2 ps
(regions-7) to 38.5 ps at SS, and why was not traced.
