Intra predictor specification
=============================

``intra_pred`` computes the AV1 intra prediction for one decode core. It
takes one transform-block descriptor at a time from the parser, builds the
block's neighbor edge from the pixels that reconstruction writes back,
predicts the block in a row of pixel lanes or in the filter-intra engine,
and streams the prediction back to reconstruction. Pixels are 10 bits in
4:2:0, and blocks run from 4 x 4 to 64 x 64 in every AV1 transform shape.
The block is flat in ASAP7 at 1.35 GHz and holds 34 SRAM macros and the
voltage and temperature sensor. The ports, descriptor, tags, registers and
resets are specified in the interface document (Interface of the intra
predictor); this document explains how the design meets them.

Units
-----

=================== ====================== ========= ==================================================
Unit                Module                 Clock     Function
=================== ====================== ========= ==================================================
sequencer           descriptor_sequencer   clk       accepts descriptors, counts writebacks, schedules
                                                     preparation, issues lane groups and filter-intra
                                                     blocks, applies the alarm stall
neighbor stores     neighbor_stores        clk       writeback port, line buffer, left store, corner
                                                     store
edge preparation    edge_prep              clk       reads the neighbor stores, substitutes, filters,
                                                     upsamples, writes the edge store and side registers
tap crossbar        tap_crossbar           clk       per-lane tap indices, the 32-sample window read,
                                                     tap selection
pixel lanes         pixel_lane (x LANES)   clk       2-tap directional or 4-tap smooth arithmetic
Paeth and DC        paeth_dc               clk       Paeth selection per lane, DC broadcast
lane array          lane_array             clk       the crossbar, lanes and Paeth/DC as one pipeline
filter intra        filter_intra,          clk       recursive 4x2 cells, two a cycle
                    filter_cell
output writer       output_writer          clk       prediction buffer and east pixel port
registers           apb_regs               pclk      APB slave and the held-data crossings
sensor interface    sensor_ctrl            sens_clk  enable and trim out, code and valid in
wrappers            sram_128x64,           as used   one wrapper a macro type, the ICG and the
                    sram_32x46,                      synchronizer
                    sram_256x32,
                    regfile_32x46,
                    clock_gate, sync_2ff
=================== ====================== ========= ==================================================

LANES is the sizing parameter of ``intra_pred``. It may only be 8 or 16,
because a lane group must hold whole rows or a whole number of groups per
row for every block width (a 12-lane group in a 64-wide block takes the end
of one row and the start of the next, and its taps span 64 samples). The
top checks this at elaboration. The value chosen is given under Sizing
below.

How a block moves through the design
------------------------------------

A descriptor enters the sequencer's two-entry queue. The head block goes to
edge preparation as soon as a half of the edge store is free. If its wait
bit is set or it sits at a superblock origin, edge preparation keeps it until
every earlier block's last writeback beat has been written into the stores,
and redoes the part of its edge that later beats change (see Edge
preparation). Halves are used alternately, so edge preparation fills block
N + 1 while the lanes or the filter-intra engine read block N.

Edge preparation reads the above row from the line buffer, the left column
from the left store and the corner from the corner store, and builds the
block's edge as the AV1 specification defines it (section 7.11.2, intra
prediction process): substitution, then for directional blocks the corner
filter, the intra edge filter and upsampling. It writes the edge into its
half of the edge store and fills that half's side registers and DC value.

The sequencer then issues the block. A lane block is issued as groups of
LANES pixels, one group a cycle, in raster order or, for angles from 93 to
132 degrees, in column order. A filter-intra block is started in the
filter-intra engine, which issues its own cells. The output writer packs
the results into 16-pixel groups, puts them through the prediction buffer
and drives the east port. Reconstruction then writes the block's bottom row
and right column back into the stores.

Memories
--------

================== =================== ===== ====================================================
Store              Macro               Count Organisation
================== =================== ===== ====================================================
line buffer        fakeram7_128x64     12    4 banks by 16-pixel group, each bank 3 macros wide
                                             (160 of 192 bits), 128 words a bank
left store         fakeram_32x46       4     4 banks by 4-row word, 4 pixels a word (40 of 46
                                             bits)
edge store         fakeregfile_32x46   8     8 banks of 4-sample words, 16 words a half
prediction buffer  fakeram7_256x32     10    one 320-bit memory of 256 words, 2 groups a word
corner store       flops                     one pixel for each 4-pixel diagonal of the
                                             superblock and plane, and one saved pixel a plane
================== =================== ===== ====================================================

Every macro sits behind a wrapper. The kit's views of these macros are
typical-only, so their paths carry the 10% derate, and figures that rest on
them are estimates.

Line buffer
~~~~~~~~~~~

Group G of plane P is pixel columns 16G to 16G + 15. Its bank is G mod 4, and
its word is G / 4 for luma, 64 + G / 4 for Cb and 96 + G / 4 for Cr. The
line buffer therefore holds 4,096 luma and 2 x 2,048 chroma pixels. Each
column holds the last bottom-row pixel written back there.

A full 16-pixel row segment is a plain write. A 4- or 8-pixel segment reads
the group, merges the new pixels and writes it back in the next cycle, in
one two-cycle slot of its bank. Writeback takes priority over edge
preparation's reads, and a read of a group in the cycle after a write to it
returns the new data. The bank select and the read register sit beside the
macros, so only one 160-bit read bus and one write bus leave the array.

Left store
~~~~~~~~~~

Row R of the superblock (R = y mod 128 for luma, y mod 64 for chroma) is in
word R / 4, bank (R / 4) mod 4, at address (R / 16) for luma, 8 + (R / 16)
for Cb and 12 + (R / 16) for Cr. A 16-pixel column segment writes one word
in each bank in one cycle. Each row holds the last right-column pixel written
back in it, which is the left neighbor of the next block in that row of the
superblock, and across the superblock boundary the right column of the
superblock to the left.

Corner store
~~~~~~~~~~~~

The corner of the block at (x, y) is pixel (x - 1, y - 1). It lies on the
4-pixel diagonal d = ((x - X) - (y - Y)) / 4 of the superblock at (X, Y),
which runs from -31 to 31 for luma and from -15 to 15 for chroma. The corner
store keeps, for each diagonal, the pixel where the diagonal leaves the last
block written back, since a block's corner has often been overwritten in
both other stores when it is needed (the bottom-right quadrant of a
four-way split takes the first quadrant's last pixel, after the second and
third quadrants have written their edges). Every writeback beat of the
current superblock updates the diagonals that pass through its pixels at
column and row 3 mod 4. Beats of another superblock are ignored. The flops
take a beat's pixels at the end of the second cycle after its transfer, the
cycle after the snoop register. The read port already shows the new pixel in
that cycle, and the store flags the write to edge preparation when it falls on
the diagonal being read.

At a superblock origin the store is loaded once the origin block is
prepared: diagonal d > 0 from line-buffer column X + 4d - 1, which still holds
row Y - 1, diagonal d < 0 from left-store row Y - 4d - 1 (the right column
of the superblock to the left), and diagonal 0 from the saved pixel. The
saved pixel of each plane is taken from line-buffer column X + 127 (luma) or
X + 63 (chroma) in the same load, before the superblock's own bottom rows
overwrite it, and it is the corner of the next superblock to the right.

The origin block takes its own corner from the saved pixel, so it needs
nothing from the load and is reported done before the load starts. The load
reads the 8 line-buffer groups and left-store words of the superblock (4 for
chroma) one a cycle, after any beat that is already in the writeback input
register, and writeback is held (``wb_ready`` low) from the load's start until
its last read is in the command register. No beat of
the origin block can arrive that early, but the hold makes sure that a
boundary diagonal (w / 4 above, -h / 4 on the left) is never loaded from a
place that a beat of the new superblock has already overwritten. Each
diagonal also has a bit that a beat of the load's plane sets, and a load
response leaves such a diagonal alone. Edge preparation takes the next
block during the load. Its reads wait behind the load's reads, and its first
step, which takes the corner, waits until the cycle after the load is done.

Edge store and its layout
~~~~~~~~~~~~~~~~~~~~~~~~~

A block's edge is one line of samples, index k from 0 to 511 inside its
half. Sample k is in bank (k / 4) mod 8, word 16h + k / 32 of half h, at
bits 10(k mod 4) + 9 to 10(k mod 4). The corner is at k = 256, with the left
column running down from it and the above row running up:

=================== =========================================
Sample              Index k
=================== =========================================
AboveRow[a]         256 + 1 + a + upsample_above
LeftCol[l]          256 - 1 - l - upsample_left
=================== =========================================

Without upsampling AboveRow[-1] and LeftCol[-1] are both the corner at
256. With upsampling on a side, that side's index -2 is the corner and its
index -1 is the new half-sample next to it. A zone-2 block can therefore
take taps from both edges in one window.

Side registers
~~~~~~~~~~~~~~

Each half also has side registers, filled by edge preparation with the
substituted and unfiltered edge: LeftCol[0] to LeftCol[63], AboveRow[0] to
AboveRow[31] for the filter-intra engine, the corner, AboveRow[w - 1],
LeftCol[h - 1] and the DC value of the block.

Lanes and the tap window
------------------------

A lane group is the next LANES pixels of the block in its issue order.
Blocks narrower than LANES pack several rows into a group (several columns in
column order). For each lane the crossbar computes the pixel's row i and
column j, and from them the two taps of the AV1 directional formula as a
pair of neighboring samples E[k0] and E[k0 + 1] with the weight wt of
E[k0 + 1]:

- Zone 1 and the above branch of zone 2 take AboveRow[base] and
  AboveRow[base + 1], so k0 is the index of AboveRow[base] and wt is the
  shift. Zone 1 past maxBaseX takes AboveRow[maxBaseX] with wt = 0.
- Zone 3 and the left branch of zone 2 take LeftCol[base] and
  LeftCol[base + 1], which lie at k and k - 1, so k0 is the index of
  LeftCol[base + 1] and wt is 32 minus the shift.
- V_PRED and H_PRED take one sample with wt = 0.

The lane then computes (E[k0] (32 - wt) + E[k0 + 1] wt + 16) >> 5. Smooth
modes and Paeth take AboveRow[j] through the window and the rest from the
side registers. DC is broadcast.

The window is 32 samples, one word from each bank, starting at the lowest
k0 of the group rounded down to a multiple of 4. It holds a group whose taps
span at most 29 samples. The reference model counts the span of every group
over every directional mode and angle delta, every transform shape, every
upsampling and edge-filter case, and every lane group of the issue order
(``tap_span`` in the model package). The worst spans are as follows.

============================== ===== ==============================================
Lane order                     Span  Worst group
============================== ===== ==============================================
8 lanes, 93 to 132 by column   19    angle 93, 16x64, column 1, rows 40 to 47
16 lanes, 93 to 132 by column  19    angle 93, 8x32, column 0, rows 16 to 31
16 lanes, raster order only    67    angle 96, 16x64, the last row
============================== ===== ==============================================

Both lane counts fit the window, but only because angles from 93 to 132
degrees run in column order. In raster order the left taps of a 16-pixel row
spread over 67 samples. Smooth, Paeth and DC groups span at most 16.

Lane pipeline
~~~~~~~~~~~~~

===== ============================================================
Cycle Stage
===== ============================================================
t     sequencer issue register
t+1   tap register: edge-store read address from the group's lowest
      k0, lane 0's above and left sums, each lane's dx and dy multiples
t+2   edge-store read; each lane's k0 and shift
t+3   edge-store output register (the 32-sample window); each lane's
      offset in it, weight and swap
t+4   crossbar register: each lane's two samples, LeftCol[i], the
      folded weights, the corner, AboveRow[w-1], LeftCol[h-1], DC
t+5   lane operands: differences, radix-4 weight digits, base; Paeth
      distances
t+6   lane products summed to a sum word and a carry word; Paeth choice
t+7   final add, rounding and Paeth or lane select, ``out_valid``
t+8   output writer bypass register
t+9   east output register, ``pix_valid``
===== ============================================================

Each lane term w p + (256 - w) q is rewritten as 256 p + (256 - w)(q - p)
where w is over 128, so every weight fits four radix-4 digits and the
product stage needs no carry chain. DC passes through the lane as the base
alone.

The tap register is the one place where a group can wait. It holds its group
while the synchronized alarm is high, and it holds a group of a half that is
still in preparation until ``prep_clear`` has been high for a whole cycle and
the written mark covers the steps of the samples that the group reads with a
non-zero weight: the above step of its highest k0 + 1 (k0 alone where the
weight of E[k0 + 1] is 0, and maxBaseX past the edge) and the left step of its
lowest k0 (k0 + 1 where the weight of E[k0] is 0). The highest k0 is that of
the group's last lane in zone 1 and for the other classes, and that of the
first row's last column in zone 2. The tap register forms both one cycle ahead
of the lanes and keeps them as step numbers, so the hold compares registers
only. The top lane's above product and the group's first row and column are
kept one group ahead like lane 0's products, and the block's steps and the
constants of its shape are held from its first group, so a later group's read
step adds registers alone. A zone-2
group also waits for above step 0, which holds the corner. Smooth and Paeth
groups wait for the above steps of the AboveRow[j] that they read, and for the
side registers of the half, which are current once the first pass has sampled
its last step (a beat after that reaches them through the forward described
under Writeback loop).
Above step s holds k = 256 + 8s to 263 + 8s and left step s k = 248 - 8s to
255 - 8s, and each side's step is capped at the last step that side writes,
so that V_PRED, H_PRED and lanes past maxBaseX cannot hold a group for ever. A group read at
the edge that releases it takes the new words through the edge-store
forward. The issue register holds the next group behind it.

With 16 lanes this hold also costs cycles after a block's first group, which
the lane rate counts. Edge preparation writes the steps of a first pass or a
redo one a cycle, but a 16-lane group reads 16 new samples of its row, two
steps, so each later group of the first row (the first column in column
order) waits a cycle more than the one before it. A restart just above the
first group's steps adds a cycle, because the mark stands still while the
first redone step goes through the window and the filter. A block therefore
loses up to 4 cycles when its rows in issue order are 64 pixels long, 2 when
they are 32 and 1 when they are shorter. With 8 lanes a group reads one
step, so the groups keep pace with the mark, and only a block's second
lane group can wait, for one cycle, when a redo starts at its step (runs
record later-groups-1). In 168 bench runs with LANES =
16 (runs record ports-1), 11,355 blocks lost cycles this way: 9,977 lost 1,
969 lost 2, 352 lost 3 and 57 lost 4, the last all 64 x 64 SMOOTH_PRED and PAETH_PRED blocks. The
same tests with 8 lanes (seeds 1 to 14, 84 runs) lost none.

Edge preparation
----------------

Edge preparation streams the two edges side by side, 8 samples of each a
cycle, from the neighbor-store responses through a short queue per side.
For a block it reads the above groups from column x to x + above count - 1,
the left words from row y to y + left count - 1 and the corner, then
substitutes following the AV1 rules: a missing above row takes
the left column's first pixel, a missing left column takes the above row's
first pixel, both missing give 511 above and 513 left, and samples past a
count repeat the last available one. For directional blocks with the edge
filter enabled it then filters the corner (angles between 90 and 180 with w
+ h of at least 24), filters each present edge over min(w, count) + 1
samples plus h (above, angles below 90) or w (left, angles above 180), and
upsamples small blocks. Strength and upsampling follow from w + h, the edge
filter type and the angle's distance to 90 or 180 degrees, as in the AV1
specification. The DC value follows from the sums of AboveRow[0..w-1] and
LeftCol[0..h-1] and is computed by exact division.

Each side keeps a raw copy of its edge as the stores returned it, 9 groups
of 16 samples from the group of the block's first sample, and every step
takes its window from the copy. The stores are read once a block.

A block that waits for writebacks is prepared from what the stores hold when
it arrives, and edge preparation watches every writeback beat from the cycle
after the block's setup until it releases the block. Reads in the setup
cycle already wait behind a beat that is in the writeback input register, so
earlier beats need no watching. A beat lands on the block when it is in the
block's plane and is a row segment of row y - 1 that overlaps the above
count, or a column segment of column x - 1 that overlaps the left count
(rows modulo 256). At the end of its input-register cycle the beat's pixels
and its decoded hit go into the snoop register, and in the next cycle the
copy takes the pixels of the quarters (4 samples) that the beat holds. Each
quarter has a bit that a landing beat sets, and a store response leaves
such quarters alone, also in the snoop register's own cycle, because it may
answer a read taken before the beat's store write.

A landing beat restarts the steps in the snoop register's cycle from the
first one whose filter window reaches the beat, and that step issues in the
same cycle, since its window reads the copy in the next one. Both sides share
one step counter, so the reach is taken on k across both sides (a beat on
AboveRow[0] redoes left step 0 too). The rerun ends at the step after the
beat, or at the side's last step when the beat holds the last available
sample or the end sample, and a restart while steps are still pending lowers
the start and keeps the larger end. Steps in flight inside the range are
dropped and issued again. A beat whose steps are all still to come only
extends the pass. The DC value does not depend on the steps (see Writeback
loop). A beat that changes the corner in the corner store, an upsampled
side and a first pixel that fills a missing side redo the whole edge. A
changed corner is flagged a cycle after the snoop register, so its restart
comes a cycle later than that of the beat's landing on a side. Edge
preparation registers the corner and its multiple of six for the corner filter
from the store's read port in the same cycle, so the step 0 that the restart
issues takes the new pixel for the filtered and the unfiltered corner, and the
side registers take it from that step.

Edge preparation shows a written mark, the number of steps from step 0 whose
results are at the edge-store pins. A restart sets it back to the first
redone step in the snoop register's cycle, and once the redo has written the
end of its range the mark returns to its earlier height. The edge store
forwards a word that is read at the edge it is written, so a read in the
cycle in which a step counts in the mark sees that step. The sequencer counts
last beats in the writeback input register and releases the block with
``prep_clear`` in the next cycle, and ``prep_done`` rises when the last step
has passed the filter's first stage.

Filter intra
------------

The filter-intra engine takes its operands from the side registers of its
half. A cell of 4 x 2 pixels takes seven neighbors (the corner-side pixel, four
above and two left) and computes its eight pixels with the selected mode's
taps, rounding and clipping. A cell can issue once its left and upper
neighbors are done. Its result returns to the operand registers through a
bypass, so the loop from a cell's result to the issue of its right and lower
neighbors is 3 cycles.

The engine has two cell pipelines (``filter_cell``), one for the even and one
for the odd cell rows, and each issues one ready cell a cycle. A pipeline
forms the odd multiples of the seven neighbors in its first stage, reduces
the mode's taps to a carry-save pair in the second and adds, rounds and clips
in the third. The dependency wavefront of a 32 x 32 block is 23 cells long, so
66 cycles is the floor at 3 cycles a cell; the list schedule finishes the 128
cells in 83 cycles from the start. A patch of two cells, one above the other,
leaves as a 4 x 4 group once its lower (odd-row) cell is done, so at most one
patch a cycle goes to the output writer.

Output writer
-------------

The prediction buffer is one 320-bit memory of 256 words, run as a FIFO of
two groups a word. It is written and read in alternate cycles, so the lanes
and the east port both run at one group a cycle whatever the back-pressure.
A two-group write register in front of the memory, a queue of four groups
behind it and a bypass when the buffer is empty keep its latency out of the
writeback loop. With 16 lanes, whose lanes fill an
east group in every cycle, the east port can still stay idle for one cycle
after a stall that sends the groups through the buffer (32 of 10,444 blocks
in stress runs with LANES = 16, runs record ports-1).

The tags of buffered groups are rebuilt from a FIFO of 64 blocks and, for
filter-intra groups, a FIFO of 128 patch indices beside the buffer. The
output writer tells the sequencer and the filter-intra engine to stop issuing
when 24 or fewer of the 512 group slots are free, counting the groups on
their way in, when the block FIFO holds more than 36 blocks, or when the
patch FIFO holds more than 100 patches. The margins of 24 groups, 28 blocks
and 28 patches take what is already on its way when issue stops. While
``pix_ready`` is low, issue therefore goes on until the buffer holds 488
groups, 37 blocks or 101 patches, whichever comes first. A stream of 4 x 4
blocks stops with 37 blocks in the buffer, and one of 32 x 32 filter-intra
blocks during the second block, with 101 patches in it.

Sequencer and the droop alarm
-----------------------------

The sequencer counts the last writeback beats and compares the count with
each block's position in the descriptor stream. A lane block that waits for
writebacks or sits at a superblock origin issues
as soon as its half is staged, and the lanes hold each of its groups in the tap register as
described under Lane pipeline. A DC block does the same, and its groups wait
there for the DC value. The
start register of a filter-intra block loads in the cycle in which edge
preparation settles, a cycle before ``prep_done``, because the engine reads
only side registers, and the last step has written them by then. The alarm's first
synchronizer stage sits at the sensor's alarm pin, with a maximum delay of
0.1 ns on that wire, and its second stage stops the issue register directly
through a buffer tree, with no register between. The synchronized alarm also
gates the issue register's output, so a group already loaded is held back
rather than issued, and issues once the alarm falls. It stops the tap register
in the same way. An alarm just after an
edge is caught at the next edge, or one later when the first stage resolves
low, so the first cycle without lane issue starts at most 3 core cycles after
the alarm (4 for filter-intra cells). Assertions in the sequencer check that
no group issues while the synchronized alarm is high and that the held group
is the one issued next. The APB status bit is set from the synchronized core-domain alarm.

Clocks, resets and crossings
----------------------------

=========== ========= ================ =======================================
Clock       Port      Period           Source
=========== ========= ================ =======================================
clk         clk       0.740 ns         core
pclk        pclk      10 ns            APB
sens_clk    sens_clk  20 ns            always-on domain
=========== ========= ================ =======================================

Each multi-bit crossing is held data qualified by a synchronized toggle, and
the receiver acknowledges with a toggle of its own before the sender loads
the next value: CTRL from pclk to clk, STATUS and BLOCKS from clk to pclk,
SENSOR_CTRL from pclk to sens_clk, and SENSOR_CODE from sens_clk to pclk.
While a transfer is open, from the request toggle until its acknowledge is
back, the sender changes neither the held bits nor the request, and this
holds through its own reset, which loads the reset value only after that.
So the held bits are stable at every receiver edge that may load them, which
the 0.74 ns bound below relies on, and a bound check in every crossing
asserts it in simulation. After its own reset a receiver keeps an alive level
low until the sender has seen it low, and loads nothing until then. The
sender sends its current value after its own reset and as soon as it sees
alive high again. The receiver also gives a valid flag, low from its reset
until a value has arrived, and the core's RUN is CTRL.RUN and that flag, so a
core reset alone never runs on the crossing's reset value. How long the core
then waits for CTRL is given in the Interface of the intra predictor, section
Clocks and resets. The alarm is a single asynchronous bit into clk. Each
crossing has a maximum delay of 0.74 ns, and the alarm wire 0.1 ns.

A clear of STATUS.ALARM travels as a 4-bit count of clears in the CTRL
transfer, and the core echoes the last count it received in the STATUS
transfer. The core clears its alarm flag whenever the count it receives
changes, so the crossing may skip counts. The first count after a core reset
only sets the echo. The register file shows ALARM only while the echo equals
its own count. Until CTRL has crossed after a core reset the echo is 0, and a
clear written meanwhile arrives as that first count, which gives the limit on
STATUS.ALARM after a core reset stated in the Interface of the intra
predictor, section APB registers. A status word sent before a clear reached the core is
replaced within 10 clk plus 9 pclk cycles of the write (13 clk plus 12 pclk
with late synchronizers, about 13 pclk cycles): the CTRL transfer in flight
closes and the new count crosses, and then the STATUS transfer in flight
closes and the new echo crosses. An APB write takes at least 2 pclk cycles,
so the count is at most 7 ahead of any echo still shown, and it cannot come
round to a stale echo in 16 values.

No ASAP7 scan flop has an asynchronous reset, so each reset is synchronized
into its clock by two flops and used synchronously. In scan mode the
synchronized resets follow the reset ports directly.

Clock gates use the kit's ICG behind ``clock_gate``, with the test enable on
``scan_en``. They stop the lane array, the filter-intra engine and edge
preparation when these are idle.

Sensor
------

The sensor is the black box ``volt_temp_sensor``, 12 x 9 um with signal pins
on M4. Its pins are ``clk``, ``enable``, ``trim[7:0]``, ``code[9:0]``,
``code_valid``, ``alarm``, ``VDD`` and ``VSS``. Its Liberty gives 120 ps of
setup and 40 ps of hold on the inputs and 350 ps from the clock to code and
valid at every corner, and no arc on the alarm. Its behavioral model reports
a code every 8 sensor clocks while enabled, and its alarm and measured value
come from a package of the testbench. Its center is at 55% of the core width
and 45% of its height, a 3 um ring around it is closed to cells and to M1 to
M4 routing up to the sensor's edges, and no cell rail enters the ring. The
router reaches the signal pins from M5, over the ring, by a via onto each
pin. Its supply pins join the M8 and M9 straps by via stacks.

Timing budget
-------------

At SS, 0.63 V and 100 C the period is 740 ps. Uncertainty takes 22 ps, flop
clock-to-output and setup about 90 ps, the scan mux 18 ps, and 5% OCV on
data and on the unshared clock path about 50 ps. That leaves about 560 ps of
logic a stage. The SRAMs' 218 ps access (240 ps derated) and 50 ps setup
leave about 400 ps on a path from or to a macro, so every macro output is
registered before the crossbar or any arithmetic. Hold is checked at FF with
8 ps uncertainty.

Writeback loop
--------------

The writeback loop runs from the last writeback beat of a block to the
dependent block's first group at ``pix_*``, and its budget is 16 cycles.

=============================================== ===== =============
Stage                                           Lanes Filter intra
=============================================== ===== =============
writeback input register and bypass             2     2
substitution and strength filter                2     1
upsampling and edge-store write                 1
edge-store read and output register             2
operand load                                          1
crossbar                                        1
lane arithmetic, or two cell loops              3     6
output writer bypass and east output register   2     2
sequencer decision                              1     1
margin                                          2     3
=============================================== ===== =============

The design does not meet this budget yet. The table below sets the loops
measured on the frozen RTL beside the budget. They come from the bench runs of
commit d69605f, test +test=workload +seed=1 (lane blocks B and C of the runs
record wbloop-3, 26 and 25 cycles) and test +test=filter +seed=5 (filter-intra
blocks 4, 8 and 16 wide, 20 and 21 cycles), traced cycle by cycle.

=============================================== ===== ============= ==================== ========================
Stage                                           Lanes Filter intra  Measured, lanes B, C Measured, filter D to F
=============================================== ===== ============= ==================== ========================
writeback input register and bypass             2     2             1 to 2               2
substitution and strength filter                2     1             7 (redone steps)     3 to 5 (redone steps)
upsampling and edge-store write                 1
stores read again                                                   5                    3 to 4
edge-store read and output register             2                   2
operand load                                          1                                  1
crossbar                                        1                   1
lane arithmetic, or two cell loops              3     6             3                    6
tap register and second lane group                                  2
output writer bypass and east output register   2     2             2                    2
sequencer decision (with prep_done)             1     1             2                    2
margin                                          2     3
total                                           16    16            25 to 26             20 to 21
=============================================== ===== ============= ==================== ========================

A late beat restarts the steps by reading both sides from the stores again,
which costs the request, the three-cycle latency and the queue (3 to 5
cycles), and the steps are then redone one a cycle (3 to 7 cycles) against
the budget's 3. The lane pipeline also holds two stages that have no budget
row, the tap register and the second lane group of an east group with 8
lanes, so the lane margin is spent before edge preparation adds a cycle. The
bench's worst loop, 27 cycles, is a block at a superblock origin: it redoes no
step, but waits 13 cycles for the corner-store load that edge preparation runs
before it reports the block done. Blocks whose edge was already complete take
14 cycles (lanes) and 13 (filter intra), which is the floor of the present
pipeline. The DR-3 check, which measures every block width and plane, finds
up to 29 cycles (a 32-wide luma block), and that is the figure that sign-off
judges (run release-1). A third design of edge preparation, with a raw copy of
the edge, reached 18 cycles on the testbench but was never timing-closed or
merged (runs record, wbloop-3).

The figures above are those of the frozen RTL. The raw copy, the restart in
the snoop register's cycle, the corner-store load after ``prep_done`` and the
tap-register hold described in this document were built again on it (runs
record, wbloop-4). The loop of that design, cycle by cycle, is as follows.
Cycle 1 is the cycle in which the last beat sits in the writeback input
register, the first cycle that the bench counts, and n is the number of redone
steps up to the last step that the first east group waits for. With 8 lanes
the first east group holds two lane groups, issued in t and t + 1, so it
reaches the east output register in t + 10.

===================== ============================================================
Cycle                 Lane block (directional, smooth, Paeth) with n redone steps
===================== ============================================================
1                     writeback input register, beat decoded
2                     snoop register, first redone step issued
1 + p                 redone step p issued (p = 1 to n)
2 + n                 window register of the last redone step
3 + n                 filter first stage
4 + n                 result at the edge-store pins, mark covers it, the held
                      first lane group leaves the tap register (t+1)
5 + n                 edge-store read (t+2), forwarded from the write
6 + n                 edge-store output register (t+3)
7 + n                 crossbar register (t+4)
8 + n to 10 + n       lane operands, products, final add (t+5 to t+7)
11 + n                second lane group out, east group assembled (t+8)
12 + n                output writer bypass register (t+9)
13 + n                east output register (t+10)
===================== ============================================================

A lane block therefore takes 13 + n cycles, and 12 when the beat lands on no
step that its first group waits for (the group leaves the tap register once
``prep_clear`` has been seen for a full cycle, in cycle 3). The budget holds
for n up to 3.

The other kinds of block, as built:

- A filter-intra block of any width. Its start register loads in the cycle
  in which edge preparation settles, which is the cycle after the last redone
  step's substitution, and the engine then takes 10 cycles to the east port
  (operand load, two cell loops of 3, the patch register, bypass and east
  register). Its first patch is cells (0, 0) and (1, 0) at every width, so
  the width changes only how many steps are redone. The bench measures 14,
  15, 16 and 12 cycles for blocks 4, 8, 16 and 32 wide (bench run of commit
  3b17d13, test +test=filter +seed=5).
- A DC block. Each side keeps a partial sum for every 4 samples of
  AboveRow[0..w - 1] or LeftCol[0..h - 1] (review finding R3-6), rewritten in
  the cycle in which a response or the snoop register writes those samples
  into the copy. The unit that holds the last available sample counts only up
  to that sample, and the tail adds the sample w - valid times (h - valid on
  the left) as one product. The total is the sum of the parts, so a beat and a
  redone step can never both count. The parts are written at the end of the
  snoop register's cycle (2), the sums of four parts and the tail products are
  registered in cycle 3, the total in 4, the shifted and scaled quotient in 5,
  and the side register takes the exact quotient at the end of cycle 6. A DC
  block that waits for writebacks issues as soon as its half is staged, like
  the other lane blocks, and its group leaves the tap register once both sides
  are read in and no part was written in the two cycles before (cycle 5), so
  its crossbar register loads the new value in cycle 7 and the block takes 14
  cycles. Bench run bench3 measures 14 cycles on 9 of the 20 DC and CFL blocks
  that the directed tests measure, and 16 to 18 on the R3-6 cases of
  ``wbloop_edges`` with an early or same-cycle last beat, where edge
  preparation takes the block around the beat and the first pass's reads are
  in the loop.
- A block at a superblock origin. It takes its corner from the saved pixel and
  the corner-store load follows its settling, so its loop is that of its mode.
  The 64-wide luma blocks of the DR-3 check, which are mostly origin blocks,
  measure 12 cycles.

Which first groups keep n within 3. A step holds 8 samples on one side, and
each side starts a step at its first sample. The first east group of every
block starts at step 0 of the side or sides that it reads, and the reference
model finds that it touches at most 3 steps of a side: over every run of the
bench its span (lowest k0 to highest k0 + 1 with a non-zero weight, over both
lane groups) is 16 to 18 samples and its steps 3 (figures
``first_group_span``, ``first_group_steps`` and ``redo_steps``), and the bench
fails a run in which n exceeds 3. A beat that lands anywhere on the side then
redoes at most the 3 steps that the group reads, so a lane block's loop is at
most 16 cycles by the table above. The tap register holds each group only for the samples
that it reads with a non-zero weight (review finding R3-13), so a lane block
whose edge was complete before the beat's descriptor meets this bound. The
bench fails every run in which a loop exceeds 16 cycles.

The side registers take a landing beat a cycle after the snoop register
(review finding R3-11). In that cycle LeftCol[i] or AboveRow[i] takes the
beat's pixel for every i below the side's available count that the beat holds,
every entry at or past the count takes the last available sample when the
beat holds it, a missing side takes the first pixel of the only present side
when the beat holds it (the corner of such a block too), and AboveRow[w - 1]
and LeftCol[h - 1] follow the same rules. The forward takes priority over a
step sampled in the same cycle, whose window was read before the beat reached
the copy, and every later step reads the copy with the beat and writes the same
values. A group releases at the earliest in the cycle after the snoop register
and reads the side registers two cycles after its release, so a smooth or Paeth
block takes 13 + n cycles like a directional one. A corner that moves in the
corner store reaches the side registers only through the redone steps, so
smooth and Paeth groups of that block wait for ``prep_done``. A 16 x 16
PAETH_PRED block whose corner moves in a beat two cycles before a last beat
that lands on its edge therefore takes 17 cycles (runs record corner-race-1).

Bench run bench2 on the commit that holds these two changes measures every
smooth and Paeth loop at 16 cycles or fewer, and the slowest directional loops
at 17 to 20 cycles. Those of ``wbloop_edges`` and ``wbloop_hold`` are 16-wide
blocks of the R3-9 and R4-1 sweeps, whose first pass is still reading the
stores when the last beat arrives (the case of review finding R4-2). The first
pass's reads and the steps after them are then in the loop, and the 13 + n
count does not apply. A block traced from ``wbloop_hold`` (16 x 16 D67_PRED,
accepted by edge preparation a cycle before the last beat) had its first
responses 3 to 6 cycles after the beat and left the tap register in cycle 11.
The two 8-wide D67_PRED blocks at 17 cycles, one in ``filter`` seed 5 and one
in ``wbloop_edges``, are traced under Descriptor lead below.

Descriptor lead
~~~~~~~~~~~~~~~

The 13 + n count and the DC and filter-intra figures above start from a first
pass that has read the stores before the last beat. The interface states the
lead that this takes as a condition on the west port (Interface of the intra
predictor, section Descriptor lead), L = 10 quiet writeback cycles counted
after the later of the descriptor's acceptance and the previous block's first
group. Here we derive it and hold it against the bench.

With edge preparation idle and the stores free, a block accepted in cycle a
moves as follows.

============= ================================================================
Cycle         Step
============= ================================================================
a             west port transfer
a + 1         west port register, pushed into the queue at the end of the cycle
a + 2         head of the queue, taken by edge preparation (``prep_valid`` with
              edge preparation idle and the half free)
a + 3         setup, first request on each side (above to the line buffer,
              left to the left store)
a + 2 + g     request for group g of each side, one a cycle (g = 1 to G)
a + 5 + g     response of group g, written into the copy and the DC parts
              (command register, macro, read register)
a + 6         first step, issued in the cycle of the response that completes
              its window
============= ================================================================

G is the number of 16-sample groups that a side reads, (4 x quarter +
min(count, w + h) + 15) / 16, at most 8. The block then needs the following
lead of the descriptor over the last beat.

============================== ============================== ========== =====
Block                          Last thing the first group     First      Lead
                               waits for                      group
============================== ============================== ========== =====
lane block whose first group   step 2, issued in a + 8        a + 20     4
reads 16 samples of each side
(V_PRED 16 x 16)
lane block at quarter 3        step 2, issued in a + 9        a + 21     5
DC block, G groups             DC parts of group G, written   a + 17 + G G + 1
                               in a + 5 + G
filter intra 32 x 32           step 4 and every response,     a + 22     6
                               in a + 10
smooth or Paeth 64 x 64        the first pass's last step,    a + 26     10
                               step 8, issued in a + 14
============================== ============================== ========== =====

A lane group leaves 12 cycles after its last step issues (the table above,
13 + n from the beat), a DC group 12 cycles after the last write of its parts,
and a filter-intra block's first patch 10 cycles after edge preparation
settles. The smooth and Paeth blocks set L, because their groups wait for the
whole first pass.

Writeback has priority over these reads. A request is refused in the cycle
after a row beat's transfer (line buffer) or a column beat's transfer (left
store), in the second cycle after a 4- or 8-pixel row segment (its merge
write), and while a corner-store load runs. Each of these shows at the port as
a transfer or as ``wb_ready`` low, so a quiet cycle (``wb_ready`` high,
``wb_valid`` low) leaves both stores free in the next cycle, and the interface
counts the lead in quiet cycles. The exception is the cycle in which a
corner-store load starts, which can be quiet while the load refuses the next
request. The count does not leave it out, so a load that starts inside the
count costs one request slot that the rule does not see.

The count starts after the previous block's first group at the earliest,
because edge preparation holds that block with the wait bit until its own last
owed beat and takes the next block only after it. In every block of the bench
runs and sweeps below (15,838) edge preparation took the block by the later of
a + 2 and the cycle after the previous block's first group, but this is not
proved. With every cycle quiet, the tenth quiet cycle is a + 10, and the
smooth block's first group in a + 26 is exactly 16 cycles later.

Bench runs of commit eaeab3e (the 12 runs of ``design.json`` in the
simulator, registers starting at 0) give the loops below against the
acceptance lead, the cycles from the descriptor's transfer to the last beat's.
The lead and the quiet count were printed by a copy of the testbench that is
not in the repository. Four runs measure loops: ``workload`` seed 1 (1,000),
``filter`` seed 5 (2,601), ``wbloop_edges`` seed 11 (270) and ``wbloop_hold``
seed 12 (222).

============== ====== ======== =========
Lead, cycles   Loops  Slowest  Over 16
============== ====== ======== =========
1              5      20       5
2              7      20       7
3              15     19       13
4              7      19       7
5              7      19       5
6              9      19       7
7              7      19       5
8              5      19       5
9              4      19       4
10             3      18       3
11 to 20       29     17       13
21 or more     3,995  17       2
============== ====== ======== =========

No acceptance lead alone is enough. The loops over 16 with a lead of 11 to 16
cycles are 16 x 16 D203_PRED and D67_PRED blocks of ``wbloop_hold`` whose
descriptor came during a stream of 4-pixel row segments, each of which holds
the line buffer for two cycles. The traced block 204 (D203_PRED, lead 16) was
taken by edge preparation 14 cycles before the beat, had its above request
refused in every cycle until the beat, and left 17 cycles after it. Counted in
quiet cycles before the beat, the same loops sort as follows.

============== ====== ======== =========
Quiet cycles   Loops  Slowest  Over 16
============== ====== ======== =========
0              1,523  20       74
1 to 3         303    16       0
4 to 9         958    17       1
10 or more     1,309  17       1
============== ====== ======== =========

Every loop over 16 with a quiet cycle before the beat is an 8 x 8 D67_PRED
block (below). The rule of the interface, with the loop counted from the later
of the last beat and the tenth quiet cycle, holds for every block with the wait
bit, ``pix_ready`` high and no alarm (10,135 blocks) but one of those two
(``wbloop_edges`` block 337). On the bench runs alone it would hold from
L = 4, apart from 8 x 8 D67_PRED blocks.

Two scratch sweeps on the same commit, also not in the repository, place the
target of a quad (the blocks of the ``wbloop_*`` tests) at leads of 0 to 14
cycles, and 10 to 37 for the 64-wide smooth, Paeth and DC blocks. The last
beat is the north-east neighbor's, whose own 16-pixel beats (2, 2, 4 and 8 for
targets 8, 16, 32 and 64 wide) come just before it, so they also fall inside
the lead.

================================ ============ ============== ===========
Target                           Loop at      Smallest lead  Loop at a
                                 lead 1       at 16 or less  long lead
================================ ============ ============== ===========
V_PRED, D67_PRED 16 x 16;        19           4              16
V_PRED 8 x 8
V_PRED, D67_PRED 32 x 32         19           6              15
D67_PRED 8 x 8                   20           none           17
DC_PRED 8 x 8, 16 x 16           17           3              14
DC_PRED 32 x 32                  18           5              14
DC_PRED 64 x 64                  20           9              14
filter intra 8 x 8               18           4              15
filter intra 16 x 16             19           4              16
filter intra 32 x 32             21           none           17
SMOOTH_PRED, PAETH_PRED 8 x 8,   19           4              16
16 x 16
SMOOTH_PRED, PAETH_PRED 32 x 32  21           10             15
SMOOTH_PRED, PAETH_PRED 64 x 64  25           16             13
================================ ============ ============== ===========

The interface rule holds for every sweep block but the two rows marked none.
With L = 9 it fails on the 64-wide smooth and Paeth blocks accepted in the last
beat's cycle, which leave 26 cycles after their acceptance, as derived. The
jump of these blocks from 13 cycles at a lead of 16 to 19 at a lead of 14,
where the neighbor's beats fall inside the first pass, was not traced.

Two design misses do not depend on the lead.

- An 8 x 8 D67_PRED block takes 17 cycles at every lead, with n = 3. In the traced sweep block (lead 14) the last beat restarts the
  pass at step 0, the held group leaves the tap register once the mark covers
  3 steps, and it reaches the port a cycle later than 13 + n. The cause was
  not found. The two 17-cycle loops of the bench runs are this case.
- A 32 x 32 filter-intra block whose last beat lands at the start of its edge
  redoes all 5 steps, settles 7 cycles after the beat and sends its first
  patch 10 cycles later, 17 cycles. The filter-intra budget gives substitution
  a single cycle, and the DR-3 figure of 12 for this width comes from beats
  that land on no step.

Starting the first pass from the descriptor queue (the other fix of review
finding R4-2) saves the west port register and queue cycles, so requests could
go out in a + 1 and L would fall from 10 to 8 quiet cycles. It would also let
the count start at acceptance while edge preparation still holds the previous
block, but only with a second raw copy of each side, its beat quarters and DC
parts (about 3,300 flops), and a snoop that writes landing beats into both
copies. It does not help a block whose descriptor comes during a dense
writeback stream, because its reads still wait for free store cycles, and
every loop over 16 of the bench runs but the two D67_PRED blocks is of that
kind. We built neither change.

On the RTL of release 1.1 (commit 9f27bec) the 8 x 8 D67_PRED miss is gone
(write register removed, design review finding R4-2), and every loop of the
12 bench runs is within 16 cycles under the rule. Run lead-sweep-1 sweeps the
lead of larger blocks from 10 to 24 cycles (test ``lead_large``, not one of
the bench runs of sign-off). A 32 x 32 filter-intra block takes 17 to 18
cycles after the last beat at every lead, the second miss above. A 64 x 64
smooth or Paeth block takes 21 to 22 cycles when the last beat lands on its
left column with a lead of 10 to 18 cycles, or on its above row with a lead
of 10 to 14, and 13 to 15 at longer leads. Traces of one block of each kind
(runs record lead-sweep-1) show the cause. The filter-intra block redoes
every step of its edge, five, written in cycles 5 to 9 after the beat, and
its engine starts after the last and reaches the port 9 cycles later. The
64 x 64 block's first pass was not yet ready when the neighbor's beats came,
so its first group waited for the whole redone pass (nine cycles of steps),
where at a longer lead it issued while the later steps were redone; the
derivation of L above does not count that wait. Both stay open with the loop goal.

Floorplan
---------

The outline is a 3:2 rectangle, long side east to west, fixed at RTL freeze
(section RTL freeze). The data flow is a U. Writeback enters in the east and
is written into the line buffer and the left store beside it, edge
preparation works between those stores and the edge store, the tap crossbar
and the lanes sit under the edge store around the sensor, and the prediction
leaves in the east again through the output writer and the prediction buffer.
Macros, sensor and pins are placed by script, and every unit of the netlist
has a fence of its own that keeps its cells in its region.

Macros and pins
~~~~~~~~~~~~~~~

The table gives the macros' places on the frozen outline, in die coordinates.

=================================== ================================ ===============================
Store                               Place (um)                       Arrangement
=================================== ================================ ===============================
line buffer                         x 113 to 251, y 121 to 166       2 rows of 3 MY/R0 pairs
left store                          x 236 to 251, y 95 to 119        2 stacked pairs
edge store                          x 67 to 144, y 93 to 110         one row of 4 pairs
prediction buffer                   x 128 to 251, y 2 to 44          one row of 5 pairs
sensor                              x 133 to 145, y 71 to 80         keep-out x 130 to 148, y 68 to 83
=================================== ================================ ===============================

The floorplan script derives these from the plan's positions on its
210.6 x 140.4 um core, scaled to the core in use. Pins are on the west
(descriptors, spread over the whole edge), the east (writeback from y 92 to
159, pixels from y 46 to 63, so that the output registers can sit above the
prediction buffer), the north (APB, x 1 to 40) and the south (clocks, resets,
scan). Macros are placed in R0 or MY, and every macro's pin edge faces a
channel. Neighbouring pairs stand 10 sites (0.54 um) apart and stacked rows
at least 0.5 um, because the macros' obstructions reach their edges and
abutted macros break the M1 to M4 spacing. Rows closer than 3 um to a macro
in x or 2 um in y are cut, so the channels between macro pairs are left to
the router, and the core holds about 27,000 um2 of rows outside the macros
and the keep-out.

Signals use M1 to M7. Every third M7 track is left to the chip's buses: the
block's router sees a blockage there, and the abstract keeps those tracks
clear, with obstructions only for the block's own shapes. M8 and M9 carry
power only, and the block is fed over its M9 pins.

Unit regions
~~~~~~~~~~~~

Synthesis names every cell after its module, so the first level of its name
gives its unit. Every unit has a fence, a region that holds all of its cells
and no other cell during global and detailed placement. The small modules go
with the unit that they serve: the alarm's synchronizer and the sensor's
crossings with the sensor interface, the core reset synchronizer with the
sequencer, the APB crossings and reset synchronizer with the APB registers,
each clock gate with the unit that it gates, and the edge store's wrappers
with the lane array, whose tap crossbar reads them. Of the netlist of release
1.2, 3,789 gates and 34 registers sit at the top between units, and each
joins the fence of the unit that drives it.

A cell that layout adds joins a fence before each placement step: a port
buffer the fence nearest its pin, any other cell the fence that it stands in
or the nearest one. After global placement every port buffer is moved onto
its pin, and legalization puts it on the nearest row of its fence. The
writeback pins face the left store and the line buffer, so their buffers
stand in the neighbor stores' fence 20 to 60 um from the pin. Once the cells are placed, the fences are lifted: timing repair takes
back every buffer that it tries inside a fence, and the tree builder keeps
its buffers out of every fence (runs record regions-1). Legalization then
moves a unit's cells by a few um at most, and the layout check holds each
unit to its region on the placed and on the routed layout.

The regions tile the rows of the core. Each is sized for about 70% of its
free rows at global placement from the cells that its unit had in the placed
layout of release 1.1 (run regions-0, the same netlist with unit names and no
regions), because the whole core is at that density there. The table gives
the boxes in die coordinates and the placer's own figures of run regions-6
at global placement.

.. list-table::
   :header-rows: 1
   :widths: 14 50 10 10 10

   * - Region
     - Boxes (x1 y1 x2 y2, um)
     - Cells um2
     - Free um2
     - Density
   * - lane array
     - 90 46 119 90.9; 119 46 129.79 70; 119 81 129.79 90.9; 129.79 46 205 90.9 (with the edge store's wrappers)
     - 3,284
     - 4,731
     - 69%
   * - sensor interface
     - 119 70 129.79 81, at the sensor's pins
     - 70
     - 117
     - 60%
   * - sequencer
     - 70 46 90 76
     - 418
     - 598
     - 70%
   * - output writer
     - 50 2.16 125 46; 205 46 250.56 70
     - 2,971
     - 4,356
     - 68%
   * - filter intra
     - 2.16 2.16 50 46; 2.16 46 70 70
     - 2,561
     - 3,713
     - 69%
   * - edge preparation
     - 2.16 70 70 90.9; 70 76 90 90.9; 2.16 90.9 64 111.7; 2.16 111.7 110.08 152; 22 152 110.08 166.32; 110.08 111.7 146.7 118.96; 146.7 90.9 205 118.96
     - 7,366
     - 10,451
     - 70%
   * - neighbor stores
     - 205 70 232.6 118.96; 232.6 70 250.56 93.04; and the line buffer's channels 129.8 118.96 141.8 166.32, 175.8 118.96 187.8 166.32, 221.8 118.96 233.8 166.32
     - 1,733
     - 2,562
     - 68%
   * - APB
     - 2.16 152 22 166.32
     - 100
     - 283
     - 35%

The free area counts the rows inside the boxes outside macros, blockages and
taps. The figures are at global placement, before the clock tree, hold and
repair buffers, which add about a fifth to the cell area by the end, so every
region but APB ends near 85% of its rows. Tiling all rows leaves no fence any
headroom at that point, which is one reason the fences are lifted once the
cells are placed.

Wires between regions
~~~~~~~~~~~~~~~~~~~~~

The regions follow the data flow. The distances are the largest Manhattan
distance between the nearest edges of the two regions that a register pair
on the bus can be given, and the delays are estimates for buffered M4 and M5
wire at SS (about 0.6 ps/um).

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Bus
     - Bits
     - From, to
     - Distance
     - Wire delay
   * - writeback pins to beat register
     - 184
     - east pins, neighbor stores
     - 20 to 60
     - under 40
   * - line buffer read register
     - 160
     - neighbor stores, edge preparation
     - 0 (abut)
     - under 20
   * - left store read register
     - 160
     - neighbor stores, edge preparation
     - 0 to 140
     - under 90
   * - edge-store writes
     - 8 x 46
     - edge preparation, edge store
     - 0 to 25
     - under 20
   * - edge-store reads to crossbar
     - 8 x 46
     - edge store, lane array
     - 0 (abut)
     - under 20
   * - edge-store read address
     - 40
     - lane array, edge store
     - 0 (abut)
     - under 20
   * - descriptor fields to crossbar
     - 64
     - sequencer, lane array
     - 0 (abut)
     - under 20
   * - side registers to lanes
     - 1,920
     - edge preparation, lane array
     - 0 to 115
     - under 70
   * - substituted edge to filter intra
     - 800
     - edge preparation, filter intra
     - 0 (abut)
     - under 20
   * - lane results to output writer
     - 96
     - lane array, output writer
     - 0 (abut)
     - under 20
   * - filter-intra patches to writer
     - 160
     - filter intra, output writer
     - 0 to 155
     - under 95
   * - output writer to pixel registers
     - 176
     - output writer, its east box
     - 80 to 125
     - under 75
   * - descriptor pins to sequencer
     - 66
     - west pins, sequencer
     - up to 160
     - about 96
   * - alarm to first stage
     - 1
     - sensor pin, sensor interface
     - under 15
     - under 10

The edge preparation region wraps the edge store, so its own paths between
the west and the east belt cross at the edge store's east end, between the
sensor's keep-out and the line buffer, where the global router finds the
most crowded gcells (runs record regions-1). Two paths need the regions to
abut. The sequencer's issue register drives the tap crossbar's edge-store
read address through 23 to 26 cells and 630 to 640 ps of logic (runs record
setup-1, group C), so the sequencer sits beside the lane array and under the
edge store. The lanes' results reach the east pixel registers within one
cycle of wire along the south of the lane array. The descriptor pins are
spread over the whole west edge and their port buffers sit at the pins, so
the 330 ps input budget leaves about 350 ps for the wire to the descriptor
registers.

Scan chains are stitched by location after the first global placement, one
set of chains for each clock, so a chain crosses region borders wherever
its registers do. Shift runs at 100 MHz and the chains' hold is repaired with
the rest.

Sizing
------

LANES started at 16 and is set from the cell count of the first full
synthesis, to come nearest 80,000 placed cells. That synthesis (commit 67846c1)
counted 106,950 cells at 16 lanes and 93,337 at 8, so LANES is 8, the bottom
of its range. Only the lane array scales with LANES (about 33,600 cells at 16
lanes).

The plan's 80,000 cells were a first estimate, and the block does not come
near it even at 8 lanes. The frozen RTL synthesizes to 92,880 standard cells
and 35 macros, and the routed layout of run signoff-3 holds about 108,500
standard cells with the taps, the clock tree, the port buffers and the setup
and hold repair. The corrected planned size is therefore about 93,000
synthesized and 108,000 placed cells at 8 lanes. Nothing was padded or cut to
move the count.

The table gives the synthesized netlist of the frozen RTL by unit. It is
written by scripts/unit_cells.py from the flat netlist and the synthesis
report, whose totals it must equal. Registers and macros carry their unit's
name. A gate without one is counted with the unit whose registers, macros or
ports it feeds, or with the single unit that feeds it where it feeds several,
and otherwise between units. The register counts are exact and the gate
counts follow that rule.

================= ==================== ====== ========= ========
Unit              Module                Cells Registers Area um2
================= ==================== ====== ========= ========
u_edge_prep       edge_prep            28,135     5,409  3,906.4
u_output_writer   output_writer        18,637     4,193  2,624.0
u_lane_array      lane_array           16,992     2,926  2,532.7
u_filter_intra    filter_intra         15,331     3,194  2,306.7
u_neighbor_stores neighbor_stores       9,695     2,325  1,456.0
u_sequencer       descriptor_sequencer  2,462       583    341.3
u_*_crossing      held_data_crossing      625       186     92.3
u_apb_regs        apb_regs                201        45     27.1
gen_edge_store    regfile_32x46           416         0     18.2
u_sensor_ctrl     sensor_ctrl             115        39     17.3
u_*_sync          sync_2ff                 14         8      2.6
u_*_clock_gate    clock_gate               13         0      1.8
top               intra_pred              212        34     24.6
between units     (none)                   32         0      3.7
macros            fakeram7_128x64          12         0  4,127.8
macros            fakeram7_256x32          10         0  3,439.9
macros            fakeram_32x46             4         0    247.2
macros            fakeregfile_32x46         8         0    659.3
macros            volt_temp_sensor          1         0    108.0
Total                                  92,915    18,942 21,937.1
================= ==================== ====== ========= ========

Edge preparation is the largest unit. It holds the two side streams with
their windows, filters and upsampling, the DC sum and the writeback snoop.
The output writer's registers are the two-group buffers on each side of the
prediction buffer and the tags, and filter intra holds its operand stores and
two cell pipelines.

The fifth design of edge preparation (runs records wbloop-4 and wbloop-5)
adds the raw copy, the snoop register, the quarter bits, the tap-register
hold on the steps that a group reads, the forward into the side registers and
the DC sum from partial sums of the copy. Synthesized by the same script from
commit 774fedf (the netlist of run flow-s10), the design has 24,506 more cells
than the frozen RTL, 18,652 of them in edge preparation:

================= ==================== ======= ========= ========
Unit              Module                 Cells Registers Area um2
================= ==================== ======= ========= ========
u_edge_prep       edge_prep             46,787     7,958  6,575.9
u_lane_array      lane_array            19,383     3,157  2,804.7
u_output_writer   output_writer         18,943     4,193  2,647.9
u_filter_intra    filter_intra          15,549     3,194  2,331.4
u_neighbor_stores neighbor_stores       10,449     2,387  1,542.0
u_sequencer       descriptor_sequencer   2,466       598    345.7
gen_edge_store    regfile_32x46          2,545       328    338.8
u_*_crossing      held_data_crossing       625       186     92.3
u_apb_regs        apb_regs                 201        45     27.1
u_sensor_ctrl     sensor_ctrl              114        39     17.3
u_*_sync          sync_2ff                  13         8      2.6
u_*_clock_gate    clock_gate                12         0      1.7
top               intra_pred               205        34     24.2
between units     (none)                    94         0     12.3
macros            fakeram7_128x64           12         0  4,127.8
macros            fakeram7_256x32           10         0  3,439.9
macros            fakeram_32x46              4         0    247.2
macros            fakeregfile_32x46          8         0    659.3
macros            volt_temp_sensor           1         0    108.0
Total                                  117,421    22,127 25,346.1
================= ==================== ======= ========= ========

The edge store's wrappers grow by the forward of a word read at the edge at
which it is written. On the frozen outline the design reaches 71% utilization
in the flow's final report (run flow-s10), and 70.97% of the core with
138,668 placed cells in the layout check of the whole run signoff-9 (commit
4b60045), against 61.2% for the frozen RTL. Release 1.2, with the unit
regions and the mends below, reaches 70.93% with 135,857 placed cells (run
release-3).

Since release 1.1, synthesis keeps every module's name in the cells that it
builds while it still optimizes across the modules' borders, and writes the
netlist flat. On the RTL of release 1.1 that gave the same 117,421 cells
(117,386 standard cells and 35 macros) of the same types as before, proved
equal to the RTL. With the zero tail of the DC value (runs record
fourstate-1, commit 73d376c) it gave 118,645 cells. With the corner-store
forwarding and the crossing and ALARM clear mends (runs records corner-race-1
and crossings-1) synthesis gives 117,454 cells, 117,419 of them standard
cells, by the table below (``make sizing``, commit 4d40685), in which the
gates count by their names.

================= ==================== ======= ========= ========
Unit              Module                 Cells Registers Area um2
================= ==================== ======= ========= ========
u_edge_prep       edge_prep             47,350     7,958  6,669.8
u_lane_array      lane_array            19,652     3,157  2,817.9
u_output_writer   output_writer         18,064     4,193  2,574.8
u_filter_intra    filter_intra          15,447     3,194  2,338.4
u_neighbor_stores neighbor_stores       10,471     2,387  1,544.3
u_sequencer       descriptor_sequencer   2,503       598    348.9
gen_edge_store    regfile_32x46          2,553       328    345.3
u_s*_crossing     held_data_crossing       601       174     87.6
u_apb_regs        apb_regs                 216        48     29.4
u_sensor_ctrl     sensor_ctrl              115        39     17.3
u_*_sync          sync_2ff                  13         8      2.6
u_*_clock_gate    clock_gate                11         0      1.6
top               intra_pred               306        63     38.5
between units     (none)                   117         0     13.9
macros            fakeram7_128x64           12         0  4,127.8
macros            fakeram7_256x32           10         0  3,439.9
macros            fakeram_32x46              4         0    247.2
macros            fakeregfile_32x46          8         0    659.3
macros            volt_temp_sensor           1         0    108.0
Total                                  117,454    22,147 25,412.4
================= ==================== ======= ========= ========

With 8 lanes an east group holds two lane groups. The output writer sends it
once its second lane group is done, so the second lane group of a group
issued in cycle t leaves in cycle t + 9 and the first in t + 10.

The plan's first estimate of 9,600 um2 of cells gave a core of 212 x 141 um at
62% utilization. The trial netlist had about 13,100 um2 of cells with the
8,930 um2 of macros, so the trial placement used the 3:2 core that gave about
62% for it, 239.76 x 159.84 um.

RTL freeze
----------

The RTL is frozen at commit da4e422. Later changes need a reason from a
report, a review or a failing test, and are recorded in the runs record. The
frozen netlist has 92,915 cells after synthesis, 18,942 of them registers.

The outline follows from the frozen netlist's routed trial on the trial core
(run freeze-1), which placed 15,730 um2 of cells, 168 um2 of taps and
9,043 um2 of macros, 24,941 um2 in all. At 62% that needs 40,227 um2 of core.
The die, the core and the macros all sit on a 2.16 um grid (a multiple of the
row height and the M4 pitch), and the core lies 2.16 um inside the die. The
3:2 dies on that grid nearest the target are 246.24 x 164.16 um (core 38,668
um2, 64.5%) and 252.72 x 168.48 um (core 40,777 um2, 61.2%), so the outline is
the second:

=============== =================== ===================
Figure          Die                 Core
=============== =================== ===================
width x height  252.72 x 168.48 um  248.40 x 164.16 um
area            42,578.3 um2        40,777.3 um2
origin          (0, 0)              (2.16, 2.16)
=============== =================== ===================

The die area to lock is ``die_area_um2 = 42578.3``. The outline stays as
frozen whatever the RTL adds later, because chip integration places the block
from it. The layout check therefore holds the die and the core to the boxes
above and reports the utilization that a run reaches on them, with no bound
of its own. On this outline the routed
layout reaches 60.9% (run signoff-2), a little below the estimate, because
the larger core needs less timing repair.

Clock tree
----------

The tree builder builds one tree for each clock, with a skew bound of 25 ps
that includes a reserve for routing. The SRAMs' and the sensor's clock pins
are sinks of the register tree like the flops, and the clock report of the
final layout puts the SRAM clock pins within 10 ps of the flops' mean
arrival. After the tree, the constraints are read again, so that the port
budgets count from the registers' mean arrival, and setup and hold are
repaired on the built tree with a hold margin of 10 ps. Clock wires are
estimated as M5 wires before routing. Sign-off counts skew over every pair
of registers, including the clock-gate enables, which ``report_clock_skew``
reports as much larger figures; the project's clock report gives insertion
delay and skew over register clock pins per clock and corner.

Power grid
----------

The block is fed over its M9 straps. Each level has VSS and VDD straps:

====== =========== ================== ==========================================
Layer  Direction   Width, pitch (um)  Purpose
====== =========== ================== ==========================================
M1, M2 horizontal  0.018, 0.54        cell rails
M5     vertical    0.216, 5.4         rails to M6; 0.12 at 1.35 over macros
M6     horizontal  0.288, 5.4         VSS and VDD half a pitch apart; 0.288 at
                                      1.35 over macros
M7     vertical    0.032, 1.344       one track wide, midway between reserved
                                      tracks, to the die's edge
M8     horizontal  1.2, 5.4           over the M6 strap of the same net
M9     vertical    1.6, 21.6          the block's supply pins
====== =========== ================== ==========================================

Each M8 strap lies over an M6 strap of its net, so the current goes straight
down the via stacks at every M7 strap, and the one-track M7 straps never carry
it sideways. The SRAMs draw most of the power (190 of 230 mW in the workload
by their Liberty, about 8 mW for each register file of the edge store), so
each macro has M5 and M6 straps of its own that join its M4 pin stripes many
times over. The vias from M6 to M7 and from M8 to M9 take a wider cut pitch,
because the default via arrays break the cut spacing.
