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
     - Testbench check DR-3: the slowest loop behind a writeback for lane
       blocks of every width (4 to 64) and plane, and for filter-intra blocks
       4 to 32 wide, each case measured at least once (figure
       wb_loop_cycles).
     - open: filter intra 20, 21, 21 and 13 cycles for 4 to 32 wide, lanes up to 29 in luma and 23 in chroma (bench run of commit cbd0d76, +test=filter +seed=5); the causes are measured in the runs record (wbloop-3), and the third design is under review fixes (below)
   * - DR-4
     - At 16 lanes the crossbar, lane registers and arithmetic need about
       3,900 um2 at 62% utilization, against 2,770 um2 in the first lane
       region.
     - high
     - Lane region widened to x 45 to 190, filter intra moved north-west,
       regions sized from trial-placement area.
     - Trial placement: cell area and density per region, congestion map.
     - closed on main's layout (run regions-6): every unit has its
       own region, sized from its placed area in release 1.1, and the layout
       check ``check-regions`` measures, on the placed and the routed layout,
       the share of each unit's cells (by their names from synthesis) that
       lie inside its region, and that the keep-out lies inside the lane
       region with lane cells within 10 um west and east of it. The routed
       layout holds 97.7% of the lane array's cells in its region (69% dense
       at global placement, with the edge store's wrappers), at least 98.5%
       of every other unit's, and 183 lane cells west and 928 east of the
       keep-out; the same floorplan placed without fences holds 3.4% and
       fails, and the routed layout of release 1.1 holds 10.4% of the lane
       array's named cells (its registers) with one lane cell beside the
       keep-out. The status of release 1.0 and 1.1 read "passes" from the
       cells inside the lane region's box, most of which were not the lane
       array's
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

Review of the writeback-loop change
-----------------------------------

The writeback loop missed its limit after two designs (49 and 27 cycles), so
a third was planned from the loop's cycle-by-cycle measurement (runs record,
wbloop-3): a raw copy of the edge in edge preparation, updated from the
beats, so that nothing is read from the stores after the last beat, redone
steps two a cycle, the first lane group held in the tap register until its
steps are written, filter intra started a cycle after ``prep_clear``, and the
corner-store load moved after ``prep_done``. The plan was reviewed as the
first one was, by working concrete cases through the specification and the
interface alone, before its RTL was written. The review found seven serious
and ten minor problems, listed below with the fix that the RTL takes and the
test that covers each. A first build of the plan with these fixes stood on
the working branch edge-prep-raw-copy (runs record, wbloop-3). That branch was
never merged and did not survive the replacement of the working checkout, so
the statuses below describe that build as it was last run, and none of its
checks exists on main. The frozen RTL stays on the layout and in the release.
Findings R3-8 to R3-17 were open on it. The plan was built again on the frozen
RTL, and the runs record wbloop-4 gives the state of each finding in that
build: R3-1 to R3-5, R3-7, R3-9 (a, b), R3-10, R3-13 (on the whole window)
and R3-15 are built, R3-1, R3-2, R3-3 and R3-7 have checks, and R3-6, R3-11,
R3-12, R3-14, R3-16 and R3-17 remain open.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 22 19 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R3-1
     - Edge-store write clash between the two sides. A 16 x 16 D203_PRED luma
       block with both counts 32 gets its penultimate beat on AboveRow[16..31]
       and its last beat on LeftCol[16..31] one cycle later. With pairs 2q,
       2q + 1, cycle 2 issues above steps 2 and 3 (pairs 2, 3) and left steps
       0 and 1 (pairs 3, 2). With pairs that start at the first redone step,
       the sides clash whenever their first steps do not add up to a multiple
       of 4. The first pass clashes the same way when one side's responses
       lag a cycle. "Never meet" holds only for equal pair indices on both
       sides. The text also says "steps 2p and 2p + 1 in cycle p", which
       contradicts "redone from the first one", and the 14-cycle example
       needs pairs that start at step 1.
     - high
     - Give the writes one rule. Either one shared step counter restarts both
       sides together at the even step at or below the lowest first redone
       step, or an arbiter gives the pairs to the side with the newer restart
       and delays the other side's double step a cycle. The mark counts only
       written steps. Restate the loop as 13 plus the double-step cycles up to
       the covering one, and correct the example (15 with even pairs).
     - An assertion at the edge-store write ports that no register file takes
       two writes in a cycle and that every issued step is written or dropped
       by a covering restart. The directed case on the left, checking every
       pixel and the loop.
     - open: the branch build redoes one step a cycle, so the sides keep the bank rule; assertion sides_never_meet in edge preparation, not yet seen to fail on a bad input
   * - R3-2
     - Lost redo range. A 16 x 16 D45_PRED block with an above count of 32
       gets AboveRow[16..31] (holds the last available sample, steps 1 to 4)
       and one cycle later the last beat AboveRow[0..15] (steps 0 to 3). The
       new restart takes the filter slices, drops the older steps in flight
       and ends at step 3. Step 4 keeps its old filtered AboveRow[31], so
       pixel (15, 15), which is AboveRow[31] with zero weight, is wrong. A
       restart during the first pass that ends "at the step after the beat"
       would also cut the first pass short and the mark would never reach
       the later steps (a hang).
     - high
     - Keep one pending range per side. A restart lowers the start and keeps
       the larger end, and while the first pass runs the end is at least its
       last step. Steps in flight inside the range are dropped and issued
       again.
     - The case on the left and its reverse order, all 256 pixels checked. A
       simulation check that, when the half is handed on, every step in the
       union of the landed beats' ranges was written after the last landing.
     - open: the redo-range check reports misses in every run while every pixel matches (branch edge-prep-raw-copy); not explained
   * - R3-3
     - Read and write of one word at one edge. In the walk the last double
       step's result is at the edge-store pins in cycle 4 + ceil(n / 2), and
       the held group leaves the tap register in that cycle. The tap register
       drives the read address in t+1, so the register file takes the read
       address and the write data at the same edge, on the same word (any
       lane block with n of at least 1, such as the 16 x 16 example). Neither
       document says what the macro returns then.
     - high
     - Take the read-during-write result from the macro's model and Liberty
       and write it down. If it is old or unknown data, add a forward in the
       wrapper (same bank and word, the output register takes the write
       data), or release the group a cycle later and recount the loop as
       14 + ceil(n / 2).
     - An assertion in the wrapper that flags a same-edge read and write of
       one word without the forward. The 16 x 16 late-beat case run with the
       macro model returning unknown data on a collision, if it has that
       mode.
     - open: the edge-store wrapper forwards a word read at the edge it is written; its store-shadow check passes in all 10 runs on the branch
   * - R3-4
     - Corner-store load reads overwritten sources. A 4 x 4 luma block at
       superblock origin (X, Y), not on a tile edge. The load now follows
       prep_done, and the block's bottom-row beat (columns X to X + 3, row
       Y + 3) can be written before the load reads column X + 3. Diagonal 1
       then holds (X + 3, Y + 3) instead of (X + 3, Y - 1), no beat of the
       block passes through diagonal 1, and the block at (X + 4, Y) gets a
       wrong corner. The right-column beat does the same to diagonal -1
       through left-store row Y + 3. In general diagonals w / 4 and -h / 4 are
       loaded from overwritten places but do not cross the block, so the
       argument in Edge preparation is wrong.
     - high
     - Read the sources that the origin block covers (the line-buffer groups
       of columns X to X + w - 1, the left-store words of rows Y to
       Y + h - 1) in the first cycles of the load, before the block's first
       group can reach pix_*, or hold wb_ready low for a beat of the new
       superblock whose group or word the load has not read yet. Rewrite the
       argument with the two boundary diagonals.
     - A bench case with a 4 x 4 Paeth origin block, a reconstruction model
       that writes back in the cycle after the group transfer, and Paeth
       blocks at (X + 4, Y) and (X, Y + 4), pixels checked. An assertion that
       no beat of the new superblock is written to a load source not yet read
       unless that diagonal's bit is set.
     - open: write-back is held while the load still reads (assertion load_reads_first on the branch); the directed origin case is not written
   * - R3-5
     - The load delays the next block past the loop. The same 4 x 4 origin
       block is followed by a waiting 4 x 4 block at (X + 4, Y) already in
       the queue. Edge preparation accepts it only after the load, about 13
       cycles after prep_done (the load took 13 cycles in the run before the
       change). The origin block's group can leave about 11 cycles after
       prep_done, so with a fast reconstruction its last beat comes before
       the next block is accepted. That block then makes a whole first pass
       from the stores and its loop is about 20 cycles. The interface sets no
       lower bound on reconstruction latency.
     - high
     - Accept the next block during the load. Its first-pass reads wait behind
       the load's reads of the same bank, and it takes its corner only after
       the load has written that diagonal (the diagonal bits show this). If
       that is not wanted, bound the load to end before the origin block's
       first group can reach pix_* and state the bound.
     - The R3-4 bench case with wb_loop_cycles checked for the block at
       (X + 4, Y), in all three planes.
     - open: the next block is accepted during the load on the branch; no directed test yet
   * - R3-6
     - Two DC update paths. The snoop adds new less old to the total, and a
       redone step replaces its own partial sum. For a settled 16 x 16
       DC_PRED block whose last beat is LeftCol[0..15], an accumulating total
       takes the change twice. For an early beat that lands before the first
       pass has read that word, "old" comes from an empty quarter of the
       copy, and the first pass adds the new samples again later.
     - high
     - Use one path. Keep a partial sum per quarter of the copy inside
       AboveRow[0..w - 1] and LeftCol[0..h - 1], with its tail weight,
       rewrite it whenever that quarter is written by a response or the
       snoop, and take the total as the sum of the quarters. The DC register
       is then current 5 cycles after the last quarter write.
     - Bench DC_PRED and UV_CFL_PRED blocks with early, same-cycle and late
       last beats on each side and with short counts. A simulation assertion
       that at release the DC total equals the sum taken from the copy with
       substitution.
     - open: the branch updates DC only through redone steps, each replacing its own sum; no DC assertion yet
   * - R3-7
     - The alarm does not stop a held group. With 8 lanes, a waiting 16 x 16
       block has its first lane group in the tap register and the second in
       the issue register. The alarm rises, and prep_clear comes while the
       synchronized alarm is high. Only the issue register is gated, so the
       first lane group runs in the lanes during the stall. With 16 lanes a
       whole group would reach pix_* during the stall and alarm_stall_cycles
       would exceed its limit.
     - high
     - Add the synchronized alarm to the tap register's release condition,
       from the same buffer tree as the issue register, and extend the
       sequencer's assertion to the tap register.
     - An assertion that no group leaves the tap register while the
       synchronized alarm is high. Bench alarm pulses placed while a first
       group is held and while a redo runs, with alarm_stall_cycles checked.
     - open: the branch holds the group in the issue register behind the alarm gate (assertions alarm_stops_issue and mark_keeps_group)
   * - R3-8
     - Clock gates and the new waiting states. Edge preparation and the lane
       array are gated when idle. A settled block that watches beats for
       hundreds of cycles, and a group held in the tap register, both look
       idle by the old rule. If a gate closes, the snoop misses the last beat
       (wrong pixels) or the release is never evaluated (a hang), and a core
       reset cannot clear gated flops, so a held group could survive it.
     - medium
     - State the enables. Edge preparation stays clocked while it holds a
       block before prep_clear and while a redo or the load is pending. The
       lane array stays clocked while the tap register holds a group. Both
       enables are forced on during a core reset.
     - Assertions on the gate enables in these states. A bench case with a
       300-cycle wait, and one with a core reset while a group is held,
       checking that the first group after the reset carries the new tag.
     - open: RTL of the change not yet on the layout
   * - R3-9
     - Early-beat boundaries. (a) A block accepted in the cycle its last beat
       is in the input register. If watching starts a cycle later and the
       store write is late, a first read can return old pixels with no
       quarter bit set. (b) A response that reaches the copy in the snoop
       register's cycle for the same quarter is not yet blocked, because the
       bit is set at the end of that cycle. (c) The corner has no quarter
       bit, so a corner-store read in the snoop cycle can overwrite a snooped
       corner (a 4-pixel row segment at columns x - 4 to x - 1 of row y - 1).
     - medium
     - Watch from the acceptance cycle inclusive, and also every beat whose
       store write is still pending then. Let the snoop register's hit block
       a response in the same cycle. Give the corner its own bit.
     - A bench sweep of the last beat from 4 cycles before to 4 cycles after
       the block's acceptance, and across each first-pass read of the landed
       group, for row, column and corner-only beats, all pixels checked.
     - open: RTL of the change not yet on the layout
   * - R3-10
     - Reach across the corner. For a corner-filtered block the filtered
       corner uses AboveRow[0] and LeftCol[0], and the filtered AboveRow[0]
       and LeftCol[0] use the filtered corner. A 16 x 16 D135_PRED block
       whose last beat is AboveRow[0..3] must redo left step 0, because
       pixel (row 1, column 0) is the filtered LeftCol[0]. The decoded hit has
       one side field. The rule works only if the window reach is taken on k
       across both sides (left step 0's window, k 246 to 257, does reach
       AboveRow[0]).
     - medium
     - State that the reach is computed on k across both sides, or that a
       beat holding AboveRow[0], LeftCol[0] or the corner of a corner-filtered
       block redoes step 0 of both sides.
     - A bench 16 x 16 D135_PRED case with last beats AboveRow[0..3] and, in a
       second run, LeftCol[0..3], rows 0 to 3 checked.
     - open: RTL of the change not yet on the layout
   * - R3-11
     - Tail entries of the single side registers. A 64 x 64 SMOOTH_PRED block
       at the frame's right edge with an above count of 40 gets the last beat
       AboveRow[32..39], which holds the last available sample. AboveRow[63]
       (the AboveRow[w - 1] register) must take pixel 7 of the beat, but the
       text updates it only "when the beat holds" it. The same applies to
       LeftCol[h - 1] with a short left count.
     - medium
     - Say that AboveRow[w - 1] and LeftCol[h - 1] follow the tail rule.
     - Bench smooth and Paeth blocks at the right and bottom frame edges
       whose last beat holds the last available sample.
     - open: RTL of the change not yet on the layout
   * - R3-12
     - Upsampling is missing from the redo walk. The old budget had a stage
       for upsampling and the edge-store write, but the walk has only the
       window register, the filter's first stage and the result register. If
       upsampling takes its own stage, an upsampled block (4 x 4 to 8 x 8)
       has a loop of 14 + ceil(n / 2).
     - medium
     - Place upsampling inside the filter's two stages and show that the
       path fits, or add the stage and recount.
     - Bench upsampled 4 x 4 and 8 x 8 blocks in zones 1, 2 and 3 with the
       last beat on the upsampled side, loop and pixels checked.
     - open: RTL of the change not yet on the layout
   * - R3-13
     - The hold checks k0 but the lane reads k0 + 1 too. On the above side a
       k0 at a step's last sample puts E[k0 + 1] in the next step. For
       example, a 4 x 4 block at angle 48 reads AboveRow[6] (k 263, step 0)
       and AboveRow[7] (k 264, step 1) with weight 18 in row 3. We found no
       first group where the two steps are written in different cycles, but
       the rule should name the samples read. The highest k0 is formed at
       t+2, so the t+1 check needs its own copy of that logic. Also,
       (s + 7) / 8 is the fewest steps that s samples touch, and the most is
       (s + 14) / 8 rounded down. Both give 5 at 33, but a span counted on k0
       alone can be 34 samples and 6 steps. The pair's span is not yet
       counted by the model.
     - medium
     - Check the lowest k0 and the highest k0 + 1 where the weight is
       non-zero, capped at the side's last written step so that V_PRED,
       H_PRED and lanes past maxBaseX cannot hang. Count the model's span the
       same way and fix the formula.
     - A simulation assertion in the crossbar that every sample with non-zero
       weight lies in a step that the mark covered. The bench's n check run
       once on a forged model output with n = 6, to see it fail.
     - open: RTL of the change not yet on the layout
   * - R3-14
     - Filter-intra loop figure. Side registers a cycle after the snoop
       register (3), prep_done a cycle after prep_clear (3), the start
       register (4), and the 10 listed engine cycles put the group at pix_*
       in cycle 14, or 15 if prep_done follows the side registers as the
       sentence says. The text gives 13, and the budget table leaves out the
       patch register. The lane sentence "the loop is 12 cycles" when the last
       beat lands nowhere is also false when an earlier beat's redo is still
       running.
     - medium
     - Recount with one reading and state the expected figure of the 4 x 4
       case.
     - The bench prints the loop of a 4 x 4 filter-intra block behind a
       left-column last beat and compares it with the stated figure.
     - open: RTL of the change not yet on the layout
   * - R3-15
     - Source of prep_clear. The block is kept until the last beat "has been
       written into the stores", and a 4- or 8-pixel row segment is written a
       cycle late. If prep_clear follows the store write, such a last beat
       adds a cycle, although the example says it "costs the loop nothing".
     - medium
     - State that prep_clear for a held block comes from the last flag in
       the input register. The corner-store load already waits for the write
       through writeback priority.
     - The bench compares the loop of 4-pixel and 16-pixel last row segments
       at equal n.
     - open: RTL of the change not yet on the layout
   * - R3-16
     - New paths have no timing figure. (a) The input register to the snoop
       register through the landing compares, index arithmetic and step
       reach. (b) The snoop register fanning out to 289 copy samples, about
       100 side registers through 16-to-1 multiplexers in the lane region,
       the DC change and the restart logic. (c) The copy through the
       18-to-1 window multiplexer, the snoop bypass and substitution. (d) The
       filter result register through a 4-to-1 pair multiplexer to register
       files up to about 70 um away (plan scale) with 50 ps setup. (e) The
       mark and prep_clear to the step compare at t+1 and the hold of the
       tap and issue registers (the sequencer is in the west), together with
       the alarm.
     - medium
     - Place the snoop register beside edge preparation and the side-register
       forwarding beside the lanes. Run a trial synthesis and placement with
       these paths reported before the RTL change is accepted.
     - A timing report of the trial listing the worst slack of each of the
       five paths at SS.
     - open: RTL of the change not yet on the layout
   * - R3-17
     - Area against the locked outline. The listed parts add up to about
       18,000 cells, not 19,000. At run freeze-1's 0.169 um2 a cell that is
       about 3,100 um2, which takes the core from about 61% to about 69%
       (about 28,100 of 40,777 um2). Most of it falls in edge preparation,
       whose region (68 x 22 um on the plan's core, about 2,100 um2 scaled)
       cannot hold it at 62%.
     - medium
     - Correct the count, resize the edge-preparation region or move the
       forwarding to the lanes, and record the reason for the change after
       RTL freeze.
     - A trial placement and route on the locked outline reporting
       utilization, the density of the edge-preparation region and routing
       overflow.
     - open: RTL of the change not yet on the layout

Review of the rebuilt change
----------------------------

The rebuilt design redoes steps one a cycle, where the reviewed plan redid two
a cycle with a second filter slice, and it states the loop as 13 + n. That
departure was reviewed once more from the specification and the interface
alone, with the plan's new text for edge preparation and the writeback loop,
before the step logic was settled. The review worked the cases of R3 (last
beat early, late and on a partial group, each plane, lane, DC, filter-intra,
smooth and Paeth blocks, a superblock origin, an upsampled side, a
corner-filtered block, ``pix_ready`` low, the alarm and a core reset in the
loop) and enumerated the first east group of every mode, angle, shape and
upsampling case. It found that one step a cycle is sound but leaves no margin
at n = 3, and the following faults.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 22 19 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R4-1
     - A response to a read accepted before a beat's write, read back
       while the beat is in the snoop register. With one bit for a quarter
       of the copy read as 36 samples, a 16 x 16 D67 block at (64, 48)
       whose above group 4 is read in its acceptance cycle, with the last
       beat of the block at (80, 32) one cycle later, keeps none of
       AboveRow[0..15]: the first pass reads each group once.
     - high
     - Keep the bits at the beat's granularity, one for 4 samples, so that
       a response still writes every sample that no landed beat holds.
     - Bench test wbloop_edges: the last beat swept from 4 cycles before to
       4 after acceptance and across the first-pass reads, every pixel
       checked.
     - answered by the RTL: the copy has one bit for every 4 samples, and
       the plan's text said "quarter" for that unit; the sweep passes on
       every pixel. The sweep never let a response reach a quarter that a
       beat had already written, so test wbloop_hold now places the read of the
       landed group 0 to 4 cycles before the last beat, on both sides and
       with 4- and 16-pixel beats. Every pixel matches, and with the
       response's quarter bit stuck open the four cases at 0 cycles fail
   * - R4-2
     - A descriptor that reaches edge preparation only a cycle before the
       last beat. The first pass then reads the stores after the beat (3
       cycles of latency), and a V_PRED or D67 block takes 17 to 19
       cycles, a 64 x 64 DC block 19 or more. The 13 + n count assumes that
       the first pass is over.
     - high
     - State the lead between descriptor and last beat that the figure
       assumes, in the interface, or start the first pass from the
       descriptor queue.
     - A sweep of the lead from -1 to 10 cycles for V_PRED, D67, DC and
       filter intra, each loop checked against the stated lead.
     - answered by the interface and covered: the interface states the lead
       as 10 quiet writeback cycles (Interface of the intra predictor,
       section Descriptor lead), derived in the specification (Writeback
       loop, Descriptor lead). The bench judges every loop by that rule, and
       test wbloop_hold sweeps the acceptance of 16 x 16 V_PRED, D67_PRED,
       DC_PRED and filter-intra blocks from 1 cycle after to 10 cycles before
       the last beat (commits 4bce22e and 774fedf, every loop within the
       rule in run func-s10). The first pass still starts from edge
       preparation, not from the queue. The 8 x 8 D67_PRED miss was a write
       register behind the filter, removed in commit ed5ff83. Run
       lead-sweep-1 (test ``lead_large``, not one of sign-off's bench runs)
       sweeps larger blocks at leads of 10 to 24 cycles: 64 x 64 DC, 32 x 32
       V_PRED and D67_PRED, and 8 and 16 wide filter-intra blocks stay within
       16, but 32 x 32 filter-intra blocks take 17 to 18 cycles and 64 x 64
       smooth and Paeth blocks up to 22, both open with the loop goal
   * - R4-3
     - The corner-store load of a superblock origin reads left-store rows
       that a late beat of the previous superblock's last block has not yet
       written, so diagonals -17 to -31 stay stale.
     - high
     - Start the load only after ``prep_clear`` and the last beat's write.
     - The bench's partition runs (four-way splits at every size, with the
       last quadrant's descriptor before and after the other writebacks).
     - answered by the RTL: an origin block settles only after
       ``prep_clear``, so every earlier beat is in the stores or in the
       write that has priority over the load's reads; no directed test of
       the late beats of the previous superblock
   * - R4-4
     - A 16 x 16 D67 block at a tile's top edge (above count 0), whose last
       beat is LeftCol[0..15]. The missing above row takes LeftCol[0], so
       every above step changes, but the redo rule reaches only above step
       0, and row 0 columns 7 to 15 would be wrong. The same holds at a
       tile's left edge.
     - high
     - A beat that holds the first pixel of the only present side redoes
       every step of the missing side.
     - Blocks at the top and left tile edges in every mode with early and
       late last beats.
     - answered by the RTL for late beats: test wbloop_edges now places a
       4- or 16-pixel last beat on LeftCol[0] (top edge) or AboveRow[0]
       (left edge) of 16 x 16 blocks in V, H, D45, D67, D113, D135, D157,
       D203 and SMOOTH, after the first pass is done, and every pixel
       matches; early beats and the other modes have no directed case
   * - R4-5
     - Two landing beats on the two sides a cycle apart, with the first
       redone steps s and s' such that s + s' = 3 (mod 4): both sides write
       one bank pair in the same cycle.
     - medium
     - Redo both sides in lockstep from the lower start.
     - Assertion that no bank takes two writes in a cycle; R3-1's directed
       case.
     - answered by the RTL: one step counter serves both sides; assertion
       sides_never_meet (not yet seen to fail on a bad input)
   * - R4-6
     - The plan's rule that a first group of at most 15 samples keeps n
       within 3 covers none of the first groups that occur (16 to 18
       samples, such as every 16-wide zone-1 first row).
     - medium
     - State that every first group starts at its side's step 0 and reads
       at most 3 steps of a side.
     - The reference model's span, steps and n of every first group,
       checked against 3 in every run.
     - fixed in the specification (Writeback loop); the model finds 16 to
       18 samples and 3 steps in every run
   * - R4-7
     - An alarm of the minimum width while the first group is held: the loop
       takes 18 cycles, and the figure counts the stall.
     - medium
     - Leave the loops that an alarm overlaps out of the figure, as the
       cycles with ``pix_ready`` low are.
     - Alarm pulses in cycles 1 to 12 of a loop, no group lost.
     - fixed in the bench: only a loop that an alarm overlaps is left out
       (before, every loop after the first alarm of a run was left out)
   * - R4-8
     - The filter-intra start was stated a cycle after ``prep_clear``, before
       the side registers take a late beat's pixels.
     - low
     - One rule: the start register loads once the side registers are
       current.
     - A 4 x 4 filter-intra block behind a left-column last beat, loop
       printed.
     - fixed: the start register loads in the settling cycle, after the
       last step has written the side registers; test wbloop_edges
   * - R4-9
     - The DC block's loop has no figure, and a 36-sample quarter sum with
       its tail weight in the snoop cycle is a timing risk.
     - low
     - State the DC latency and keep partial sums per 4 samples.
     - 64 x 64 and 16 x 64 DC blocks with late beats, and a setup report of
       the path.
     - open: the DC forwarding is not built; DC blocks take up to 20 cycles
   * - R4-10
     - The reset list leaves out the pending ranges, the steps in flight,
       the DC pipeline and the flag that ``prep_clear`` was seen.
     - low
     - State that a core reset clears every register of edge preparation and
       the tap register.
     - A core reset in cycles 1 to 6 of a loop, then a new tile in the same
       half.
     - open: test wbloop_hold resets while a group is held and checks the
       next tag, but not in each cycle of the loop

Review of the unit regions
--------------------------

Main gives every unit a region of its own (specification, section
Floorplan). The region plan was reviewed from the specification and the
interface alone, with the unit areas of its table. The review worked the regions' areas and densities,
the tap crossbar's wires past the keep-out with a third of M7 reserved, the
sequencer's paths into the crossbar, the lanes' path to the east pins and
the port registers, and the scan chains. It found no fault in the crossbar's
wiring (at most 724 wires against 1,237 tracks across the keep-out's
west-east line, and 2,380 against 4,534 north to south), the east port and
descriptor budgets, or the scan chains, and the following faults. The plan
was not reviewed before the first placement with regions, as it should have
been: the trial runs regions-1 to regions-3, which found how the placer
treats fences (runs record regions-1), came before the review, and its
findings went into the plan before regions-4 to regions-6.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 22 19 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R5-1
     - The sequencer's issue register to the edge-store read address has
       630 to 640 ps of logic against the plan's 560 ps a stage, so it
       fails at SS however close the regions sit.
     - high
     - None in the RTL: the budget of 560 ps is the plan's estimate, and
       the path met in every layout of release 1.1 (+18 to +25 ps,
       runs record setup-1). The sequencer's region abuts the lane array's
       under the edge store. An RTL change follows only if a layout with
       regions cannot close the path.
     - Setup at SS of group C in the placed and routed layouts with
       regions.
     - regions-6: the read address met after the post-placement repair
       (+12.7 ps worst over the design) and is not among the global
       route's failing endpoints
   * - R5-2
     - The regions are sized for 70% at placement, but the clock tree,
       hold and repair buffers add about a fifth, so every fence but APB
       ends at 78 to 88% of its rows, and a tiling of all rows cannot give
       any fence headroom.
     - high
     - The fences hold only global and detailed placement and are lifted
       once the cells are placed, so that the buffers that come later go
       where they serve, and the layout check holds each unit's own cells
       to its region with a stated share.
     - Layout check ``check-regions`` on the placed and the routed layout;
       the runs record's table of each region's cell area.
     - regions-6: at least 97.8% of each unit's cells inside its region
       after the post-placement repair
   * - R5-3
     - The table's sequencer box overlaps the edge preparation belt (x 70
       to 90, y 70 to 76), and the boxes of the sensor interface and APB
       are nested in others.
     - medium
     - The table now gives every box as the floorplan script sets it. The
       plan's boxes are disjoint, the lane array's boxes leave the sensor
       interface out and the north-west box leaves APB out.
     - Check ``regions_disjoint`` of the layout check, which fails on a plan
       with one lane box widened into its neighbors.
     - closed
   * - R5-4
     - The lane array's area does not show whether the edge store's
       wrappers are counted; without them the region is at 78% at
       placement and 94% at the end.
     - medium
     - The table states that the wrappers are in the lane array's fence
       and in its cell area.
     - The placer's region report (GPL-0018) in the runs record.
     - closed: 3,284 um2 in 4,731 um2 with the wrappers (69%)
   * - R5-5
     - 183 of the 186 writeback pins face the left store or the line
       buffer, which reach the core's east edge, so the rule that a port
       buffer joins the fence at its pin names no fence.
     - medium
     - A port buffer joins the fence nearest its pin, which for these pins
       is the neighbor stores' fence, 20 to 60 um from the pin. The pins
       stay where release 1.0 put them.
     - Setup at SS of the writeback inputs in the routed layout.
     - open until the routed layout of release 1.2 is signed off
   * - R5-6
     - Synchronizers, clock gates and the top's registers have no fence,
       and the alarm's first stage may land 43 um from the sensor's pin.
     - low
     - Each small module joins the unit that it serves, the alarm's
       synchronizer the sensor interface at the sensor's pins, and the
       top's 3,789 gates and 34 registers the unit that drives them.
     - The layout check's table, and sign-off's timing of the alarm's
       0.1 ns bound.
     - closed in the plan; the alarm bound open until sign-off
   * - R5-7
     - The rule for added cells has no answer for a buffer over a macro or
       in channel rows that no region owns.
     - low
     - Such a cell joins the nearest fence; after placement the fences are
       lifted (R5-2).
     - The layout check's count of added cells inside each region.
     - closed
   * - R5-8
     - The wire table understates the descriptor wire (160 um), the
       patches and the output writer's path to its east box (at least 80
       and 135 um) and the writeback pins.
     - low
     - Table corrected.
     - Setup at SS of these paths in the routed layout.
     - closed in the specification
   * - R5-9
     - The interface gives no port input or output delays.
     - low
     - The budgets stand in the integration notes (section Port budgets),
       which the interface now names.
     - Sign-off's port budget check against the SDC.
     - closed
