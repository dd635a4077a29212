Interface of the intra predictor
================================

``intra_pred`` takes block descriptors on its west port, reconstructed edge
pixels on its east writeback port, and sends predicted pixels out of its east
pixel port. Software reaches its control, status and sensor registers over
APB. This document gives everything that is seen at the ports, and it is the
reference for the testbench and the reference model.

Pixels are 10 bits. Plane 0 is luma, planes 1 and 2 are the 4:2:0 chroma
planes. Positions are plane coordinates inside the tile, so a chroma
position is half the luma position. A tile is at most 4,096 luma pixels
wide. Superblocks are 128 x 128 luma pixels, which is 64 x 64 in each
chroma plane.

Ports
-----

Every port of the core domain is sampled and driven by a register at the
boundary. A transfer on a valid/ready port takes place on a rising edge of
``clk`` where both are high. Once valid is high it stays high, with its data
unchanged, until the transfer. Ready may change in any cycle.

============== ===== ====== ==============================================
Port           Dir   Width  Function
============== ===== ====== ==============================================
clk            in    1      core clock, 1.35 GHz
rst_n          in    1      core reset, active low
pclk           in    1      APB clock, 100 MHz
presetn        in    1      APB reset, active low
sens_clk       in    1      sensor clock, 50 MHz, from the always-on domain
sens_rst_n     in    1      sensor interface reset, active low
desc_valid     in    1      descriptor valid
desc_ready     out   1      descriptor accepted when high with valid
desc_data      in    64     block descriptor
pix_valid      out   1      pixel group valid
pix_ready      in    1      reconstruction takes the group
pix_data       out   160    16 predicted pixels, pixel p in bits 10p+9:10p
pix_tag        out   16     block, position and shape of the group
wb_valid       in    1      writeback beat valid
wb_ready       out   1      writeback beat accepted
wb_data        in    160    up to 16 reconstructed pixels, as pix_data
wb_addr        in    24     segment address and last-beat flag
apb_psel       in    1      APB select
apb_penable    in    1      APB enable
apb_pwrite     in    1      APB write
apb_paddr      in    12     APB byte address
apb_pwdata     in    32     APB write data
apb_prdata     out   32     APB read data
apb_pready     out   1      APB ready
apb_pslverr    out   1      APB error
scan_en        in    1      scan shift enable
scan_mode      in    1      scan test mode
scan_in        in    20     scan chain inputs
scan_out       out   20     scan chain outputs
============== ===== ====== ==============================================

The input and output delays that the block is timed with at each synchronous
port are listed in the integration notes (Integration of the intra predictor,
section Port budgets).

``scan_en`` and ``scan_mode`` must be 0 in functional operation. In scan
shift every clock port carries the 100 MHz shift clock. Chains 0 to 17 hold
the ``clk`` domain, chain 18 the ``pclk`` domain and chain 19 the
``sens_clk`` domain.

Block descriptor
----------------

One descriptor describes one transform block of one plane, in the order in
which the bitstream decodes them.

======= ==================== ==================================================
Bits    Field                Meaning
======= ==================== ==================================================
1:0     plane                0 luma, 1 Cb, 2 Cr (3 is not used)
4:2     width                log2 of the width minus 2 (4 to 64 pixels)
7:5     height               log2 of the height minus 2
11:8    mode                 prediction mode, table below
14:12   angle delta          two's complement, -3 to 3
17:15   filter-intra mode    0 to 4, used with mode 14
18      edge filter type     1 when the above or left block uses a smooth mode
19      edge filter enable   the sequence header's enable_intra_edge_filter
20      wait                 prepare only after every earlier block's writeback
30:21   x                    block column divided by 4
40:31   y                    block row divided by 4
48:41   above count          above-row pixels available, 0 to 128
56:49   left count           left-column pixels available, 0 to 128
62:57   block tag            returned in pix_tag
63      reserved             0
======= ==================== ==================================================

Width and height form one of the AV1 transform sizes (aspect ratio at most
4:1). Luma blocks are at most 64 x 64 and chroma blocks at most 32 x 32. A
block's column and row are multiples of its width and height up to 16.

===== ================== ==========================================
Mode  Name               Prediction
===== ================== ==========================================
0     DC_PRED            DC
1     V_PRED             directional, 90 degrees
2     H_PRED             directional, 180 degrees
3     D45_PRED           directional, 45 degrees
4     D135_PRED          directional, 135 degrees
5     D113_PRED          directional, 113 degrees
6     D157_PRED          directional, 157 degrees
7     D203_PRED          directional, 203 degrees
8     D67_PRED           directional, 67 degrees
9     SMOOTH_PRED        smooth
10    SMOOTH_V_PRED      smooth, vertical
11    SMOOTH_H_PRED      smooth, horizontal
12    PAETH_PRED         Paeth
13    UV_CFL_PRED        DC, for chroma from luma downstream
14    filter intra       recursive filter intra, luma only, up to 32 x 32
===== ================== ==========================================

The prediction of each block is the one that the AV1 Bitstream and Decoding
Process Specification gives in section 7.11.2 (intra prediction process),
for a bit depth of 10, with the neighbor availability given by the two
counts. The above count is the number of pixels of the row above the block,
from the block's own column onward, that the decoder may read. It is 0
when the row above is not available (haveAbove is 0). Otherwise it is the
specification's aboveLimit minus the block's column plus 1, which folds
haveAboveRt and the right edge of the frame into one number. The left
count is defined in the same way from leftLimit, down the column to the left
of the block. So AboveRow[i] for i from 0 to w+h-1 is the pixel of the row
above at column x + min(i, above count - 1), and LeftCol[i] is the pixel of
the left column at row y + min(i, left count - 1). The corner pixel is read
when both counts are non-zero. The numbers of pixels that the edge filter
takes, which the specification derives from the frame edge, are min(w,
above count) and min(h, left count) here.

The descriptor's mode 14 stands for use_filter_intra equal to 1 with the
given filter-intra mode. Mode 13 predicts exactly as mode 0.

The wait bit must be set when any neighbor pixel that the block reads
belongs to a block whose writeback may not have arrived yet. A block with
the bit clear may be prepared while earlier writebacks are still arriving.
A block at the origin of a superblock always finishes its preparation after
every earlier writeback, whatever its wait bit, because the corner store is
loaded from the neighbor stores at that point.

Writeback
---------

Reconstruction writes back the bottom row and the right column of every
block, in descriptor order. Each beat carries one segment of 4, 8 or 16
pixels of a row or of a column. The beat with the last flag ends the block.
A block's beats may come in any order, as long as the last one carries the
flag. Every block that was predicted is written back exactly once.

The design sets no limit on the number of blocks that have left before their
writeback. Only a block that waits (the wait bit, or a superblock origin)
holds edge preparation until every earlier block's last beat has arrived.
The west port then takes the three descriptors behind it, in its port
register and its two-entry queue, and keeps ``desc_ready`` low until those
beats arrive. Because every superblock origin waits, at most the blocks of
one superblock can be out without their writeback, which is 1,536 blocks of
4 x 4 in the three planes.

======= ============= =====================================================
Bits    Field         Meaning
======= ============= =====================================================
23      last          last beat of the block
22:21   plane         0 luma, 1 Cb, 2 Cr
20      segment       0 bottom row, 1 right column
19:18   count         0: 4 pixels, 1: 8 pixels, 2: 16 pixels (3 is not used)
17:8    x             column divided by 4
7:0     y             row divided by 4, modulo 256
======= ============= =====================================================

A bottom-row segment holds pixels (4x + p, 4y + 3) for p below the count,
and a right-column segment holds pixels (4x + 3, 4y + p). Pixel p is in
``wb_data[10p+9:10p]``, and bits above the count are ignored. A segment
starts at a multiple of its count, so it never crosses a 16-pixel group.

The design takes a beat of 16 pixels in every cycle. A row segment of 4 or 8
pixels is a read-modify-write of the line buffer and holds ``wb_ready`` low
for one cycle after it. ``wb_ready`` is also low while the design is in
reset.

Descriptor lead
---------------

Edge preparation reads a block's above row and left column from the stores
once, and the stores serve writeback beats before these reads. The
writeback-loop figure (``wb_loop_cycles``, at most 16 cycles) is therefore
guaranteed only for a block whose descriptor came early enough for its reads
to be served before the last beat. The lead is counted in quiet cycles, in
which ``wb_ready`` is high and ``wb_valid`` is low, because a quiet cycle is
what leaves both stores free for a read in the cycle after it.

For a block with the wait bit set, the count starts after the later of two
cycles: the cycle in which the west port takes its descriptor, and the cycle
in which the previous block's first group is transferred at ``pix_*``. Edge
preparation may hold the previous block until then, so earlier quiet cycles
need not serve the new block. T is the cycle in which the count reaches L = 10.

=============================== =============================================
Case                            Bound on the block's first group transfer
=============================== =============================================
T at or before the previous     at most 16 cycles after that beat, the
block's last writeback beat     writeback-loop figure
T after that beat               at most 16 cycles after T
=============================== =============================================

So the loop is counted from the later of the last beat and T, not counting
that cycle itself. Both bounds assume that ``pix_ready`` is high from that
cycle on and that no droop alarm is raised.

As an example, take a descriptor accepted in cycle 100 whose previous block
sent its first group in cycle 90. If the writeback port carries a beat in each
of cycles 101 to 104 and is quiet from cycle 105 until a last beat in cycle
120, T is cycle 114 and the 16-cycle figure applies. With the last beat in
cycle 110 instead and quiet cycles around it, the count reaches 10 in cycle
115, and the first group may come until cycle 131. A descriptor that arrives
after the last beat, on a quiet port, gets its first group at most 26 cycles
after its acceptance.

A 4- or 8-pixel row segment takes two cycles out of the count, its own and
the following one with ``wb_ready`` low. Reconstruction that writes back in a
dense stream should therefore send the next descriptor before the stream, or
leave 10 quiet cycles between the descriptor and the last beat.

The 16-cycle bound is not kept by every block, and no bound under the lead
is proved. A 32 x 32 filter-intra block takes 17 to 18 cycles at every lead,
and a 64 x 64 smooth or Paeth block whose last beat lands inside the first
pass of its edge preparation takes up to 22 with 8 lanes and up to 21 with
16 (runs records lead-sweep-1 and ports-1). The rule also rests on edge preparation taking the block by the
cycle after the previous block's first group, which is not proved
(Intra predictor specification, section Descriptor lead), so a block of
another kind may miss the 16 cycles as well. None did in 194 bench runs
with 8 lanes and 447 with 16 (runs record ports-1), which judged 231,826 and
516,764 blocks by the rule, and the slowest took 16 cycles. The integration
notes list the misses (Integration of the intra predictor, section Estimates and open
items).

Predicted pixels
----------------

Every block leaves as a sequence of 16-pixel groups, and every group of
block N leaves before any group of block N + 1. A group has one of three
shapes, and the tag says which.

======= ================= ===========================================
Bits    Field             Meaning
======= ================= ===========================================
15:14   shape             0 row segment, 1 column segment, 2 patch
13:8    block tag         the descriptor's block tag
7:0     group             group index inside the block
======= ================= ===========================================

For a row segment, pixel p of group g is pixel n = 16g + p of the block in
raster order, at row n / w and column n mod w, so blocks narrower than 16
pack several rows into a group. A column segment counts in column order, so
pixel n is at column n / h and row n mod h. Row segments leave in
increasing g.

Directional blocks whose angle (the mode's angle plus 3 times the angle
delta) lies between 93 and 132 degrees leave as column segments, in
increasing g. Filter-intra blocks leave as patches of 4 x 4 pixels, two
filter cells one above the other. Patch g is at rows 4(g / (w/4)) to
4(g / (w/4)) + 3 and columns 4(g mod (w/4)) to 4(g mod (w/4)) + 3, with pixel
p at row offset p / 4 and column offset p mod 4. The order of the patches
inside a block is free, and each appears exactly once. Every other block
leaves as row segments.

``pix_valid`` stays low while the design is in reset. A group that was
valid when ``rst_n`` fell is lost.

APB registers
-------------

The register file is an APB slave on ``pclk`` with no wait states once it
is out of reset. ``apb_pready`` is low while the APB domain is in reset,
which lasts until the third rising edge of ``pclk`` after ``presetn`` rises,
so an access completes at the fourth rising edge at the earliest. An access
that starts before then waits and then completes normally. An access to an
address that the table does not list completes with ``apb_pslverr`` high and
read data 0. Writes to read-only fields are ignored without an error. Bits
that the table does not name read 0, and writes to them are ignored.

======= ============ ====== ========== ================================================
Offset  Name         Access Reset      Fields
======= ============ ====== ========== ================================================
0x000   ID           RO     0x1A7E0100 design identifier
0x004   CTRL         RW     0x00000001 bit 0 RUN: the west port accepts descriptors
0x008   STATUS       RO/W1C 0x00000000 bit 0 ALARM (write 1 to clear), bit 1 BUSY,
                                       bits 15:8 LANES
0x00C   BLOCKS       RO     0x00000000 blocks whose last group has left, modulo 2^32
0x010   SENSOR_CTRL  RW     0x00000000 bit 0 ENABLE, bits 15:8 TRIM
0x014   SENSOR_CODE  RO     0x00000000 bits 9:0 CODE, bit 16 VALID, bits 31:24 COUNT
======= ============ ====== ========== ================================================

The crossing times below hold at the nominal clock frequencies, with any
synchronizer allowed to resolve one cycle late. CTRL.RUN reaches the core
within 4 ``pclk`` cycles plus 4 ``clk`` cycles of the write, and
``desc_ready`` follows it one ``clk`` cycle later. While RUN is 0,
``desc_ready`` is low, and blocks already accepted complete.

STATUS.ALARM is set when the core domain has seen the synchronized droop
alarm high, at most 8 ``pclk`` cycles after it was seen, and stays set until
software writes 1 to bit 0. It reads 0 from the access after that write, and
is set again only by an alarm that the core sees after the clear has reached
it, which takes as long as a write of CTRL.RUN. STATUS.BUSY is
1 while the core holds an accepted block that has not left or whose
writeback has not arrived. BUSY and BLOCKS show a value that is at most 8
``pclk`` cycles old. LANES reads the number of pixel lanes.

SENSOR_CTRL drives the sensor's enable and trim. A new value reaches the
sensor within 8 ``sens_clk`` cycles plus 4 ``pclk`` cycles, because it may
first wait for the transfer of an earlier write. SENSOR_CODE shows
the last code that the sensor reported and the number of codes reported
since ``sens_rst_n``, modulo 256. VALID is 1 once a code has arrived after
the sensor interface's reset. A read never returns a code that the sensor
did not report, and CODE, VALID and COUNT always come from the same report.

When two requests meet on one register, the outcome is as follows. A clear
that reaches the core in a cycle in which the synchronized alarm is high
leaves ALARM set. An alarm that the core saw before the clear reached it is
cleared with it, so software that must not miss an alarm clears ALARM and
then reads STATUS again, starting the read at least 12 ``pclk`` cycles after
the write. Clears may follow each other at any spacing, and each of them
reads as described above.
After a reset of the core, these rules hold once the core has taken CTRL
again (the ``rst_n`` row of the reset table under Clocks and resets gives
when). Until then, an alarm that the core sees may show in STATUS.ALARM only
once CTRL has arrived, at most 8 ``pclk`` cycles after that, and a clear
written before then may leave set an alarm that the core saw before the
clear was written.
A read of SENSOR_CODE in the cycle that a new code arrives returns either
the old or the new report, whole.

Clocks and resets
-----------------

``clk``, ``pclk`` and ``sens_clk`` are asynchronous to each other. Each
domain has its own reset. A reset is synchronized into its clock by two
flops and then acts synchronously, and it must stay low for at least 4
cycles of its own clock. The resets may be asserted in any order and at any
time, alone or together.

``pclk`` may stop between APB accesses once the last write has had the time
given under APB registers to reach the core or the sensor. It must run when
a reset of the core or of the sensor interface ends, until that domain has
taken CTRL or SENSOR_CTRL again. While ``pclk`` is stopped, the core and the
sensor keep the values that they have taken, and STATUS, BLOCKS and
SENSOR_CODE are not updated. They are current again at most 8 ``pclk``
cycles (STATUS and BLOCKS) or 4 ``sens_clk`` plus 8 ``pclk`` cycles
(SENSOR_CODE) after it restarts.

========== ======== ==========================================================
Reset      Minimum  Effect
========== ======== ==========================================================
rst_n      4 clk    The core returns to idle. Descriptors, groups and
                    writebacks in flight are lost, ``desc_ready``,
                    ``wb_ready`` and ``pix_valid`` are low, and the stores'
                    contents are no longer valid, so the next descriptor must
                    start a tile (no neighbor written back before the reset).
                    BLOCKS and STATUS.ALARM return to 0. The core takes CTRL
                    from the APB domain again once its reset ends, and
                    ``desc_ready`` stays low until CTRL has arrived. With RUN
                    1 it may first rise 8 ``pclk`` plus 9 ``clk`` cycles
                    after ``rst_n`` rises (118 ``clk`` cycles at the nominal
                    clocks), or 6 ``pclk`` plus 6 ``clk`` cycles (88) when
                    every synchronizer takes a new value at its first edge,
                    as in simulation. Until CTRL has arrived, STATUS.ALARM
                    keeps to the limit given under APB registers: an alarm
                    may show late, and a clear may not clear.
presetn    4 pclk   Every register returns to its reset value, and
                    ``apb_pready`` is low. The reset values of CTRL and
                    SENSOR_CTRL are sent to the core and the sensor once a
                    transfer in flight has been acknowledged, and
                    STATUS, BLOCKS and SENSOR_CODE are taken again from the
                    core and the sensor interface once the reset ends.
sens_rst_n 4 sens   The sensor's enable and trim are low during the reset.
           _clk     When it ends, the sensor interface takes SENSOR_CTRL from
                    the APB domain again, and COUNT and VALID restart from 0.
========== ======== ==========================================================

After any reset, each crossing between domains sends its held data again, so
the receiving side always ends with the sender's current value, whatever the
number of earlier writes and whichever side was reset. A reset of the sending
side waits until a transfer in flight has been acknowledged, so the receiving
side never takes bits of two values. After power-up the core runs once CTRL
has crossed, at most 8 ``pclk`` plus 9 ``clk`` cycles after the later of
``rst_n`` and ``presetn`` rises. A port never accepts a transfer while the
logic behind it is in reset, and an access in the first cycle after a reset
ends is served normally.

Until a crossing has sent its data again, the register that it feeds may
show its reset value or the value from before the reset. STATUS.BUSY and
BLOCKS are current again at most 8 ``pclk`` cycles after ``rst_n`` or
``presetn`` rises. SENSOR_CODE is current again at most 4 ``sens_clk`` plus
4 ``pclk`` cycles after ``sens_rst_n`` rises, and 8 ``sens_clk`` plus 8
``pclk`` cycles after ``presetn`` rises. After power-up SENSOR_CODE may read
any value, VALID 0 with a non-zero COUNT for example, until both ``presetn``
and ``sens_rst_n`` have risen and these times have passed. From then on the
rules under APB registers hold.

Droop alarm
-----------

The sensor's alarm is asynchronous. It is synchronized into ``clk`` by two
stages, and the second stage stops lane group issue and filter-intra cell
issue directly. The first cycle without lane group issue starts at most 3
``clk`` cycles after the alarm rises, and the first without filter-intra cell
issue at most 4. The alarm must stay high for at least 2
``clk`` cycles (the sensor's minimum alarm width), and issue resumes once the
synchronized alarm falls. No group is lost or repeated.

A group issued in cycle t leaves on ``pix_*`` in cycle t + 9 when
``pix_ready`` is high and the prediction buffer is empty, so the first
missing beat appears 9 cycles after the first cycle without issue.

Figures of the testbench
------------------------

The testbench prints each figure as ``FIGURE name value``. A cycle is one
``clk`` period, and a count from cycle a to cycle b inclusive is b - a + 1.

=================== ===========================================================
Figure              Measurement
=================== ===========================================================
lane_rate_pct       For each directional, smooth, Paeth and DC block, 100 x
                    pixels / (LANES x cycles), where the cycles run from the
                    block's first group transfer to its last, less those with
                    ``pix_ready`` low. The minimum over the blocks of the run.
                    The figure does not leave out the cycles in which a group
                    of a block with the wait bit or at a superblock origin
                    waits in the tap register for steps that edge preparation
                    is still writing, after a landing writeback beat or in the
                    first pass, nor an idle cycle of the east port after a
                    stall. Neither shows with 8 lanes. With 16 lanes a block
                    can lose up to 4 cycles to the first (specification,
                    section Lane pipeline) and a cycle after a stall to the
                    second (specification, section Output writer).
fi32_cycles         For each 32 x 32 filter-intra block with both neighbors
                    present and ``pix_ready`` high, the cycles from the
                    descriptor's transfer to the block's last group transfer.
                    The maximum.
wb_loop_cycles      For each block with the wait bit set whose descriptor was
                    accepted before the previous block's last writeback beat,
                    with ``pix_ready`` high, the cycles from that beat's
                    transfer to the block's first group transfer, not counting
                    the beat's own cycle. The maximum over every mode. The
                    limit of 16 cycles applies under the descriptor lead,
                    and section Descriptor lead lists the blocks that miss
                    it.
alarm_stall_cycles  For each alarm, the first ``clk`` edge after its rise is
                    cycle 1, and the figure is the cycle in which the first
                    beat is missing at ``pix_*`` less the 9 cycles of the issue
                    pipeline. The maximum.
=================== ===========================================================
