Integration of the intra predictor
==================================

``intra_pred`` is handed to the chip as one hard block, a flat routed layout
of 252.72 x 168.48 um that holds its 34 SRAM macros and the voltage and
temperature sensor. The chip places it as a macro and connects its ports and
its supply. Block descriptors from the parser enter on the west edge.
Reconstruction writes the edge pixels back and takes the predicted pixels on
the east edge. The APB registers sit on the north edge over the west
corner, and the clocks, resets and scan ports on the south edge. The block
routes its signals on M1 to M7 and leaves every third M7 track to the chip's
buses, which may cross it from north to south. M8 and M9 carry power only,
and the chip feeds the block over its M9 straps.

What the ports do is specified in the interface document (Interface of the
intra predictor), and how the design works in the specification (Intra
predictor specification). These notes give what the chip's integration needs
to place, connect, time and test the block.

Figures are read from the routed layout of release 1.2 and its release run
release-3 (``make signoff`` with the release bars on a clean checkout of
commit 5ea8a25), unless a sentence or table names an earlier release:
release 1.1 with its whole run signoff-9 (commit 4b60045), or release 1.0
with its release run release-1 (commit 05ae2d6). The runs records describe
each run. Release-3 rebuilt the layout of run mend-1 (commit 4d40685) with
the same routed netlist, DEF and parasitics, so the section Clocks, which
gives mend-1's figures, holds for it, and its views equal the committed ones.
From release 1.1 on, every signal pin stays where the abstract of release 1.0
puts it, so
the chip can keep the block's placement and its routes to the pins: the
outline, the pins, the macros, the sensor, its keep-out, the power grid and
the reserved M7 tracks are those of release 1.0, and nothing at the block's
boundary has moved.

Outline
-------

The outline was fixed at RTL freeze (see the specification, section RTL
freeze). The die's origin is its lower-left corner and north is the top edge.
Every position below is in um in the block's own coordinates.

=============== =================== ===================
Figure          Die                 Core
=============== =================== ===================
width x height  252.72 x 168.48 um  248.40 x 164.16 um
area            42,578.3 um2        40,777.3 um2
origin          (0, 0)              (2.16, 2.16)
=============== =================== ===================

The SRAM macros and the sensor have no layout of their own, only their
abstracts, so they stand as empty cells in the block's GDS. The chip's GDS
merge must bring in their layouts, and sign-off's LVS of the block treated
them as black boxes.

Unit regions
------------

On main each unit of the block stands in a region of its own (specification,
section Floorplan): the lane array and its crossbar around the sensor's
keep-out in the middle, edge preparation in the north-west and around the
edge store, the neighbor stores beside the left store and in the line
buffer's channels, the output writer in the south and at the pixel pins,
filter intra in the south-west, the sequencer between filter intra and the
lane array. Release 1.1 had the lane array along the west edge and edge
preparation around the sensor. The outline, the pins, the macros, the
sensor, its keep-out, the power grid and the reserved M7 tracks are those of
release 1.0, and the abstract is unchanged, so nothing moves for the chip.
Inside the block, the layout's wires and its clock arrivals moved, so the
boundary timing model was rebuilt.

Pins
----

The block has 559 signal pins and the supply pins VDD and VSS. Each signal
pin is one rectangle on the die's edge, 0.084 um deep and 0.024 um wide, on
M4 on the east and west edges and on M5 on the north and south edges. The pin
script (flow/pins.tcl) gave each group a stretch of its edge in release 1.0,
and the pin placer ordered the pins inside it by the block's own wiring, not
by bit. For example ``wb_data[94]`` lies at y 144.588 and ``wb_data[95]`` at
y 107.436. Later layouts place every signal pin from a map of the 1.0
abstract (flow/pin_map.tcl), and a view check holds the rebuilt abstract to
that map, so no pin has moved since 1.0 (runs record footprint-1). We give
the pins of the routed layout's DEF by group.

====== =========== ==================================================== ===== =================== =====
Edge   Group       Ports                                                Layer Span along the edge Count
====== =========== ==================================================== ===== =================== =====
west   descriptors desc_valid, desc_ready, desc_data[63:0]              M4    y 0.780 to 167.628  66
east   pixels      pix_data[159:0], pix_valid, pix_ready                M4    y 46.188 to 62.700  162
east   pixel tags  pix_tag[15:0]                                        M4    y 52.332 to 63.180  16
east   writeback   wb_valid, wb_ready, wb_addr[23:0], wb_data[159:0]    M4    y 92.364 to 158.796 186
north  APB         apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],  M5    x 0.780 to 39.948   81
                   apb_pwdata[31:0], apb_prdata[31:0], apb_pready,
                   apb_pslverr
south  clocks and  clk, pclk, sens_clk, rst_n, presetn, sens_rst_n      M5    x 2.604 to 115.308  6
       resets
south  scan        scan_en, scan_mode, scan_in[19:0], scan_out[19:0]    M5    x 3.756 to 239.148  42
====== =========== ==================================================== ===== =================== =====

The stretches that the pin script allows are wider than the spans above. The
descriptors may take the whole west edge and the south group the whole south
edge. On the east edge the writeback takes the upper half (y 84.24 to 168.48)
and the pixels the part from 2 um above the prediction buffer to the half
(y 46.16 to 84.24), so that the output registers sit beside their pins. The
tags share that stretch with the other pixel pins and lie among them in this
layout. The APB pins keep to x 0 to 40 on the north edge. The scan pins are
listed by chain under Scan, and the single pins of the south edge are as
follows.

=========== ===== =========
Port        Dir   x (um)
=========== ===== =========
presetn     in    2.604
rst_n       in    2.700
sens_rst_n  in    2.796
scan_mode   in    3.756
pclk        in    9.420
sens_clk    in    21.708
scan_en     in    104.556
clk         in    115.308
=========== ===== =========

Every signal port that the design uses meets exactly one buffer inside the
block, which the port buffer hook (flow/port_buffers.tcl) keeps from placement
onward, and each clock port drives its clock tree. The constraints drive every
input with a BUFx4_ASAP7_75t_L and load every output with 10 fF, so a weaker
driver or a larger load at the chip is outside what was signed off. In
release-1 the structure check of sign-off found 26 inputs that the design does
not read (``apb_pwdata[7:1]``, ``apb_pwdata[31:16]``, ``desc_data[40:39]`` and
``desc_data[63]``), all of them listed with their reason in the sign-off
configuration. They have a pin and nothing behind it. The structure check of
release-3 found the same 26 listed inputs and nothing unlisted.

Reserved M7 tracks
------------------

M7 is a vertical layer. The floorplan script (flow/floorplan.tcl) reserves
every third track of the M7 track grid over the whole die, starting from the
first track, for the chip's buses. The block's router sees each reserved track
as a blockage one wire wide from the south edge to the north edge, so no
signal of the block lies on it.

====================== =============================================== ========================
Figure                 Value                                           Source
====================== =============================================== ========================
M7 pitch               0.064 um                                        technology LEF
M7 width and spacing   0.032 um and 0.032 um                           technology LEF
M7 track grid          first track at x 0.016, 3,949 tracks            the DEF's M7 TRACKS line
reserved tracks        x = 0.016 + 0.192 k for k = 0 to 1316 (1,317)   floorplan script and log
blockage               0.032 um wide, y 0 to 168.48                    floorplan script
M7 power straps        VSS at x = 2.224 + 1.344 k, VDD at x = 2.416 +  power grid script and
                       1.344 k for k = 0 to 184, 0.032 um wide         the DEF
====================== =============================================== ========================

Two free tracks lie between two reserved ones. The block's M7 power straps sit
midway between reserved tracks, so a pair takes 4 of every 14 free tracks, and
the block's M7 signals use the other 10. The layout check of the routed layout
(check ``m7_reserved``) found no signal shape on a reserved track among the
95,611 M7 shapes of the 142,047 routed nets in release-3. Its fault case, a
copy with one signal wire added on the reserved track at x 132.880, fails it
as it must.

The chip may run its buses across the block on the reserved tracks, from
the north edge to the south edge or part of the way. A chip wire there must be
one track wide (0.032 um) and centred on the track, because the block's
wires on the neighbouring tracks stand at exactly the minimum spacing of
0.032 um from it. The power straps stand 0.064 um from its edge. A chip wire
can't drop a via inside the outline, since the layers below M7 are the
block's.

The abstract (views/intra_pred.lef) is written by ``make views`` and shows the
reserved tracks free. On M7 it has obstructions only over the block's own
shapes and the unreserved tracks, kept at legal spacing from the reserved
ones, and its check fails when any M7 obstruction or pin shape overlaps a
reserved track or comes closer to it than the M7 spacing. This is the fix of
DR-12 in the design review (Design review). An abstract that blocked the
tracks would pass every check of the block and still stop the chip's buses.
The check (``make check-abstract``) passed in release-3, with the 1,317
reserved tracks clear and 1,316 M7 obstructions between them, and a chip net
routed on the reserved track at x 21.136 crossed the block with no
violation. Its fault case, an abstract with the whole of M7 obstructed,
failed it.

Note that the block's parasitics were extracted with the reserved tracks
empty. The coupling between a chip wire on a reserved track and the block's
wires on the neighbouring tracks is therefore not in the block's timing, and
the chip's timing must add it.

Power
-----

The block has one voltage domain with the nets VDD and VSS, and its supply
pins are the M9 straps of the power grid script (flow/pdn.tcl). The grid
below them, from the M1 and M2 rails to M8, is described in the specification
(section Power grid).

===== ===== ============ ============ ============================ ==================
Net   Layer Width (um)   Pitch (um)   Strap centres, x (um)        Extent, y (um)
===== ===== ============ ============ ============================ ==================
VSS   M9    1.6          21.6         6.16 + 21.6 k, k = 0 to 11   2.073 to 166.329
VDD   M9    1.6          21.6         9.36 + 21.6 k, k = 0 to 11   2.151 to 166.329
===== ===== ============ ============ ============================ ==================

A VDD strap stands 1.6 um east of its VSS strap. The straps end at the core's
edge, 2.16 um inside the die on the north and south sides, so the chip's grid
lands on them from above through V9, or with M9 of its own run onto them over
that margin. The VDD and VSS pins also hold small M7 squares on the north and
south edges, where the block's M7 straps reach the die's edge. The straps run
that far only to give their last via its end enclosure, and they are not
hook-up points.

The block takes a fixed share of the chip's drop budget. The specification's
limit gives it 3% of the supply on each rail inside its outline, measured
from its M9 pins, and the sensor's supply pins may see at most 1.5%, which
the project's own check reads from sign-off's voltage files. The chip's own
grid must therefore bring the M9 pins within its budget less 3%. Sign-off
computes the drop statically at the typical corner, for the power of the
workload bench, with each net fed at its 12 M9 pin shapes as ideal sources.
The worst drop of release-3 lies at register files of the edge store, at
(82.798, 101.424) on VDD (``gen_edge_store[1]``) and at (102.076, 100.656) on
VSS (``gen_edge_store[3]``), the same places as in release-1.

================================== ========= =============================== ========================
Figure                             Limit     release-3 (5ea8a25)             release-1 (05ae2d6)
================================== ========= =============================== ========================
static drop in the block, VDD      3%        2.09% (14.6 mV of 0.70 V)       2.08%
static drop in the block, VSS      3%        1.89% (13.2 mV)                 1.89%
drop at the sensor's supply pins   1.5%      VDD 0.32 mV, VSS 0.36 mV        0.05%
                                             (0.05%)
power in the workload              none      240.1 mW, 189.8 mW of it in     230.6 mW
                                             the macros
================================== ========= =============================== ========================

Clocks
------

The three clocks are asynchronous to each other, and each has its own port
and tree. Their constraints are in flow/constraints, one SDC a mode. Both
modes take 22 ps of setup and 8 ps of hold uncertainty.

=========== ========== =================== ============ ==================
Clock       Port       Functional period   Shift period Source
=========== ========== =================== ============ ==================
clk         clk        0.740 ns (1.35 GHz) 10 ns        core
pclk        pclk       10 ns               10 ns        APB
sens_clk    sens_clk   20 ns               10 ns        always-on domain
=========== ========== =================== ============ ==================

The tree builder bounds skew to 25 ps, and the SRAMs' and the sensor's clock
pins are sinks of the register trees like the flops. The port budgets below
count from the mean clock arrival at the block's registers, midway between
early and late, and sign-off's clocks check of run mend-1 (commit 4d40685)
gives that arrival at each corner with the constraints' driving cell on the
clock port.

========= =========== =========== ===========
Clock     SS (ps)     TT (ps)     FF (ps)
========= =========== =========== ===========
clk       381.2       273.9       213.2
pclk      227.2       165.1       128.9
sens_clk  164.5       121.6       96.4
========= =========== =========== ===========

A chip register that talks to the block on clk sees the budgets as given only
when its own clock arrives about as late as this mean, and any difference
comes out of the budget or adds to it. Sign-off found the 459 registers on
port paths of clk at most 16.4 ps (SS), 10.3 ps (TT) and 11.0 ps (FF) away
from the mean in run mend-1, against its limit of 37 ps. The farthest is a
writeback address register of the neighbor stores
(``u_neighbor_stores.beat_addr[23]``, 397.6 ps at SS against the mean of
381.2 ps), which is clocked late. The boundary Liberty views carry each
clock's latency at their corner for the chip's tree.

The clock report of the routed layout (``make check-final`` on run mend-1)
gives the spread over all register clock pins. It takes the late rising
arrival from the clock port with the constraints' derates, at the flow's two
corners, so its figures lie above sign-off's mean.

====== ========= ====== ======== ======== ========= =========
Corner Clock     Sinks  Min (ps) Max (ps) Mean (ps) Skew (ps)
====== ========= ====== ======== ======== ========= =========
SS     clk       21,949 399.2    437.7    415.3     38.5
SS     pclk      149    241.9    244.5    243.2     2.6
SS     sens_clk  84     176.6    178.5    177.2     2.0
FF     clk       21,949 216.1    251.8    230.3     35.7
FF     pclk      149    134.8    138.0    136.2     3.2
FF     sens_clk  84     102.5    103.6    103.2     1.1
====== ========= ====== ======== ======== ========= =========

The sinks of clk are 21,915 flops and the 34 SRAMs, whose clock pins lie
between 5.9 ps before and 15.3 ps after the flops' mean at SS, and between
12.1 ps before and 9.1 ps after it at FF. The sinks of sens_clk are 83 flops
and the sensor's clock pin. The spread of clk (38.5 ps at SS) lies above the
tree builder's 25 ps, and its cause was not traced sink by sink. Sign-off
counts skew over every pair of registers, clock-gate enables included, reads
37.3 ps in run mend-1, and sets no limit on that figure. The worst clock slew
at a register is 36.4 ps at TT, against sign-off's limit of 60 ps.

The views' own clock reports (build/views/reports) count from the block's
clock pins without the driving cell, at all three corners. In run mend-1
they put the mean arrival of clk at 383.2 ps (SS), 279.0 ps (TT) and
219.1 ps (FF), of pclk at 215.1, 158.7 and 125.9 ps, and of sens_clk at
151.7, 115.0 and 93.4 ps.

Resets
------

Each domain has its own active-low reset, asynchronous to every clock. Inside
the block it meets a two-flop synchronizer and then acts synchronously. The
resets may be asserted in any order and at any time, alone or together, and
each must stay low for at least 4 cycles of its own clock. The interface
document (section Clocks and resets) gives the full behaviour.

========== ============ =============================================================
Reset      Minimum low  What it resets alone
========== ============ =============================================================
rst_n      4 clk        The core returns to idle, and descriptors, groups and
                        writebacks in flight are lost. The stores no longer hold
                        valid pixels, so the next descriptor must start a tile.
                        BLOCKS and STATUS.ALARM return to 0.
presetn    4 pclk       Every APB register returns to its reset value, and
                        ``apb_pready`` stays low until the third rising edge of pclk
                        after presetn rises.
sens_rst_n 4 sens_clk   The sensor's enable and trim are held low, and COUNT and
                        VALID of SENSOR_CODE restart from 0.
========== ============ =============================================================

After any reset, every crossing between the domains sends its held data
again, so no reset order needs to be kept. The reset ports are timed as
unclocked inputs, with a maximum delay of 740 ps from each port and no hold
check. In scan mode the synchronized resets follow the reset ports
directly.

Port budgets
------------

The functional SDC gives each synchronous port a budget against the clock of
its own interface. An input delay is the part of the period that the chip
takes before the pin, and an output delay the part that the chip needs after
it, both counted from the mean clock arrival at the block's registers. Every
minimum delay is 0.

======== ===================================== ================= =================
Clock    Ports                                 Input delay (max) Output delay (max)
======== ===================================== ================= =================
clk      desc_valid, desc_data                 330 ps (44.6%)
clk      desc_ready                                              300 ps (40.5%)
clk      pix_ready                             370 ps (50.0%)
clk      pix_valid, pix_data, pix_tag                            300 ps (40.5%)
clk      wb_valid, wb_data, wb_addr            370 ps (50.0%)
clk      wb_ready                                                300 ps (40.5%)
clk      scan_in[17:0], scan_out[17:0]         300 ps (40.5%)    300 ps (40.5%)
pclk     apb_psel, apb_penable, apb_pwrite,    4.0 ns (40%)
         apb_paddr, apb_pwdata
pclk     apb_prdata, apb_pready, apb_pslverr                     4.0 ns (40%)
pclk     scan_in[18], scan_out[18]             300 ps (3%)       300 ps (3%)
sens_clk scan_in[19], scan_out[19]             300 ps (1.5%)     300 ps (1.5%)
======== ===================================== ================= =================

The remaining inputs have no clock. The resets have a maximum delay of 740 ps
and no hold check, as above. ``scan_en`` and ``scan_mode`` are held at 0 by
case analysis in the functional mode and at 1 in the shift mode, so they are
timed in neither. Inside the block, each path between two clocks is bounded to
740 ps with no hold check, and the wire from the sensor's alarm pin to the
first synchronizer stage to 100 ps.

The sign-off configuration holds the SDC to these budgets. Its
``[[timing.port]]`` entries give ``desc_*`` an input window of 0 to 0.330 ns,
``pix_*`` and ``wb_*`` 0 to 0.370 ns, ``apb_*`` 0 to 4.0 ns, and every one of
them an output window of 0 to 0.300 ns (4.0 ns for ``apb_*``), each with the
BUFx4_ASAP7_75t_L driver and 10 fF. The ``scan_*`` entry gives 0 to 0.300 ns in
the functional mode, and every port has 0 to 2.0 ns in the shift mode.
Sign-off fails the SDC if a minimum lies above the first number or a maximum
below the second.

The worst setup path of the functional mode lies inside the block in
release-3. It runs from the writeback beat's address register
(``u_neighbor_stores.beat_addr[9]``) into edge preparation's snoop compare
(``u_edge_prep.hit_stop[2]``) with 8.5 ps to spare. The worst output path
leaves 119.8 ps at SS (``desc_ready``). In release 1.1 the worst path ran
from the left store's read register into the DC sum of edge preparation
with 15.5 ps to spare, and in release-1 the worst
path ran from ``wb_data[3]`` into the writeback input register with 26.4 ps
to spare. The worst setup path of the shift mode is the alarm wire inside the
block (see Sensor).

================================= ========= ============= ============= =============
Slack                             Corner    release-3     signoff-9     release-1
================================= ========= ============= ============= =============
setup, functional                 SS        +8.5 ps       +15.5 ps      +26.4 ps
setup, shift                      SS        +71.1 ps      +55.9 ps      +55.0 ps
hold                              FF        +6.2 ps       +9.3 ps       +8.7 ps
================================= ========= ============= ============= =============

The worst hold path of release-3 is a scan path inside edge preparation's
above filter (``outer_interpolating[3][12]`` to the scan input of
``base[5][11]``).

Descriptor lead
---------------

The writeback loop's 16 cycles hold only for a block whose descriptor came
early enough (Interface of the intra predictor, section Descriptor lead). The
lead counts 10 quiet writeback cycles after the later of two cycles that the
block itself decides: the cycle in which the west port takes the descriptor
and the cycle in which the previous block's first group is transferred at
``pix_*``. The parser sees only the first, and reconstruction only the
second and the quiet cycles, so neither port can tell on its own whether a
block meets the rule, and the parser cannot guarantee it.

What each side can do is as follows.

* The parser presents every descriptor as soon as it is decoded and holds
  ``desc_valid`` until ``desc_ready``. It never holds back a descriptor with
  the wait bit until its neighbors' writeback has arrived. The sequencer's
  queue has two entries, so a descriptor is taken while the block ahead of
  it is still being prepared or predicted, and acceptance is then not the
  later of the two cycles.
* Reconstruction, which sees the first group of each block at ``pix_*``,
  keeps 10 quiet writeback cycles between that transfer and the last
  writeback beat that the next dependent block reads. For most blocks this
  holds by itself, because the last beat of a block comes after all of its
  groups and the residual, but for a 4 x 4 or 4 x 8 block the first group is
  the whole block.
* Where neither can be arranged, the bound that holds without any lead is 26
  cycles from the descriptor's acceptance to its first group, with a quiet
  writeback port (the interface's example).

Even under the rule, the design misses 16 cycles for 32 x 32 filter-intra
blocks (17 to 18 cycles) and for 64 x 64 smooth and Paeth blocks whose last
beat lands on their first pass (up to 22 with 8 lanes, 21 with 16), and no
bound under the rule is proved for the other blocks, as listed under
Estimates and open items.

Scan
----

Every register of the block is a scan flop, 22,127 in all, with no lockup
latch and no falling-edge flop. ``scan_en`` selects the scan input of every
flop and opens the clock gates through their test enable. ``scan_mode`` lets
the synchronized resets follow the reset ports. Both must be 0 in functional
operation. In shift, each clock port carries the tester's 10 ns shift clock.

The scan stitch (flow/scan_stitch.tcl) runs after the first global placement.
It splits the clk flops by x into 18 chains and keeps pclk and sens_clk on a
chain each, so that no chain crosses a clock domain. Each chain climbs the
west half of its group and comes down the east half, so that both its ends
lie near the south edge, where its ports are. The order inside a chain
follows the placement and changes with every layout. The lengths below are
those of the place stage's stitch log, and the scan trace of the routed
netlist finds the same.

===== ========= ===== ============ ============= =========
Chain Clock     Flops scan_in x    scan_out x    Inverting
===== ========= ===== ============ ============= =========
0     clk       1,217 7.116        9.900         yes
1     clk       1,218 19.884       22.092        no
2     clk       1,217 26.892       33.420        yes
3     clk       1,218 43.308       47.340        no
4     clk       1,217 48.780       57.516        yes
5     clk       1,218 60.492       65.004        no
6     clk       1,217 65.772       72.972        yes
7     clk       1,218 75.468       81.900        no
8     clk       1,217 84.204       90.540        yes
9     clk       1,218 92.940       98.604        no
10    clk       1,217 105.612      111.660       yes
11    clk       1,218 113.484      122.412       no
12    clk       1,217 136.332      188.748       yes
13    clk       1,218 154.668      165.228       no
14    clk       1,217 178.764      203.628       yes
15    clk       1,218 190.188      208.044       no
16    clk       1,217 205.836      222.156       yes
17    clk       1,218 225.708      239.148       no
18    pclk      149   8.652        12.108        yes
19    sens_clk  83    10.956       30.924        yes
===== ========= ===== ============ ============= =========

A full load takes 1,218 shift cycles, which is 12.18 us at the 10 ns shift
clock. Each flop passes its inverted output on, so a chain with an odd number
of flops inverts. In release 1.2 every chain of 1,217 flops and chains 18
and 19 invert, and the chains of 1,218 flops do not, so the tester must expect the inverse
of the input stream at the ``scan_out`` of an inverting chain. The count, and
with it the inversion, changes with each layout; the stitch log and the scan
trace give them.

The shift SDC times every chain at 10 ns with 2.0 ns (20%) of input and output
delay on the scan ports, against the clock of the chain's domain, and holds
the functional ports to the same budget against their interface's clock. The
scan shift simulation (tests/scan_shift) shifts a random stream through all
20 chains of the routed layout's netlist. In release-3 it ran 1,282 shift
cycles, no known bit left a chain before the chain was full, and every bit
after that came out as expected (64 or 65 bits on each chain of clk, 1,133 on
chain 18 and 1,199 on chain 19). With the scan input of chain 5's middle flop
tied low, it fails chain 5 alone, as it must. Sign-off times two modes,
functional and shift. No capture mode is constrained, and the simulation runs
no capture cycles.

Sensor
------

The sensor ``volt_temp_sensor`` (instance ``u_sensor``) is a 12 x 9 um black
box at (132.786, 71.280), near 55% of the core width and 45% of its height.
A 3 um ring around it (x 129.786 to 147.786, y 68.280 to 83.280) is closed to
cells and to M1 to M4 routing on every side, up to the sensor's edges. Its
signal pins are on M4 on its west side, and the wires come down onto them from
M5 and M6 over the ring. Its supply pins are M4 stripes, joined to the grid
above by via stacks, so it draws on the block's own VDD and VSS.

The sensor runs on ``sens_clk``, which comes from the chip's always-on clock
domain. While enabled, the sensor reports a code every 8 sensor clocks.
Software reads it in SENSOR_CODE and sets the enable and trim in SENSOR_CTRL.

What the sensor sees
~~~~~~~~~~~~~~~~~~~~

The lane array, its tap crossbar and the sensor interface surround the
sensor's keep-out, with lane cells on its west and east sides (specification,
section Floorplan). The power density of the routed layout under the
bench's sustained workload (cycles 2,001 to 46,000, TT, bins of about 10 um,
``make hotspot``) gives the sensor the figures below. They are the project's
own analysis, not a sign-off check, and count the cells' internal, switching
and leakage power, with the SRAMs at the specification's figures for the
drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power density (mW/mm2)
     - Release 1.1 (run hotspot-1)
     - Main (run hotspot-3, layout mend-1)
   * - Cells, mean over the core
     - 1,252
     - 1,255
   * - Cells, bins under the sensor and keep-out
     - 1,072 (0.86 of the mean, 0.27 of the peak)
     - 1,350 (1.08 of the mean, 0.35 of the peak)
   * - Cells, ring of bins within 10 um of the keep-out
     - 1,537 (1.23, 0.38)
     - 2,179 (1.74, 0.57)
   * - Cells, peak bin
     - 4,003 at (106.5, 17.6), output writer
     - 3,807 at (215.8, 58.6), output writer
   * - Cells and SRAMs at their drop figures, under the sensor
     - 1,399 (0.68 of the mean, 0.28 of the peak)
     - 1,677 (0.82, 0.34)

With the lane array around it, the sensor now sits on about the block's mean
cell density, and the ring around its keep-out draws 1.7 times the mean, where
release 1.1 put it over edge preparation at 0.86 of the mean. The hottest
bin lies in the output writer's registers, about 77 um east of the sensor,
and the next two in the lane array, 37 to 47 um east of it. The map is of power, not temperature: no thermal analysis
was run, and the SRAMs draw most of the block's power by their Liberty
(157 mW against 51 mW in the cells), so the die's temperature follows the
line buffer and the edge store more than the logic.

The droop alarm is an asynchronous level. Its first synchronizer stage sits at
the sensor's alarm pin, within 100 ps of wire, and the second stage stops lane
group and filter-intra cell issue directly. The interface document (section
Droop alarm) gives the latency and DR-2 in the design review the reason for it.

============================================ ========= ====================================
Figure                                       Limit     Measured
============================================ ========= ====================================
first cycle without lane group issue         3 cycles
first cycle without filter-intra cell issue  4 cycles
alarm to stall at the ports                  4 cycles  3 cycles (release-3), 4 (release-1)
minimum alarm width                          2 cycles
wire from the alarm pin to the first stage   100 ps    met with 71.1 ps to spare (release-3)
============================================ ========= ====================================

Cycles are clk cycles, counted from the first edge after the alarm rises. The
stall at the ports is the bench's ``alarm_stall_cycles``, the cycle of the
first missing group at ``pix_*`` less the 9 cycles of the issue pipeline, so
reconstruction sees the first missing group at most 13 cycles after the alarm.
In release-3 it was 3 cycles in the RTL bench, and sign-off's gate-level runs
of the synthesized and the routed netlist passed the alarm test from each of
their four start states (4 cycles in release-1). The wire's slack of 71.1 ps
is that of SS, and TT and FF leave 84.0 ps and 85.5 ps. STATUS.ALARM is set
from the synchronized alarm.

The sensor's views are written by the project and were not characterized. Its
LEF gives the outline, the pins and obstructions over M1 to M4. Its Liberty
views for SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) carry
the same numbers at every corner, 120 ps of setup and 40 ps of hold on the
inputs and 350 ps from the clock to ``code`` and ``code_valid``, and no arc on
the alarm. The constraints therefore give the sensor, like the SRAMs, twice the
usual derate. Its behavioral model (tb/models/volt_temp_sensor.sv) takes the
measured value and the alarm from a package of the testbench
(tb/sensor_env_pkg.sv).

Views
-----

``make views`` rebuilds the hand-off views into build/views/ from the final
stage alone (its database build/final/6_final.odb, with the GDS and the SPEF
beside it), the two SDCs and the sensor's views. It never rebuilds the
layout. The step is content stamped like the flow's stages, so it reruns only
when one of these changes. The abstract and the boundary Liberty are also
committed under views/, and a rebuild must reproduce them. In release-3 the
rebuilt check of sign-off compared the committed views with the rebuilt ones
and passed all four (the abstract and the SS, TT and FF Liberty). The
abstract of 1.2 is byte for byte that of 1.0 (runs record footprint-1), and
the pin map check found all 559 signal pins at their 1.0 shape.

======================================= ================================================
View                                    Content
======================================= ================================================
GDS                                     the final layout, with the SRAMs and the sensor
                                        as empty cells
routed netlist with power pins          for LVS at the chip
routed netlist without power pins       for timing
SPEF                                    the routed layout's, one for every corner, as
                                        one set of RC rules covers them all
SDC                                     the functional and the shift mode, as the block
                                        was signed off
abstract LEF (views/intra_pred.lef)     outline, signal pins, M9 supply pins,
                                        obstructions with the reserved M7 tracks free
boundary Liberty                        SS, TT and FF (views/intra_pred_ss.lib,
                                        views/intra_pred_tt.lib, views/intra_pred_ff.lib)
sensor views                            the LEF, the SS, TT and FF Liberty and the
                                        behavioral model with its package
======================================= ================================================

Each boundary Liberty view is written in a session with only its corner
loaded, from a copy of the functional SDC without the driving cell, so that
the chip's own drivers count once. Its clock pins carry the latency of their
trees at that corner. Its check compares, for every port, the setup and hold
requirement of the input paths and the clock-to-output delay of the output
paths with the flat routed timing at the same corner, within 2% or 2 ps,
whichever is larger. In release-3 all 1,050 values agreed at every corner,
the largest difference being 0.74 ps (clock to ``pix_data[13]`` at SS), and
its fault case, a model with the setup of ``desc_valid`` moved by 10 ps,
failed it.

Estimates and open items
------------------------

Some figures rest on estimates:

* The kit's SRAM views are typical-only. Paths to and from the SRAMs are
  timed at SS and FF with the typical numbers and 10% of derate, so their
  slack at those corners is an estimate.
* The sensor's views are the project's own and give the same numbers at every
  corner.
* One set of RC rules serves every corner, so the SPEF of each extraction
  corner has the same wire capacitance (269.7 pF at SS, TT and FF in
  release-3; 206.7 pF in release 1.1 and 147.5 pF in release-1).
* The SRAMs' and the sensor's power is only what their Liberty states, so the
  power and the drop are estimates. The drop is static, and dynamic drop and
  current density were not judged.
* The DRC deck ran on 89 of the die's 442 windows of 10 um in release-3, as
  sign-off draws them. The rest of the die was not checked. Inside those
  windows, 108,370 markers of 14 rules that stock blocks also break were not
  judged (92,172 in release 1.1, 83,643 of 13 rules in release-1).
* LVS traced the GDS's metal and vias to the cells' pins and extracted no
  device, with the SRAMs and the sensor as black boxes.
* The clock report reads one SPEF for both of its corners.

Still open:

* Release 1.2 is not signed off. The release run release-3 on commit 5ea8a25,
  which allows no open item, ended in SIGNOFF FAIL with 29 checks passed and
  the goals check failed on the writeback loop alone, the one row of
  signoff/pending, and the frozen, antenna, levels and faults checks not
  applicable. Every own check passed and each of their fault cases failed as
  it must (runs record release-3). No whole run without the release bars was
  made on this layout.
* The writeback loop's goal reads 21 cycles from the last writeback beat,
  against the specification's 16. Under the lead between a descriptor and the
  last beat that the interface states (Interface of the intra predictor,
  section Descriptor lead), the bench measures 14 to 16 cycles over its 12
  runs; the 21 comes from a directed case whose descriptors come too soon
  after the beat on purpose. Release 1.0 took 29 cycles.
* Two kinds of block miss the 16 cycles even under that lead (runs record
  lead-sweep-1, not one of sign-off's bench runs): a 32 x 32 filter-intra
  block takes 17 to 18 cycles after the last beat at every lead, and a
  64 x 64 smooth or Paeth block takes up to 22 when the last beat lands on
  its left column 10 to 18 cycles after its descriptor, or on its above row
  10 to 14 cycles after it. With the descriptor 20 or more cycles before the
  last beat, the sweep's 64 x 64 blocks took 13 to 15 cycles, but it held one
  pattern of neighbor beats, so that is no bound; the filter-intra figure
  held at every lead that it tried (10 to 24 cycles). The same test with
  LANES = 16 gives 18 and 21 cycles (runs record ports-1).
* No bound under the lead is proved for any other block. The rule assumes
  that edge preparation takes a block by the cycle after the previous
  block's first group, which is not proved either (specification, section
  Descriptor lead). Bench runs, 194 with 8 lanes and 447 with 16 (runs
  record ports-1), found no other block above 16 cycles.
* The rtl check passed in release-3 (7,995 s), but 35 of its 69,046 compare
  points rest on 64 random runs of 20,000 cycles rather than a proof
  (registers of the DC sum in edge preparation, such as
  ``u_edge_prep.u_dc.above_tail[10]``; 34 in release 1.1 and 144 in
  release-1). The rtl and
  equivalence checks compare the design with ``scan_en`` and ``scan_mode`` at
  0 and leave out the scan outputs, so only the scan shift simulation
  exercises the chains.
* The coupling of chip wires on the reserved M7 tracks to the block's wires is
  not in the block's timing (see Reserved M7 tracks).
* Hold at FF has 6.2 ps of slack in release-3, and setup at SS 8.5 ps, which
  leaves little for the chip's flat timing (9.3 and 15.5 ps in release 1.1,
  before the unit regions lengthened the wiring). The registers on the
  ports of clk are clocked up to 16.4 ps from the mean arrival (see Clocks).
* After a reset of the core alone, STATUS.ALARM keeps its rules only once
  CTRL has crossed again (Interface of the intra predictor, section APB
  registers), and a second reset of a crossing's destination within a few
  source cycles of the first can lose the resend, so the core would wait for
  the next CTRL write (runs record crossings-1).
* Seven mutants of sign-off's mutants check survive the testbench in
  release-3 (26 of 30 caught, 17 of 20 of control logic). Of the whole draw,
  0 and 2 change no port by a reading of the RTL (runs record mutants-4),
  20 holds edge preparation's clock gate open, which only the clock gate
  checks see and the mutant runs, simulating a netlist without the bound
  checks, leave out, and 26 is read by no input with 8 lanes (runs record
  mutants-6). Of the control draw, 90, 104 and 106 (105 in runs record
  mutants-5) survive with readings of the RTL and probes, not proofs, and 104
  has no cycle of margin.
