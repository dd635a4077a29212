Design review
=============

The findings below were raised against the plan before design work started,
each with a failing case worked through the plan, and the plan was changed as
stated. No requirement was eased. A second pass over the plan added DR-11 to
DR-13. The fifth column names the test or run that covers each finding, and
the last says where that stands, from the bench and the runs record
(runs/signoff-1 and runs/signoff-2).

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 22 19 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A superblock split four ways: the last quadrant's corner is the first
       quadrant's bottom-right pixel, which the third quadrant's bottom row and
       the second quadrant's right column have already overwritten in the line
       buffer and the left store. It fails at every split size, and the result
       depends on whether the descriptor or the writeback comes first.
     - high
     - Corner store in flops, one pixel for each 4-pixel diagonal of the
       superblock and plane, updated by every writeback and loaded at the
       superblock origin.
     - Testbench check DR-1: recursive four-way splits at 64, 32, 16 and 8,
       the last quadrant's descriptor before and after the other writebacks.
     - passes: 0 wrong over 8x8 to 64x64 splits, last quadrants taken before and after
   * - DR-2
     - With two synchronizer stages, a fan-out register and the issue
       register, an alarm just after an edge stops issue 4 to 5 cycles later,
       more with the wire delay that a 0.74 ns bound allows, and a pulse
       shorter than a period can be lost.
     - high
     - First stage at the sensor's alarm pin with a 0.1 ns bound, the second
       stage gating the issue register directly, a minimum alarm width of 2
       cycles, the status bit from the core-domain alarm.
     - Testbench check DR-2 (alarm at random phases and at the minimum width,
       figure alarm_stall_cycles); sign-off timing of the 0.1 ns bound.
     - passes: worst stall 4 cycles at the ports, since the synchronized alarm also gates the issue register's output; the 0.1 ns bound met with 64.8 ps to spare in the whole sign-off run (runs/signoff-1)
   * - DR-3
     - A 16x16 filter-intra block right of the block whose right column
       arrives last needs four chained cells for its first raster row, so the
       writeback loop takes 21 to 25 cycles.
     - high
     - Filter intra takes its first operands straight from substitution and
       sends 4x4 patches of two cells.
     - Testbench check DR-3 (dependent filter-intra blocks 4 to 32 wide behind
       a writeback, figure wb_loop_cycles).
     - open: loops of 20, 21, 21 and 13 cycles for blocks 4 to 32 wide (runs/signoff-2, filter run); edge preparation now starts before the last beat, but redoes the steps that beat touches by reading the stores again
   * - DR-4
     - At 16 lanes the crossbar, lane registers and arithmetic need about
       3,900 um2 at 62% utilization, against 2,770 um2 in the first lane
       region.
     - high
     - Lane region widened to x 45 to 190, filter intra moved north-west,
       regions sized from trial-placement area.
     - Trial placement: cell area and density per region, congestion map.
     - passes: on the frozen outline the lane region holds 3,551 um2 of cells in 6,291 um2 free (56.4%), and every logic region lies between 49% and 60%; global routing overflows by one track on 341 gcell edges, mostly in the channels of the prediction buffer and the line buffer, and detailed routing closes with no violation (runs/signoff-2, doc/figures/congestion.png); no region needed to move
   * - DR-5
     - A 64x64 block with pix_ready low for a few cycles: the port and the
       lanes then share one single-port bank every cycle, and the block runs at
       about half the lane rate.
     - medium
     - One 320-bit prediction buffer run as a FIFO, written and read in
       alternate cycles two groups an access, with a bypass when empty.
     - Testbench check DR-5 (pix_ready low for random spans inside large
       blocks, figure lane_rate_pct).
     - passes: lane rate 106% with pix_ready low inside 92 and 99 large blocks
   * - DR-6
     - A 4x4 block at x = 0 writes back 4 pixels of a 16-pixel group, and with
       no write mask a plain write destroys the other 12 above pixels.
     - medium
     - Read-modify-write in one two-cycle slot of the bank, writeback first.
     - Testbench check DR-6 (rows of 4- and 8-wide blocks, blocks not aligned
       to 16, then the blocks below them).
     - passes: 3,244 narrow blocks, 2,389 of them not aligned to 16, and 3,072 blocks below them, 0 wrong
   * - DR-7
     - A 32x32 smooth block followed by an independent chroma block: edge
       preparation refills the side registers while the lanes still read
       them.
     - medium
     - Side registers and the DC value double-buffered with the edge-store
       halves.
     - Testbench check DR-7 (smooth, Paeth and DC blocks followed by
       independent blocks of every size, back to back).
     - passes: every plane and shape class reached behind smooth, Paeth and DC blocks, 0 wrong
   * - DR-8
     - With all four line-buffer banks read in parallel plus the write bus,
       about 836 nets cross the east macro column, where M6 has about 734
       tracks.
     - medium
     - Bank select and read register at the array, one group a cycle to edge
       preparation, line buffer beside its clients in the north-east.
     - Global route of the trial placement: overflow and the congestion map
       over the line buffer.
     - passes: the line-buffer region has 73 gcell edges one track over in global routing, with a mean usage of 90% that counts the macros' obstructions, and the sensor's surroundings 29; detailed routing closes with no violation (runs/signoff-2, doc/figures/congestion.png)
   * - DR-9
     - CTRL written once, then rst_n pulsed alone: the core reloads the value
       if the toggle is 1 and keeps its defaults if it is 0.
     - medium
     - After either end's reset each crossing sends its held data again.
     - Testbench check DR-9 (each reset alone after an odd and an even number
       of writes, then a read and a block).
     - passes: each reset after an odd and an even number of writes, 0 errors
   * - DR-10
     - Trim changed from 0x7F to 0x80 can load 0xFF or 0x00 at a sens_clk edge
       inside the skew window, and a read during a code update can return a
       code that was never converted.
     - medium
     - Toggle-qualified held data in both directions for enable and trim and
       for code and valid.
     - Sign-off crossings check; testbench check DR-10 (writes and reads at
       random phases of sens_clk).
     - passes: in the bench (382 code reads, 18 writes at random phases), and in the whole sign-off run's crossings check, with the toggles listed as synchronizers and the held data as qualified by them (runs/signoff-2)
   * - DR-11
     - The first block of the superblock at (128, 128) needs corner (127, 127).
       By then the line buffer's column 127 holds (127, 255), the left store
       holds rows 128 to 255 only, and the corner store's diagonals -31 to 31
       do not reach the previous superblock's diagonal +32. Paeth, filter
       intra and directional angles from 93 to 177 degrees then use a wrong
       corner, in every plane.
     - high
     - One saved pixel per plane, taken from the line buffer's last above
       column of the superblock during its corner load, and loaded as diagonal
       0 of the next superblock to the right.
     - Testbench check of the superblock corner at (128, 128) in luma and
       chroma; the reference model takes the corner from the frame.
     - passes: 4 luma and 8 chroma superblock-origin corners, 0 wrong
   * - DR-12
     - If the reserved M7 tracks are blockages in the block's abstract, the
       chip's router sees every third M7 track as taken over the whole block,
       and the chip buses cannot cross. Block-level routing, DRC and LVS all
       pass, because the blockage is right inside the block.
     - high
     - The blockages stay in the block's own routing only. The abstract gets
       M7 obstructions for the block's own shapes and the unreserved tracks,
       and leaves the reserved tracks clear.
     - Abstract check of ``make views`` (check-abstract): every M7
       obstruction and pin shape keeps the M7 spacing from every reserved
       track, the pins equal the ports, and a chip net routed on a reserved
       track crosses the block straight. Its fault case, an abstract with the
       whole of M7 obstructed, fails it.
     - passes on the routed layout of commit d69605f (make view-checks): 1,317
       reserved tracks clear, 1,316 M7 obstructions between them
   * - DR-13
     - With 12 lanes, group 5 of a 64x64 smooth block holds columns 60 to 63
       of row 0 and 0 to 7 of row 1, a tap span of 64 samples against a
       32-sample window. Ending groups at the row end takes 6 cycles for 64
       pixels, 89% of the lane rate.
     - medium
     - LANES may only be 8 or 16, checked at elaboration, and the tap span is
       counted for both.
     - Elaboration check in the top; the reference model's tap-span count for
       8 and 16 lanes.
     - fixed: the top stops elaboration for any other count, and the tap span is 19 samples at 8 and 16 lanes
