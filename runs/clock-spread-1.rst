Clock spread at SS on the release layout
========================================

The clock report of release-1 gives a ``clk`` spread of 38.4 ps at SS, above
the tree builder's 25 ps bound, with 8.7 ps of hold margin at FF. We rebuilt
the layout of commit de0f7b6 (the flow inputs of release-1) at 6 threads. It
repeats the release's figures: the flow's final report gives +21.22 ps of
setup at SS and +8.87 ps of hold at FF, and the clock report reads exactly as
in release-1 (``slow clk 18753 344.0 382.3 360.1 38.4``, 24.3 ps at FF).
Sign-off was not run again.

Which sinks set it
------------------

Sinks were grouped by tracing each clock gate's output through the tree of the
final netlist, at SS with the routed parasitics. The grouping was made by a
scratch script that is not committed, and port registers were found by a
depth-limited walk from the ports, so that count is approximate.

=================================== ====== ======== ======== =========
Group                               Sinks  Min (ps) Max (ps) Mean (ps)
=================================== ====== ======== ======== =========
SRAM clock pins                     34     351.9    363.9    358.2
behind edge preparation's gate      5,409  359.6    375.8    364.2
behind filter intra's gate          3,194  357.2    366.4    361.1
behind the lane array's gate        2,926  352.2    382.3    358.5
port registers                      428    351.9    365.1    358.1
ungated registers                   6,762  344.0    365.6    357.1
=================================== ====== ======== ======== =========

The latest sink is ``u_lane_array.u_tap_crossbar.es_raddr[5]`` at 382.3 ps,
alone on a clock buffer that the setup repair at global routing added (its
log reports 36 registers moved to another clock net, 10 clock cells resized
and one added). After the tree that register sat at 363.2 ps. The earliest
sinks are ungated registers of the output writer in the north-west corner, at
344.0 ps, on a leaf that went from 362.2 ps after the tree to 358.1 ps after
the repair and 345.1 ps with the routed wires. The clock report read on each
stage's database gives the spread as 9.0 ps after the tree, 33.7 ps after
global routing and detailed routing, and 38.4 ps with the final parasitics.
About 25 ps is therefore skew that the repair spent for setup, and about 5 ps
comes from the routed wires.

What was tried
--------------

Each variant was built again from the tree (or from the floorplan for a
setting of the flow) to the final stage, and judged from the flow's reports.

=============================================== =========== ========= ========
Variant                                         Spread SS / Setup SS  Hold FF
                                                FF (ps)
=============================================== =========== ========= ========
flow of release-1                               38.4 / 24.3 +21.22    +8.87
the tree kept as built after the tree stage     21.0 / 21.2 +10.30    +8.80
the last-gasp repair skipped                    21.1 / 21.4 -0.06     +8.81
a skew allowance of 8 ps given to the tree      unchanged   unchanged unchanged
=============================================== =========== ========= ========

The first two bring the spread under 25 ps but cost 10.9 and 21.3 ps of setup,
and the third gives the same final DEF byte for byte. Even with the tree kept, the routed branch
behind edge preparation's gate arrives about 7 ps after the ungated registers
(363.0 against 356.0 ps mean). The cause does not lie in the tree's script, so
the flow is unchanged. The spread has no limit of its own, and sign-off's skew
figure (32.1 ps in release-1) passes.
