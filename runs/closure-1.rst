Closing the fifth design's timing with the routed repair
========================================================

Each design step of the writeback-loop work (runs records wbloop-4 and
wbloop-5) added logic on the frozen outline, and its routed layouts missed
setup at SS by 17 to 33 ps on a few hundred endpoints. We did not start a new
run for each of these misses. The flow now ends with an ECO stage on the
routed database (runs record eco-1), and the RTL paths that synthesis showed
far out were rebuilt in structure (runs record wbloop-5 and the commits of
the tap crossbar and the DC sums). All runs below went to GDS at 8 threads.

======== ======= ============================== ========= ========== ===========================
Run      Commit  RTL                            Routed    After ECO  Sign-off
======== ======= ============================== ========= ========== ===========================
eco-1    b70c0fd fourth design (41a4f94)        -23.4 ps  -0.8 ps    +3.9 ps setup, slew met
flow-s8  79b20a2 hold on samples read (048b5fd) -33.3 ps  -11.6 ps   not run
flow-s9  599d974 DC partial sums (828870c)      -31.5 ps  -1.0 ps    layout-s9: slack and
                                                                     electrical pass
flow-s10 774fedf timing structure, D67 fix      -22.6 ps  +10.1 ps   signoff-5, not
                 (774fedf)                                           finished
======== ======= ============================== ========= ========== ===========================

Slacks are setup at SS by the flow's extraction. The ECO column is the routed
repair's own figure, which the final report repeats. The commit is that of the
flow inputs.

What each change did
--------------------

On flow-s8 the repair kept a round only for a large gain and stopped at -24.0
ps. Keeping a round for any gain and ending a narrow miss with new ways for
late nets and later clocks at late registers took it to -11.6 ps (total -315
ps). On flow-s9 the repair used every one of its 3 rounds and still gained,
so the stage now has 6. Rerun with 6 rounds at 4 threads on the same routed
database, it reached -0.18 ps (an experiment, not a committed layout).

The worst endpoints of flow-s8 were the tap register's read step and the
edge-store read address from the issue register, edge preparation's oldest
step into the sequencer, the window base into the tap of each side, and
``pix_ready`` into the output writer's 160 data registers. The first of these
came from the hold on the samples read, which formed the top lane's sum, its
k0 and its step in one cycle. Keeping the top lane's product one group ahead
and turning the compares into sign tests against constants of the block's
shape removed it (synthesis at SS from -304.6 to -38.1 ps on that path, with
the DC sums' paths from -211.7 to -19.3 ps). On flow-s10 the routed layout
misses by 22.6 ps before the repair, against 31.5 on flow-s9, and the repair
closes it in 2 rounds with no clock change.

The stage's rounds on flow-s10 read -22.6, +9.6 and +10.1 ps of setup, with
total negative slack at zero after the first round and hold at +9.7 ps.

What is not settled
-------------------

Synthesis estimates swing by 100 to 250 ps between netlists whose RTL
differs only elsewhere, because it relaxes the whole clock when one path
(``corner_value`` of edge preparation, fed by the stores' responses) falls
far out. The synthesized worst path of flow-s10 is that path, and it misses
the synthesis aim by 167 ps with ideal clocks. It closes in layout but is the
first to fix. The layout-s9 run of sign-off's clock check was stopped after an
hour, when the RTL had moved on. A whole sign-off run on flow-s10 (signoff-5,
``make signoff`` with 4 jobs) was started and had not finished its DRC
windows and timing audits when the session ended, so it gave no verdict, and
the layout of flow-s10 has not been read by sign-off. Utilization of the frozen outline is 71% on
flow-s10.
