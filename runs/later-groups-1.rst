Later lane groups on the written mark
=====================================

A lane group of a block still in preparation waits in the tap register until
the written mark covers the steps that it reads, and the tap register keeps
the read steps of later groups one group ahead (``ahead_top`` and
``ahead_row0`` in the tap crossbar). With 8 lanes the bench held a later group
on its above step in only 7 cycles over its 12 runs (runs record mutants-6),
and no check timed the later groups themselves. Commit c581ca5 adds a case at
the end of the ``wbloop_edges`` run that times every east group of 45 blocks
whose later groups follow a redo. The RTL is unchanged.

The scene
---------

Each scene is a tile of four blocks. A (w x 32) sits at the origin, W (32
wide, or 64 for w = 64, and 32 tall) to its right, L (w x 16) below A, and the
timed block T (w x 16) below W. T is accepted before W's first group leaves,
which the case checks, so its first pass ends long before W is written back.
W's bottom row then comes in 16-pixel beats, split into 4-pixel beats around
the last one, followed by W's right column in eight 4-pixel beats. These land
nowhere and let the redo of the earlier beats end, and then comes the last
beat. For zone 3 the roles of W and L are swapped, with L's bottom row as the
spacer. The residuals span the full pixel range, so that the last beat's
pixels are unlikely to match those that T's first pass read. Every pixel of
every block goes through the reference model, as in all cases.

============================== ============= ==========================================
Mode                           Widths        Last beat
============================== ============= ==========================================
D45_PRED, SMOOTH_PRED          16, 32, 64    AboveRow[20..23] and [28..31]; for 16 and
                                             32 also [24..31] and [16..19]
D67_PRED, V_PRED, PAETH_PRED   16, 32        AboveRow[20..23], [28..31] and [24..31]
D203_PRED, delta 3             16, 32, 64    LeftCol[12..15]; for 16 and 32 also
                                             [8..11]
D203_PRED, delta 0             16, 32        LeftCol[12..15]
============================== ============= ==========================================

When a later group may leave
----------------------------

We count cycles as the bench counts the writeback loop. Cycle 1 is the cycle
in which the last beat sits in the writeback input register, and a transfer
at the end of cycle k comes k cycles after the beat. The rules are those of
the Intra predictor specification, sections Lane pipeline, Edge preparation
and Writeback loop.

- The restart issues the first redone step (``start``) in the snoop
  register's cycle, cycle 2, and one step a cycle after it. The loop table
  puts a step's result at the edge-store pins three cycles after its issue,
  and the mark covers it in that cycle. Redone step s is therefore covered
  in cycle 5 + s - start.
- The redo ends at ``stop``, the step after the beat, or the side's last step
  when the beat holds the last available sample. The mark then returns to its
  earlier height, so a step above ``stop`` counts as covered from cycle
  5 + stop - start. Steps below ``start`` were written by the first pass.
- A group leaves the tap register from cycle 3 on, once ``prep_clear`` has
  been high a whole cycle, in the first cycle in which the mark covers the
  above step of its highest k0 + 1 and the left step of its lowest k0, each
  capped at the side's last step. The issue register holds the next group
  behind it, so lane group g leaves in R(g) = max(R(g - 1) + 1, 3, M(g)),
  where M(g) is the cycle in which the mark covers its read steps.
- A group in the tap register in cycle t + 1 reaches the east output
  register in t + 9. With 8 lanes an east group is complete with its second
  lane group, so east group e is on ``pix_*`` at the end of cycle
  R(2e + 1) + 8.

The case fails an east group that leaves after R(2e + 1) + 8, which catches
a group that waits too long, or before M(g) + 8 plus one cycle for each lane
group behind g in it, which catches a group that leaves before its steps are
written. For a group that waits on the mark the two bounds are the same
cycle. As a cross-check, a first group that waits for n redone steps from
step 0 gives R(0) = 4 + n, R(1) = 5 + n and a loop of 13 + n cycles, the
figure of the loop table.

The beat's arrival cannot move the wait to another group. Within a row of a
row-order block, each lane group of 8 reads at most one step more than the
one before it, and the mark also advances one step a cycle. A later group
therefore waits only where the redo starts above the step of the group
before it. Lane group g reaches the tap register in cycle 3 + g at the
earliest, and the first redone step is covered in cycle 5, so only lane
group 1 can arrive before its step is written. It waits one cycle when
``start`` is its own step, which is step 2 for these shapes (the first lane
group reads up to step 1). A first group that leaves later only moves the
rest later. We therefore swept where the beat
lands instead. AboveRow[16..19] restarts at step 1, where the first group
itself waits and the later ones follow the mark cycle for cycle.
AboveRow[20..23] and [24..31] restart at step 2, and lane group 1 waits.
AboveRow[28..31] restarts at step 3, which the third lane group of a 32- or
64-wide block reaches in the very cycle it is written. In zone 3 with delta 3
(dy 40), LeftCol[12..15] restarts at left step 1, which the second lane group
reads (LeftCol[10]), while with delta 0 that group reads LeftCol[7] in step 0
and nothing waits.

Results
-------

On the present RTL, all 1,280 east groups left within their bounds. 25 of
them left one cycle later than the pipeline alone would send them, because a
later lane group waited on the mark. These are the 22 zone-1, smooth and
Paeth blocks with the beat on AboveRow[20..23] or [24..31] and the 3 zone-3
blocks with delta 3 on LeftCol[12..15]. The case fails unless at least one
such group is found::

    CHECK later groups PASS: 45 blocks, 1280 east groups timed from the last beat, 0 left before the mark allowed, 0 after the bound, 25 delayed by a later lane group held on the mark (25 cycles), 0 blocks wrong

A scratch copy of the testbench, not committed, counted that every east group
left in exactly the cycle of its upper bound, and 69 of them also in the
earliest cycle that the mark allowed, where the two bounds meet.

Two private copies of the tap crossbar, not committed, changed only the
above read step of later groups, one step up and one step down (held at 0).
The bench was built in two states by the simulator without the design's
assertions, as the mutants check runs it, and ``+test=wbloop_edges +seed=11``
failed on both::

    step up:   CHECK later groups FAIL: 45 blocks, 1280 east groups timed from the last beat, 0 left before the mark allowed, 832 after the bound, 34 delayed by a later lane group held on the mark (50 cycles), 0 blocks wrong
               ERROR [74952961] later groups: block 1180 east group 0 left 14 cycles after the last beat, at most 13 allowed by the mark
    step down: CHECK later groups FAIL: 45 blocks, 1280 east groups timed from the last beat, 34 left before the mark allowed, 0 after the bound, 3 delayed by a later lane group held on the mark (3 cycles), 12 blocks wrong
               ERROR [74813841] later groups: block 1180 east group 0 left 12 cycles after the last beat, before the mark allowed it (13)

Both runs ended in BENCH FAIL, with 833 and 52 errors. The present RTL passes
the same build.

Earlier cases of the same run also fail on both copies, so a whole step up or
down was not out of the bench's sight before. The step up makes the
mark-after-redo case take 13 cycles against its 12, and the step down gives
wrong pixels in a 16 x 16 D135_PRED block of the R3-9 sweep and in the
64 x 64 SMOOTH_PRED block of a far above-read scene. With the design's
assertions in, the step down stops the run at the tap crossbar's
``read_steps_written`` assertion before either.

We also repeated the probe of runs record mutants-6 on the same build, with
bit 8 of the unshifted term of ``first_top`` forced to 1. It gives the later
groups of row-order blocks 8 or more pixels wide four samples more in their
above read step, and the case passed (``CHECK later groups PASS``, 0 early,
0 late, ``BENCH PASS``). The groups that wait on the mark here all lie in the
first row of their block, whose top lane reaches AboveRow[8g + 7] or
AboveRow[8g + 8] for lane group g, the first two samples of a step (no zone-1
angle reaches past AboveRow[8g + 9]), so four samples more stay in the same
step. With 8 lanes the groups after the
first row start again below the mark, so by our reading a raise of less than
a step cannot move a port.

Sign-off's lock, design, bench, coverage and mutants checks passed on commit
c581ca5. The bench passed 17 of 17 items, and no recorded figure moved, since
they come from the ``workload`` run. Coverage reached 99.91% of lines and
99.89% of branches, with the same points of edge preparation left as in run
ci-17. The mutants check caught 26 of 30 (17 of 20 control), with the
survivors of run mutants-6 and every verdict as in run ci-17, and took
1,405 s against 1,204 s in run mutants-6.

================================ ================= =================
Figure                           Before            After
                                 (commit 5ea8a25)  (commit c581ca5)
================================ ================= =================
Bench items                      17 of 17          17 of 17
bench_cycles                     47,432            47,432
bench_wb_loop_cycles             15                15
bench_wb_lead_loop_cycles        15                15
bench_wb_lead_short_blocks       588               588
First group span, steps, redo    17, 3, 3          17, 3, 3
bench_fi32_cycles, alarm stall   98, 3             98, 3
wbloop_edges cycles              100,719           122,384
wbloop_edges blocks              1,177             1,357
wbloop_edges loops measured      783               918
wbloop_edges slowest loop        18                18
rtl_simulation_s                 40.0              45.4
================================ ================= =================

The first column was run on this machine just before the change. Its RTL and
testbench are those of run mutants-6. ``rtl_simulation_s`` follows the load
of the machine, which was running a whole sign-off beside both runs. Timed
back to back, the ``wbloop_edges`` run took 2.0 to 3.2 s of user time before
and 2.7 to 3.9 s after.

Not checked
-----------

- Only 8 lanes were run. The case takes the lane count from STATUS and
  handles 16, but its bounds were seen to hold only with 8.
- Only long leads are timed. A beat that lands while T's first pass is still
  writing (the lead sweep R4-2 of ``wbloop_hold`` makes such blocks) is not
  timed, because the pace of the first pass then depends on store reads that
  writeback refuses, which the ports do not show. By our reading the lower
  bound would still hold there, but the upper bound would not.
- Zone 2 and the column order (93 to 132 degrees), whose later groups take
  their above step from ``ahead_row0``, upsampled edges and blocks narrower
  than 16 are not in the sweep.
- The left read step of later zone-3 groups is timed, but no fault case was
  made for it.
- In the 16-wide blocks the held lane group reads AboveRow[16], which a beat
  on AboveRow[20..23] does not change, so an early release there shows only
  in the timing, not in the pixels.
- The count of held groups in the first east group rests on the first lane
  group leaving in cycle 3. The ports alone cannot tell a wait of the first
  lane group from one of the second.
- A later read step raised by less than a step passes the case, as the probe
  above shows.
- Gate-level runs were not made.
