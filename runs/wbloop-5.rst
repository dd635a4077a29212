Writeback loop, fifth build: hold on the samples read, side-register forward and DC parts
=========================================================================================

We built the three parts of the reviewed plan that the fourth build left out
(review findings R3-13, R3-11 and R3-6) on top of commit 3f7d1f9, and ran the
whole bench (the 12 runs of ``design.json``, sign-off's ``design`` and
``bench`` checks, 4 or 5 jobs) on each step. The workload run now passes, and
every smooth, Paeth and DC block behind a late beat meets the 16-cycle bound.
Three runs still fail on the loop bound alone, all on blocks whose first pass
is still reading the stores when the last beat arrives.

What each step does
-------------------

========= ==================================================================
Commit    Change
========= ==================================================================
a10ef20   The tap register keeps the above step of the group's highest
          k0 + 1 and the left step of its lowest k0, each with a non-zero
          weight, formed from the issue register with its own copy of the
          lane sums, and compares them with the written mark (R3-13). The
          side registers take a landing beat from a forward register a cycle
          after the snoop register, with the tail, missing-side and corner
          rules (R3-11), so smooth and Paeth groups wait only for the steps
          of the AboveRow[j] that they read and for the first pass's last
          step. The hold alone (bench1) moved the stimulus so that fi32 rose
          to 256 cycles and the filter-intra reset case missed, so both
          changes went in as one commit.
2b36e19   A partial sum for every 4 samples of AboveRow[0..w - 1] and
          LeftCol[0..h - 1], rewritten whenever a response or the snoop
          register writes them, with the tail as one product (R3-6). The DC
          value reaches the side register at the end of the fourth cycle after
          the write, a waiting DC block issues early, and its group leaves the
          tap register once both sides are read in and no part was written in
          the two cycles before. ``dc_step`` and the step sums are gone.
eb3bde3   Checks ``mark_restart_below`` and ``dc_total_from_copy`` bound into
          edge preparation. The DC parts are summed at each group position
          before the block's quarter picks them, and cleared in the setup
          state; the forward registers clear while idle.
b56c07b   Check ``read_steps_written`` in each lane of the tap crossbar.
========= ==================================================================

Bench figures
-------------

Every row is the whole bench of that commit, every pixel matching in all 12
runs. The loop columns are ``wb_loop_cycles`` of each run that prints it, and
DR-3 is the filter run's slowest loop over every width and plane.

========= ====== ====== ===== ===== ==== ===== ===== ===== ===================================
Commit    work-  filter edges hold  DR-3 Lane  fi32  Alarm Runs failing
          load                                 rate
========= ====== ====== ===== ===== ==== ===== ===== ===== ===================================
3f7d1f9   18     20     23    22    20   100   98    3     4, loop bound alone (run bench0)
a10ef20   18     19     23    20    19   100   98    3     4, loop bound alone (bench2)
2b36e19   16     17     19    20    17   100   98    3     3, loop bound alone (bench3)
eb3bde3   16     17     19    20    17   100   98    3     3, loop bound alone (bench6)
b56c07b   16     17     19    20    17   100   98    3     3, loop bound alone (bench7)
========= ====== ====== ===== ===== ==== ===== ===== ===== ===================================

DR-3 at b56c07b, slowest loop by width 4/8/16/32/64: luma lanes 16 17 16 16
12, chroma lanes 12 at every width, luma filter intra 14 15 16 12. The
filter-intra cell loop is unchanged at 3 cycles. In the directed runs the DC and
CFL blocks measure 12 to 18 cycles (9 of 20 at 14), and the smooth and Paeth
blocks 12 to 16.

The loops over 16 cycles that are left:

- ``wbloop_hold``: 16 x 16 D67_PRED (17 to 20) and D203_PRED (17, 18) blocks
  of the R3-9 and R4-1 sweeps. One traced block (120, counts 32/32) was taken
  by edge preparation a cycle before the last beat, had its first responses 3
  to 6 cycles after the beat (the above read waits behind the beat's own store
  write) and left the tap register in cycle 11.
- ``wbloop_edges``: 16 x 16 D135_PRED blocks (17 to 19) of the same sweeps, and
  the R3-6 DC and CFL cases with an early or same-cycle last beat (16 to 18),
  whose first pass is in the loop.
- ``filter`` seed 5 and ``wbloop_edges``: one 8 x 8 D67_PRED block each at 17
  cycles, not traced.

These are the case of review finding R4-2. The 13 + n count assumes that the
first pass is over, and the fix it needs (starting the first pass from the
descriptor queue, or a stated lead between descriptor and last beat) is not
part of this build. The workload run passes, so its row in the pending list no
longer fails and has to be removed there.

Checks seen to fail
-------------------

Each check passes in all 12 runs and was run once on a broken copy in a scratch
folder (tests ``wbloop_edges`` seed 11 and ``workload`` seed 1). The copies
were not committed.

======================== =========================================== ==============================================
Check                    Broken copy                                 Result
======================== =========================================== ==============================================
``mark_restart_below``   the written mark counts one step less       fails in both runs ("restart from step 3
                                                                     above the written mark 0")
``dc_total_from_copy``   the DC total leaves out the left tail       fails in ``wbloop_edges`` (total 2901, copy
                                                                     4430); ``workload`` passes, since no block
                                                                     there has a short left count when it is checked
``read_steps_written``   the tap register takes the group's first    fails in both runs ("lane 6 reads above step 1,
                         lane as its highest                         the mark covered 1 steps at release")
======================== =========================================== ==============================================

``read_steps_written`` checks the above side only. The lanes keep the left k0
only within the window, so the left side's lowest sample is not checked
against the mark.

Mutants
-------

Mutant 95 (the ``dc_step`` register) no longer exists: the DC value has no
step in its path. The code of mutant 101 as named in the run func-noloop (the
restart test of the written mark, ``6'(restart_from) < written_count``) still
exists, and its argument, that a restart never starts above the steps already
written, is now the check ``mark_restart_below``. The corner-load busy flag
that the older records call mutant 101 (``corner_load_ready`` where
``load_pending`` clears) also still exists. A probe assertion that the flag
shows ready in every cycle with ``load_pending`` passed in the partition,
workload and stress seed 3 runs, but the runs record wbloop-4 shows a case
(two origin blocks of two planes back to back) where it does not hold, so it
was not made a check. Sign-off's mutants check was not run.

Synthesis
---------

The project's synthesis at SS (``make synth``, 4 threads) on the RTL of
eb3bde3, which b56c07b changes only by its check. The group figures come from
a scratch copy of the synthesis script that also reports the worst path into
or out of each group, run on the same RTL with the same result.

=========================================== ===========
Path (worst endpoint)                       Slack, ps
=========================================== ===========
whole design (``above_read_step_q1``)       -304.6
edge preparation (snoop register to the
DC parts)                                   -211.7
tap crossbar (``above_read_step_q1``)       -304.6
tap crossbar ``ahead_*``                    -221.8
issue register to the read steps (new)      -304.6
read steps and reads flags to the hold      +129.2
DC parts to the sums of four (new)          -88.1
sums of four to the total (new)             -88.2
total to the scaled quotient (new)          -161.6
scaled quotient to ``side_dc`` (new)        -20.5
into the forward registers (new)            +18.8
forward registers to the side registers     +69.5
``dc_current`` to the hold (new)            +150.1
``side_ready`` to the hold (new)            +131.2
=========================================== ===========

The netlist holds 115,437 cells, 22,063 of them registers, and 25,346.0 um2
with the macros. Edge preparation has 48,935 cells (40,898 at ef08628), the
lane array 17,644 and the neighbor stores 10,440 (scripts/unit_cells.py). The
first synthesis of 2b36e19 missed by 386.7 ps on the DC parts, whose
rotation by the block's quarter fanned out from ``block`` through the adders;
eb3bde3 moved the adders ahead of the rotation and took the acceptance decode
off the clears. Figures of one path move by up to 100 ps between runs whose RTL
differs elsewhere (runs record wbloop-4).

Not done and weaknesses
-----------------------

- The read-step path from the issue register (three-operand lane sum, maxBaseX
  compare and step) is the design's worst path at -304.6 ps. It needs the top
  lane's sum kept one group ahead like ``ahead_*``, which was not built.
- The merged shift and multiply of the DC division misses by 161.6 ps, and
  the DC parts by 211.7 ps. Splitting either adds a cycle to the DC loop
  (15 cycles).
- The edge-preparation growth (about 8,000 cells) has not been tried on the
  frozen outline (R3-17), and no layout was run.
- Smooth and Paeth blocks whose corner moves in the corner store wait for
  ``prep_done``; no bench case was seen to reach that path.
- R4-2 is open, and with it the three failing runs.
- The clock gate check was not rerun. Edge preparation's busy covers the DC
  pipeline through its write history, and the forward needs no clock beyond
  the snoop register's.

After the record
----------------

The open points above were taken up on main as follows.

========= ==================================================================
Commit    Change
========= ==================================================================
224a875   The tap crossbar's first rows and columns, its top lane's product
to        and its read steps come from registers kept one group ahead and
5d428fd   from constants of the block's shape, and the DC sums add the
          samples before they are turned to their unit's place (synthesis
          at SS: read step -304.6 to -38.1 ps, snoop register to DC parts
          -211.7 to -19.3 ps, total to quotient -161.6 to +4.8 ps; no cycle
          added, every bench figure unchanged).
ed5ff83   The edge-store write register behind the filter is removed, so a
          step counts in the written mark in cycle 4 + n as the table has
          it. The 8 x 8 D67_PRED blocks with an upsampled above side fall
          from 17 to 16 cycles, and DR-3 from 17 to 16.
950e7af   The interface states the descriptor lead that the loop figure
          assumes (review finding R4-2).
4bce22e   The testbench judges every loop by that lead and sweeps the
to        acceptance around the last beat, and all 12 runs pass (run
774fedf   func-s10). Coverage passes, and mutants reach 83.3% of all.
========= ==================================================================

A filter-intra start on the side registers being current, without waiting
for edge preparation to settle, was also built and run on the bench. It took
the filter-intra loops of 8 and 16 wide blocks from 15 and 16 to 13 cycles,
but the filter run's 32 x 32 figure rose from 98 to 193 cycles, above the 160
of the specification, because the changed timing moved the stimulus so that
a 32 x 32 block waited behind three lane blocks. It was not taken onto main.
A 32 x 32 filter-intra block whose last beat lands at the start of its edge
therefore still takes 17 cycles in a scratch sweep (no bench case holds it).

Four surviving mutants were tried against new directed cases, and none was
killed: 0 (the above DC count when the count is a multiple of 4) leaves the
sum unchanged, because the partial mask then covers the whole unit; 2 (one
multiplexer input of the above copy) is reached only at an odd base, which
only 4-wide blocks have, and they read no further than copy index 31; 5 (the
90-degree zone test) gives the same taps in zone 2 with zero steps; 26 (a bit
of the later groups' read step) only changes how long a later group may wait.
These are readings of the RTL, not proofs.
