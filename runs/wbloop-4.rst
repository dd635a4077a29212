Writeback loop, fourth build of the raw-copy plan
=================================================

We rebuilt the reviewed plan of the runs record wbloop-3 (The changed plan as
reviewed) on the frozen RTL, one step at a time, and ran the whole bench (the
10 runs of ``design.json``, through sign-off's ``design`` and ``bench`` checks
in Verilator, 3 or 4 jobs) on each step before committing it. The loop falls
from 29 to 18 cycles over every width and plane, but the limit of 16 is not
met yet, and edge preparation misses the clock in synthesis.

What each step does
-------------------

========= ==================================================================
Commit    Change
========= ==================================================================
4cecb85   The corner-store load follows ``prep_done`` of the origin block.
          Writeback is held from the load's start until its last read is in
          the command register (R3-4), each diagonal has a bit that a beat
          sets so the load leaves it alone, and edge preparation takes the
          next block during the load. That block's first step, which takes
          the corner, waits for the cycle after the load is done (R3-5).
45a56a0   Raw copy of each side (9 groups of 16 samples) in place of the
          response queues. A landing beat goes into the snoop register at the
          end of its input-register cycle and into the copy in the next one.
          Quarter bits keep a response off the quarters that a beat wrote,
          also in the snoop register's own cycle (R3-9 a and b). The restart
          issues its first step in the snoop register's cycle, one step a
          cycle, with one shared step counter for both sides (R3-10), one
          pending range (R3-2) and in-flight steps in the range dropped.
3d5c847   A waiting directional block issues as soon as its half is staged.
          The tap register holds each of its groups until ``prep_clear`` has
          been high for a whole cycle and the written mark covers every step
          that the group's 32-sample window reads, capped at each side's last
          step (R3-13). The edge-store wrapper forwards a word read at the
          edge it is written (R3-3), the alarm stops the tap register (R3-7),
          and ``prep_clear`` comes from the last flag in the input register
          (R3-15, unchanged).
5a36d53   Simulation checks bound into the design (not synthesized):
          ``redo_range_written`` (R3-2), ``sides_never_meet`` (R3-1),
          ``store_shadow`` on every edge-store bank (R3-3), and
          ``tap_stops_under_alarm`` in the lane array (R3-7).
988bde0   Smooth and Paeth blocks also issue early and wait in the tap
          register for every step, because the tails and the corner of the
          side registers are written by the last step. A snooped first sample
          comes with its multiple of five from the snoop register.
3b17d13   The filter-intra start register loads in the cycle in which edge
          preparation settles, a cycle before ``prep_done``. The engine's
          operand load in the next cycle reads side registers that the last
          step wrote in the settling cycle.
ef08628   The first, last and end samples of each side take a response
          without the snoop term, which their own muxes already put first,
          to take the snoop register's fanout off the corner-value path.
========= ==================================================================

Bench figures
-------------

Every row is the whole bench of that commit, all 10 runs passing. The loop
is the largest ``wb_loop_cycles`` of the two runs that print it (workload
seed 1 and filter seed 5), and DR-3 is the filter run's slowest loop by
width (4/8/16/32/64). The stimulus depends on the design's timing, so the
blocks measured differ from row to row.

========= ==== ==== ======================== =========== =========== ============== ===== ===== =====
Commit    Loop DR-3 Lanes Y                  Lanes U     Lanes V     Filter Y       Lane  fi32  Alarm
                                                                                    rate
========= ==== ==== ======================== =========== =========== ============== ===== ===== =====
de0f7b6   29   29   23 25 26 29 27           14 14 23 23 14 14 23 23 20 21 21 13    100   114   4
4cecb85   28   26   23 25 23 26 14           14 14 14 14 14 14 14 14 20 21 21 15    100   101   4
45a56a0   23   23   18 20 19 23 14           14 14 14 14 14 14 14 14 15 16 17 13    100   99    4
3d5c847   20   20   17 18 18 20 14           14 14 14 14 14 14 14 14 15 16 17 13    100   99    3
5a36d53   20   20   17 18 18 20 14           14 14 14 14 14 14 14 14 15 16 17 13    100   99    3
988bde0   18   18   17 18 18 18 14           14 14 14 14 14 14 14 14 15 16 17 13    100   99    3
3b17d13   20   20   17 18 18 20 12           14 14 14 12 14 14 14 12 14 15 16 12    100   98    3
ef08628   20   20   17 18 18 20 12           14 14 14 12 14 14 14 12 14 15 16 12    100   98    3
========= ==== ==== ======================== =========== =========== ============== ===== ===== =====

The slowest loops left are all DC blocks, which still wait for ``prep_done``
because the beat reaches the DC value only through the redone steps and the
DC pipeline. At 3b17d13 the filter run's slowest is block 3127, luma (32,160)
32x32 DC_PRED with counts 32/32, at 20 cycles, and the workload run's is block
184, luma (208,80) 16x16 DC_PRED, at 18. At 988bde0 the filter run had met no
DC block as slow as that, so its 18 is the luck of the stimulus, not a
change of the DC path. Every filter-intra width now meets the limit (16 cycles
at most), and the filter-intra cell loop stays at 3 cycles, because the engine
is unchanged.

Checks seen to fail
-------------------

Each new check was run once on a broken copy in a scratch folder, with the
whole bench. The copies were not committed.

============================ ====================================== ==================================
Check                        Broken copy                            Result
============================ ====================================== ==================================
``redo_range_written``       the step counter skips the step after  fails in all 10 runs (first at
                             a restart's first step                 453 ns of workload seed 1, step 1
                                                                    owed) and stops each run before
                                                                    a pixel is compared wrong
``store_shadow``             the edge-store forward never taken     fails in all 10 runs (first at
                                                                    344 ns of workload seed 1)
============================ ====================================== ==================================

The first version of ``redo_range_written`` compared the owed steps at the
cycle in which the block settles, when the last one or two redone steps are
still in the sample and filter stages, and failed in every run while every
pixel matched. The check now counts the steps in flight then, since no
restart can drop them after that cycle. The lost branch's check reported
misses in every run in the same way, and this may have been its cause, but
that build cannot be looked at again. ``sides_never_meet``,
``tap_stops_under_alarm`` and ``load_reads_first`` (the neighbor stores) were
not run on a broken copy.

Synthesis
---------

The project's synthesis at SS (``make synth``, 2 threads), on a copy of each
commit whose synthesis script also reports the worst path of each group:

========= ======= ================ ========= ========= ========= ========= ========= ========= ===============
Commit    Cells   Clock missed by  (a)       (b)       (c)       (d)       (e)       (f)       Edge
          total   (estimate)       decode    snoop     copy      result    mark and  settled   preparation
                                             fanout    window    to store  hold      to start  worst
========= ======= ================ ========= ========= ========= ========= ========= ========= ===============
de0f7b6   92,920  94 ps            -26.8                         +528.0    +387.6              -147.4
5a36d53   111,092 83 ps            -9.1      -110.1    +241.1    +312.9    -37.1               -120.9
988bde0   110,307 137 ps           -99.8     -67.8     +170.0    +307.6    +6.3                -155.9
3b17d13   110,256 154 ps           -58.3     -346.7    +177.9    +317.3    -2.1      -5.8      -346.7
ef08628   107,965 119 ps           -109.5    -132.0    +179.6    +312.9    -5.5      -12.8     -162.7
========= ======= ================ ========= ========= ========= ========= ========= ========= ===============

Slacks are report_checks figures in ps. The figures of one path move by up
to 100 ps between runs whose RTL differs elsewhere, because synthesis leaves
the buffering of wide fanouts to layout. The frozen RTL's row uses the same
groups on its own names (its snoop decode ends at ``hit``). The whole design's worst slack is
-341 ps at 5a36d53 and -306 ps at 988bde0, both on the tap crossbar's
``ahead_*`` registers, which the synthesis aim of 890 ps does not cover. The groups are (a) the writeback
input register to the snoop register, (b) the snoop register to the rest of
edge preparation, (c) the copy to the window and tap registers, (d) edge
preparation's write registers to the edge-store banks (to the forward
registers, which report_checks takes as the worst end), (e) the mark,
the hit and ``prep_clear`` to the tap register and the sequencer, and (f)
edge preparation to the filter-intra start register. At 3b17d13 path (b) ran
from ``snoop_left_write`` through an unbuffered fanout of 41 into the
response terms of the first sample and on to ``corner_value``, which ef08628
removed. At ef08628 edge preparation's worst path runs from the left store's
response valid through the first sample and the corner sum to
``corner_value``, as in the frozen RTL, and (a) and (b) end at ``hit_stop``
and at the window flags that the restart's own-cycle issue loads. The frozen
RTL missed by 94 ps in this synthesis, as recorded under Tools, Synthesis
settings.

At ef08628 the synthesized netlist holds 107,965 cells, 21,654 of them
registers, and 24,114.4 um2 with the macros (scripts/unit_cells.py, totals
equal to the synthesis report). Edge preparation has 40,898 cells (28,135
frozen), the neighbor stores 10,162, the lane array 17,736, and the edge-store
wrappers 1,404 with their forward registers. That is 15,050 cells more than
the frozen 92,915 (the review estimated 18,000 with parts not built here), and
about 2,180 um2 more cell area, which the locked core of 40,777 um2 has not
been tried with.

Mutants in the rewritten code
-----------------------------

========= ==================================================================
Mutant    Code in this build
========= ==================================================================
95        ``dc_step`` in edge preparation is unchanged and still closes the
          DC sum and clears the DC flag on a restart.
101       The corner request is now ``load_pending``, and the busy flag is
          read as ``corner_load_ready`` where ``load_pending`` is cleared. The
          flag can now be high there (two origin blocks of two planes back to
          back), so the argument of mutants-3 no longer holds.
109       Gone: the first-snoop sign test belonged to the group-already-read
          test (``snoop_above_read``), which the copy made unnecessary.
========= ==================================================================

Not done and weaknesses
-----------------------

- Forwarding the beat into the side registers and the DC sum (step 4 of the
  plan, R3-6 and R3-11) is not built, so DC blocks still wait for
  ``prep_done`` and filter-intra blocks for the end of the redo, and the
  filter-intra start a cycle after ``prep_clear`` (R3-14) is not possible. The double step, the second filter
  slice and the corner's own quarter bit (R3-9 c) are not built either. A
  corner change in the corner store redoes the whole edge as before.
- Early issue uses the whole 32-sample window rather than the lowest k0 and
  the highest k0 + 1 with non-zero weight, so a group can wait for a step it
  does not read. No assertion checks R3-13 per lane, and the cap at each
  side's last step rests on the argument that no lane reads past it with a
  non-zero weight.
- Smooth and Paeth groups wait for every step of the pass, and the loop
  formula 13 + n has not been measured block by block, since the bench
  prints only the slowest loop.
- The tap register also stops under the alarm for groups that do not wait,
  which moved the bench's alarm stall from 4 to 3 cycles. The alarm and the
  hold reach the tap register's enables and the issue register from the
  sequencer, path (e), which synthesis times at -5.5 ps.
- The design's worst slack in synthesis is now on the tap crossbar's
  ``ahead_*`` registers (-347 ps at ef08628, against -159 ps on
  ``k0_above_q2`` in the frozen RTL). Their enable is the issue valid, which
  now also waits for the tap-register hold. This was not examined further.
- Writeback is held for up to 8 cycles (4 for chroma) at every corner-store
  load. A last beat that arrives then is delayed, and the bench did not show
  it in the figures above.
- A block taken during a corner-store load waits for the whole load before
  its first step, not only for its own diagonal.
- None of the directed cases of R3-1 to R3-15 were written, and the bench
  runs were not traced. The clock gate enables were not changed. Edge
  preparation's busy now also covers a pending load and the corner wait, and
  the lane array's covers a held group through its valid bit. The clock gate
  check (``make check-clock-gating`` on 988bde0) passes, with 0 gated edges
  while an enable is low and no gate open after the 18 quiet gaps, and its
  fault case fails as it should, but it has no case with a held group or a
  long wait (R3-8).
- The layout, the flow on the locked outline (R3-17) and a whole sign-off run
  were not run. The edge filter's term registers, which the rtl check cannot
  decide, were left to their owner's change.

On main, the testbench's loop bound and the first layouts
---------------------------------------------------------

Each step above was landed on main as soon as its bench passed, with the
pending row renewed from its figure (28 cycles after the corner-store load,
run bench-s1 on 4cecb85; 20 after the tap-register hold, run bench-s3 on
3d5c847). The testbench then gained the checks of the loop that the review
asks for: the reference model counts the span, the steps and n of every first
east group, every run fails when n exceeds 3 or a measured loop exceeds 16
cycles, and two directed tests (``wbloop_edges`` and ``wbloop_hold``) work the
cases of R3-1, R3-2 and R3-4 to R3-15. On main every pixel of every run
matches, and four runs fail on the loop bound alone:

============================ ====================================================
Run                          Result on main (run bench-s7, commit 41a4f94)
============================ ====================================================
test=workload, seed 1        fails, a 32-wide D113_PRED block at 17 cycles
test=filter, seed 5          fails, a 16-wide DC_PRED block at 18 cycles (DR-3
                             20 cycles over every width and plane)
test=wbloop_edges, seed 11   fails, a 16-wide DC_PRED block at 19 cycles
test=wbloop_hold, seed 12    fails, a 64-wide SMOOTH_PRED block at 20 cycles
the other eight runs         pass
============================ ====================================================

In every run the first east group spans 16 to 18 samples and 3 steps, and n
is at most 3, so the model's check passes. Sign-off's coverage and mutants
need every run to pass, so they fail on main and are listed. To have their
figures we ran them once on a copy of the bench with only the loop error taken
out, in a private checkout that was not committed (run func-noloop, RTL of
commit ef08628): coverage passed (3 of 3 items), and mutants passed (2 of 2
items) with survivors 1 (a bit of the above copy's window multiplexer), 20
(filter intra's clock gate test enable), 27 (a response's quarter bit stuck
open), 97 (``dc_step`` loaded outside the setup state), 101 (the restart test
of the written mark) and 102 (the corner-load address taken in every cycle).
Survivor 27 shows that no bench case lets a stale response reach a quarter
that a beat has written, which is the case of review finding R4-1, so that
case still needs a directed test.

The first layouts of the design on the frozen outline, each the flow to GDS
on main at 8 or 6 threads:

========= ========== ========= ========= ============ =================================================
Run       Commit     Setup WNS Setup TNS Utilization  Worst path
========= ========== ========= ========= ============ =================================================
flow-s3   3d5c847    -17.9 ps  -238 ps   68%          tap crossbar, ``sum_above_q1`` to ``k0_above_q2``
flow-s5   ef08628    -30.0 ps  -1,675 ps 68%          tap crossbar ``window_quad_q1`` to the lane clock
                                                      gate's enable
layout-s5 ef08628    -25.5 ps            68%          the same path, sign-off's slack check (120 of
                                                      45,034 endpoints, 0.738 ns in all); hold, routing,
                                                      macros, electrical and clocks pass
flow-s6   f6e9a4e    -44.5 ps  -2,951 ps 68%          the DC division, ``quotient`` to ``scaled``
flow-s7   41a4f94    -23.4 ps  -644 ps   68%          a lane's Paeth and DC output
========= ========== ========= ========= ============ =================================================

The lane clock gate's enable took the tap-register hold through the issue
valid, and the gate is clocked about 200 ps ahead of the lane registers, so
commit f6e9a4e feeds the gate from the issue register's state before the
hold. A held group is in the tap register, which keeps the gate open by
itself, so the enable is the same in every cycle, and the bench and the
clock gate check give the same results. The worst path then moves between
runs (the DC division, the lanes' output), and no run closes. Utilization on
the frozen outline rises from 61.2% to 68% (the flow's figure), which is what
the layout check now reports without a bound.

CI run ci-7 (a clean clone of commit cb6f6dc, empty HOME, ``sh .ci/run``,
67 minutes) built the layout of the RTL of commit 41a4f94 and failed in
sign-off's layout checks on slew alone:

::

    FAIL  electrical   11 of 13 items passed, 1054 s
            fail slew/func/SS: 3 pins over; worst rebuffer7523/A 0.3448 ns (at most 0.32), _124416_/Y 0.3448 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 1061 s
            fail setup/func/SS: -0.017591 ns (at least 0), u_lane_array.g_lane[3].u_pixel_lane.carry_q6[1]$_DFF_P_/QN to u_lane_array.u_paeth_dc.out_pixels[38]$_DFF_P_/D; 44 of 44682 endpoints miss, by 0.2784 ns in all
    figures: wire_length_um=1.0591e+06 period_ns=0.74 setup_slack_ns=-0.017591 hold_slack_ns=0.003473 timed_endpoints=89825

Everything else passed: the testbench, coverage and mutants as listed, the
flow to GDS with no router violation, the floorplan check, the equivalence
proof of the routed netlist, the own checks with their fault cases (the
layout check reports 67.56% utilization on the frozen outline), the early
checks and the views with their checks. The slew misses are listed in
signoff/pending with their figure, since the repair is not closed on this
layout any more than setup is, and the hold margin has fallen to 3.5 ps.
