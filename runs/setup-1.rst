Setup paths of the routed layout and the synthesis aim
======================================================

We read the 20 worst setup paths of the routed layout of run signoff-3
(commit d69605f), at SS with the SS libraries of
all three Vt flavours and the layout's own SPEF, as the final report does. The
worst slack there is +7.7 ps, which the final report gives as well. Each path
was timed a second time with no wire parasitics and the same pins
(``-through`` every cell), so that the wire share counts both the RC delay of
the nets and the delay the cells lose to wire load.

The 20 worst paths
------------------

Cells counts every cell from the launching register or port buffer to the
capturing register, with the hold buffers among them in brackets. Data is the
arrival at the D pin less the launch (for ports, less the input delay). Wire
is the share of net RC delay, then the share lost to all wire effects. The
longest hop is the largest distance between two cells in a row on the path.
No path of the 20 touches a macro.

=== ========== ========================================== ==================================================== =========================== ============ ========= ================= ================ =========== =====
No. Slack (ps) Startpoint                                 Endpoint                                             Unit                        Cells (hold) Data (ps) Wire % (RC / all) Longest hop (um) End at (um) Group
=== ========== ========================================== ==================================================== =========================== ============ ========= ================= ================ =========== =====
1   7.7        pix_ready                                  u_output_writer.pix_data[56]                         u_output_writer             10 (1)       276       3.4 / 14          19               200, 52     A
2   13.2       wb_data[1]                                 u_neighbor_stores.beat_data[1]                       u_neighbor_stores           8 (5)        276       0.5 / 7           3                230, 142    B
3   13.2       pix_ready                                  u_output_writer.pix_data[111]                        u_output_writer             10 (2)       264       5.2 / 18          19               183, 48     A
4   15.8       wb_data[70]                                u_neighbor_stores.beat_data[70]                      u_neighbor_stores           8 (5)        273       0.7 / 10          20               231, 98     B
5   16.0       pix_ready                                  u_output_writer.pix_data[136]                        u_output_writer             10 (1)       257       4.4 / 16          19               190, 50     A
6   16.2       pix_ready                                  u_output_writer.pix_data[100]                        u_output_writer             10 (0)       260       9.6 / 29          58               171, 46     A
7   16.6       pix_ready                                  u_output_writer.pix_data[123]                        u_output_writer             10 (1)       255       4.2 / 16          19               185, 57     A
8   16.9       pix_ready                                  u_output_writer.pix_data[120]                        u_output_writer             10 (1)       260       4.2 / 16          19               181, 57     A
9   17.3       wb_data[81]                                u_neighbor_stores.beat_data[81]                      u_neighbor_stores           8 (5)        272       0.5 / 6           4                229, 138    B
10  17.8       u_sequencer.current[60]                    u_lane_array.u_tap_crossbar.es_raddr[22]             u_lane_array.u_tap_crossbar 25 (0)       637       0.6 / 8           3                86, 128     C
11  18.1       wb_data[25]                                u_neighbor_stores.beat_data[25]                      u_neighbor_stores           8 (5)        268       0.7 / 10          20               229, 98     B
12  18.3       wb_data[111]                               u_neighbor_stores.beat_data[111]                     u_neighbor_stores           8 (5)        270       0.8 / 10          21               232, 98     B
13  18.4       pix_ready                                  u_output_writer.pix_data[74]                         u_output_writer             10 (1)       258       3.8 / 14          19               183, 54     A
14  18.5       pix_ready                                  u_output_writer.pix_data[63]                         u_output_writer             11 (1)       259       4.0 / 14          19               186, 57     A
15  18.5       wb_data[143]                               u_neighbor_stores.beat_data[143]                     u_neighbor_stores           8 (5)        270       0.8 / 9           4                229, 153    B
16  18.7       u_sequencer.current[14]                    u_lane_array.u_tap_crossbar.es_raddr[3]              u_lane_array.u_tap_crossbar 26 (0)       632       0.6 / 8           3                85, 132     C
17  18.9       pix_ready                                  u_output_writer.pix_data[116]                        u_output_writer             10 (1)       253       4.3 / 15          19               186, 52     A
18  18.9       wb_data[103]                               u_neighbor_stores.beat_data[103]                     u_neighbor_stores           8 (5)        270       0.6 / 9           4                227, 152    B
19  19.0       pix_ready                                  u_output_writer.pix_data[60]                         u_output_writer             11 (1)       259       4.1 / 15          19               185, 57     A
20  19.1       u_lane_array.u_tap_crossbar.left_pixel[71] u_lane_array.u_paeth_dc.g_lane[7].dist_corner_q5[10] u_lane_array.u_paeth_dc     20 (0)       657       0.3 / 4           1                31, 81      D
=== ========== ========================================== ==================================================== =========================== ============ ========= ================= ================ =========== =====

The registers were placed where the placer put them, not in the plan's
regions: the sequencer and tap crossbar paths (group C) lie at x 73 to 86,
y 128 to 136, and the Paeth path (group D) at x 30, y 81 to 86, each within a
few um. Only group A runs a long way, from the east pin at (252.7, 61.5) to
east data registers spread over x 100 to 220 and y 0 to 59.

Causes
------

A, ``pix_ready`` into the east data register (10 of 20). The port has 370 ps
of input budget after the registers' mean clock arrival. Behind its buffer,
which sits 28 um in from the pin, an OR gate forms the load enable
(``east_free`` in the output writer) and three buffer levels spread it to the
160 ``pix_data`` registers. Synthesis merges the enable into the data select
(an OA332 and an AO21 before D), and hold repair leaves one buffer before most
D pins. The logic after the port takes about 250 ps, and wire adds 14 to 29%.
The RTL already drives only the load enable from ``pix_ready``, so there is
no RTL cause left. Its slack moves with the clock tree: 7.7, 29.2 and 30.4 ps
on three placements of the same netlist.

B, writeback inputs into the beat registers (7 of 20). ``wb_data`` passes one
buffer and one AO32, then five or six hold buffers, about 190 ps at SS. The
hold padding is larger than the final layout needs. In layout b1 the FF hold
slack of ``beat_data[42]`` is +49.5 ps after routing, against a margin of
10 ps. At the global route step the same path, with the same clock tree,
showed the capture clock 72 ps after the port's reference register at FF;
after extraction the difference is 49 ps. Hold repair at that step added three
buffers to the three of the clock tree step. The surplus of about 40 ps at FF
costs about 90 ps of setup at SS. Wire takes under 10%.

C, edge-store read address (2 of 20, and the worst group in the fixed
layouts). From ``u_sequencer.current`` to ``u_tap_crossbar.es_raddr`` are 23
to 26 cells and 630 to 640 ps of logic, with 8% wire. The cause is in the RTL:
in ``tap_crossbar.sv``, the block under "Lowest k0 of the group" and the
register under "Edge-store read address (t+1)" compute, in one cycle from the
issue register, the product select (``prod_row_min``, a variable shift or the
look-ahead register), the shift by 5 or 6, the 13-bit sum with
``base_above``, the compares with 256 and ``kmax``, the three-way choice of
``window_quad`` and the final ``window_quad[6:3] + (b < window_quad[2:0])``.
The same module's lane k0 sums (``k0_above_q2``, t+2: a three-operand 19-bit
sum chosen by ``zone2_q1``, then a shift select) are the paths that synthesis
misses most, by 263 ps in its own ideal-clock check. Repair brings both to
about +18 to +25 ps, but no further.

D, Paeth distances (1 of 20). From the tap crossbar's ``left_pixel`` to
``u_paeth_dc`` ``dist_corner_q5`` are 18 to 20 cells with 10 or 11 full
adders in series, a ripple chain at t+5, and 4% wire. These are the
ripple-carry chains of the lane arithmetic. Their slack sat between +19 and
+28 ps in every layout we built, close to the repair's 20 ps aim, and they set
the worst slack in none of them.

Synthesis aim
-------------

Synthesis misses the 740 ps clock by 141 ps by its own estimate,
because of the tap crossbar's k0 sums and read address. A clock that is out of
reach has the whole design built for what is in reach, so the rest of the
design, the lane adders among it, is built for a period near 880 ps and left
to repair. We gave only those endpoints (``k0_above_q2``, ``k0_left_q2``,
``es_raddr`` in ``u_tap_crossbar``) a synthesis aim of 890 ps with
``set_max_delay`` in the synthesis script. The design's constraints are
unchanged, so layout repair and sign-off still time these paths at one
period.

=============================== ============= ===================
Synthesis figure                 Before        After
=============================== ============= ===================
miss of the clock, own estimate 141 ps        94 ps
with clock trees                 92 ps         34 ps
latest path                     tap crossbar  edge preparation
cells, area                      92,915,       92,920,
                                 21,937.1 um2  21,951.8 um2
full adders, majority cells      3,549, 402    3,530, 329
ideal-clock slack, pixel lanes   +48.8 ps      +36.4 ps
ideal-clock slack, Paeth         +42.5 ps      +92.9 ps
ideal-clock slack, tap crossbar  -120.1 ps     -168.0 ps
=============================== ============= ===================

Two other settings did not help. A synthesis derate of 1.10 on cells put the
clock out of reach by 142 ps and gave fewer cells, since the whole
design was then built for the reachable period. Higher effort on top of the
aim kept the medium-effort build, which it judged 1.0% better.

Layouts
-------

Every layout ran from synthesis (or a copy of the same netlist) to route on
the frozen outline, with the flow's placement seed as the only other
difference. Flow WNS and hold are the final report's, sign-off WNS and hold
are ``signoff run ... --only slack`` on that build. Every layout routed with 0
router violations.

====== ============= ==== ======= ===== ===== ==== ======== ========
Layout Netlist       Seed Placed  Util. Flow  Flow Sign-off Sign-off
                          cells         WNS   hold WNS      hold
====== ============= ==== ======= ===== ===== ==== ======== ========
base   as committed  1    115,051 61.3% +7.7  +8.3 +10.6    +8.1
b1     as committed  2    114,792 61.3% +7.1  +8.7 +9.7     +8.1
b4     as committed  3    113,819 61.1% +17.8 +3.7 +20.6    +3.1
b2     synthesis aim 1    114,100 61.2% +21.2 +8.9 +26.4    +8.7
b3     synthesis aim 2    114,960 61.4% +18.3 +8.4 +27.1    +8.6
b5     synthesis aim 3    113,398 61.1% +15.9 +8.3 +17.9    +7.5
====== ============= ==== ======= ===== ===== ==== ======== ========

All figures are in ps at SS (setup) and FF (hold). The seed is the global
placer's ``-random_seed`` (1 is its default). Placed cells count standard
cells with taps and without fill, from the final report.

On seeds 1 and 2 the aim raised the flow's worst slack by 13.5 and 11.2 ps and
sign-off's by 15.8 and 17.4 ps. On seed 3 it lost 1.9 ps in the flow and
2.7 ps at sign-off, where the committed netlist had reached +17.8 ps (+20.6 ps).
Over the three seeds the worst flow slack rose from +7.1 to +15.9 ps (sign-off
+9.7 to +17.9 ps), and the flow's spread fell from 10.7 to 5.3 ps. The gain
is in groups A and B, which set the worst slack of base and b1, while C and D
stayed near the repair's 20 ps aim with either netlist.
So the aim removed the low tail, and we have not shown why it helps the port
groups. Three seeds each is a small sample.

By path group (flow's worst slack per group, ps):

=================== ==== ==== ==== ==== ==== ====
Group               base b1   b4   b2   b3   b5  
=================== ==== ==== ==== ==== ==== ====
A, pix_ready        7.7  29.2 30.4 25.6 32.8 15.9
B, writeback inputs 13.2 7.1  23.0 26.8 42.8 37.8
C, read address     17.8 25.5 17.8 22.0 18.3 24.4
C, lane k0 sums     27.8 28.1 22.1 24.7 22.6 26.1
D, Paeth distances  19.1 27.9 28.4 25.8 23.9 23.6
lane products, sums 22.2 27.3 26.4 27.0 26.7 27.1
edge preparation    19.6 24.3 23.3 21.2 25.6 22.2
=================== ==== ==== ==== ==== ==== ====

Congestion column
-----------------

The column of doc/figures/congestion.png (x about 128 to 145 um, from the
edge-store row to the south edge) is where three obstacles line up at one x,
so that every east-west wire south of the edge store must pass them in one
narrow corridor. In the layout read above:

- the prediction buffer's first macro (MY, x 127.98 to 136.34, y 2.16 to
  44.16, pins on its east side) closes M1 to M4, and its own M6 straps at
  1.35 um take 372 of the 656 M6 tracks over it;
- the sensor keep-out (x 129.79 to 147.79, y 68.28 to 83.28) closes M1 to M4;
- the last edge-store pair (x 124.96 to 131.04 and 137.59 to 143.67, y 92.88
  to 109.68) closes M1 to M4 except in its channel.

The global route's report of that build lists 312 overflowing gcell
edges, 300 of them horizontal, and 257 of those lie at x 125 to 135 um, over
y 0 to 74 (125 of them at y 40 to 60, just above the buffer, and 65 at y 0 to
10, along the south edge). Of these, 80 are edges with a horizontal capacity
of 5 tracks or fewer, at the west edge of the buffer macro and of the
keep-out. Between the keep-out and the edge store (y 83 to 93) the report has
no overflow, so the dark top of the column in the figure is usage, not
overflow. Their nets
include ``pix_data`` port nets (280 of the 4,844 net entries) and clock leaf
nets. The routed wires that cross vertical lines, counted from the final DEF, show the squeeze. In the corridor between the top
of the prediction buffer and the keep-out (y 44.16 to 68.28) the horizontal
tracks are fuller at x 129 to 135 than anywhere else on that band:

=========== ================= ======================= =====================
Cut line    M2 signal, straps M4 signal of 502 tracks M6 signal, straps of
                                                      376 tracks
=========== ================= ======================= =====================
x = 110     146, 178 of 670   268                     155, 54
x = 129     222, 164          409                     263, 48
x = 132     271, 164          326                     282, 48
x = 135     200, 164          366                     239, 48
x = 150     160, 164          330                     227, 48
=========== ================= ======================= =====================

So the column is signal demand between the west half (the lanes and the
output writer's registers west of the buffer) and the east side (the
prediction buffer's channels and the ``pix_*`` pins above it), squeezed by the
macro and keep-out blockages. Power straps are a minor part in the corridor
(48 of 376 M6 tracks) and a large one only over the buffer macro itself. Of
the long wires in the 20 paths, those of group A run through it: the
``pix_ready`` tree from the east pin to the east data registers at x 100 to
171 has hops of 50 to 58 um across x 128 to 145. Groups B, C and D are local
(hops under 22 um, mostly under 5). Since group A loses at most 29% of its
delay to wire and its slack is set more by the clock tree than by this
corridor, we moved no macro or pin. The overflow also moves with placement
(222 to 553 overflowing edges over the five layouts, all with free tracks
left and 0 router violations).

Not done or not checked
-----------------------

- Group B's surplus hold padding is not fixed. Its cause is the gap between
  the global route's estimate of the clock arrival and the extracted one. A
  fix would correct the clock nets' estimate at that step, or defer hold
  repair on the input paths until after routing. Neither was tried.
- Group C's cause is in the RTL (``tap_crossbar.sv``, as above), and it stays
  the limit of the internal paths at about +18 to +25 ps. The RTL is frozen
  and was not changed for it.
- The synthesis aim is a ``set_max_delay`` on the tap crossbar's k0 and read-address
  registers in the synthesis script only. The layout, repair and sign-off
  still time these paths at 740 ps, so it is no path exception of the design.
- The routed netlist of b2 was proved equal to the RTL (``make equivalence``,
  exit 0). b3 and b5 were not proved. Sign-off's rtl, electrical, clocks and
  other checks were not run on the new netlists. Only ``design`` and
  ``bench``, which read the RTL alone, were run on this copy (both pass).
- b4's hold slack (+3.1 ps at sign-off) is positive but under the 10 ps repair
  margin. That is on the committed netlist.
- The congestion figure was not redrawn.
