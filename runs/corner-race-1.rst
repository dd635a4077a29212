Corner race: a moved corner taken from the store's older pixel
==============================================================

A block C whose corner pixel comes in the last beat of an earlier block A
could be predicted from the pixel that the corner store held before that
beat. The case is a tall or wide A beside C, so that A holds both C's left
column (or above row) and its corner, while B, the other transform block of
C's coding block, needs no writeback and leaves first. The corner race cases
of the testbench (commit 1204315, run at the end of ``wbloop_edges`` and as
test ``corner_race``) send A's corner segment as its last beat 0 to 15 cycles
after B's groups have left, with B's row or column right behind it, for 210
blocks C in 4 x 4 and 16 x 16, with A on the left and above.

Failing case
------------

On the RTL of commit 29783d0, ``+test=wbloop_edges +seed=11`` failed with
534 errors, 88 of the 210 blocks C wrong::

    ERROR [50729801] block 471 plane 0 (36,20) 4x4 mode 12 delta 0 counts 4/4: pixel (0,0) is 771, expected 0
    CASE corner race 4x4 PAETH_PRED at (36,20), A on the left, B's row first, A's last beat 0 cycles after B's groups left, wrong
    CHECK corner race FAIL: 88 of 210 blocks C wrong, A's last beat 0 to 15 cycles after B's groups left, ...

A scratch display in edge preparation, not committed, traced block 471
(values before each clock edge, times in ps). A's last beat is in the
writeback input register in the cycle before the first line. The store flags
the corner write while its read port still shows 0, and the restart a cycle
later issues step 0 while ``corner_sample`` still holds 0 and the port shows
1023::

    TRACE 50720000 state 3 snoop 1 addr 000904 corner_hit 1 hit 1 restart 1 step_go 1 issue_step 0 corner_rd 0 corner_sample 0
    TRACE 50721000 state 3 snoop 0 addr 000904 corner_hit 0 hit 1 restart 1 step_go 1 issue_step 0 corner_rd 1023 corner_sample 0

Cause and fix
-------------

The corner store wrote its diagonal flops at the end of the cycle in which it
raised ``corner_hit``, and edge preparation restarted the steps a cycle
later. Step 0 took ``corner_sample``, which lags the read port by a cycle,
and ``corner_times_six``, which was formed from ``corner_sample`` and lagged
by two, so the restarted step kept the old unfiltered and filtered corner.
No later step takes the corner again, and the side registers' corner comes
from step 0. In the blocks that came out right, one of B's beats presumably
restarted the steps again a cycle or more later (not traced).

Commit d8f5d0a forwards the beat's pixel on the store's read port in the cycle
of ``corner_hit`` and forms ``corner_times_six`` from the read port beside
``corner_sample``. Both hold the new pixel in the restart cycle, and also in
the cycle after a corner-store load's done pulse, the earliest first step of
a block taken during the load, where ``corner_times_six`` had the same lag.
The restart keeps its cycle, so the writeback loop is unchanged. The corner
read path gains a 2:1 mux behind the diagonal mux, selected by the hit
compare, and the add of the multiple of six moves in front of
``corner_times_six``. A bound check (``corner_current``) requires every first
step of a block with both sides to take the pixel that the store shows, and
its multiple of six.

The above and left restarts were read for the same lag and have none: a
restarted step reads the copy a cycle after the snoop register writes it, the
first pixel and its multiple of five come from the snoop register in its own
cycle, and the last and end samples are registered with the copy.

Results
-------

Bench runs with the simulator's two-state build (sign-off's ``lock``,
``design`` and ``bench`` checks, 4 jobs, and the same runs built locally).

============================== =============== ============== ===============
Run                            29783d0 RTL,    forward alone  d8f5d0a
                               1204315 bench
============================== =============== ============== ===============
wbloop_edges seed 11, blocks C 88 of 210       20 of 210      0 of 210
wrong
sign-off bench, 12 runs        11 pass         not run        12 pass
corner_current check           fails in        not run        holds in all
                               wbloop_edges                   13 runs
                               and corner_race
corner_race seed 13, alone     566 errors      18 of 210      6 errors, the
                               (88 wrong)      wrong          16 x 16 Paeth
                                                              loops
============================== =============== ============== ===============

With the forward alone, the 16 x 16 directional and filter-intra blocks
that filter the corner stay wrong, from the multiple of six. The sign-off
figures are unchanged by the mend, ``bench_max_wb_loop_cycles`` 21 and
``bench_max_wb_lead_loop_cycles`` 16. The cases add 32,543 cycles to
``wbloop_edges`` (68,176 to 100,719), 0.6 s of its run in the sign-off runs
above. The four-state
run of ``wbloop_edges`` seed 11 (``bench-four-state``) passes on d8f5d0a.

Open and not checked
--------------------

- Test ``corner_race`` alone adds 16 x 16 PAETH_PRED blocks C, and on
  d8f5d0a six of the twelve take 17 cycles after B's last beat (four on the
  previous RTL). They are those whose order puts B's beat that lands on C
  last, two cycles after A's corner beat. A moved corner redoes the whole
  edge and holds smooth and Paeth groups until ``prep_done``, and the landing
  beat two cycles later presumably restarts the redo (not traced). The run is
  a listed miss and not one of sign-off's runs.
- The cases run inside ``wbloop_edges`` because sign-off's bench allows
  twelve runs and ``design.json`` has twelve.
- The lag after a load was found by reading only. No directed case makes
  it, and the check holds on the previous RTL in every run but the two with
  the new cases, so no run of the bench issued a first step from a stale
  multiple of six after a load.
- A beat taken in the first cycle after a load's hold and a load response to
  the same diagonal write the flops in one cycle, and the response wins. The
  diagonals of the last load group lie 29 to 31 (13 to 15 in chroma) from
  the origin, which no beat reaches that early in an AV1 stream. Not changed.
- Coverage, mutants, gate-level runs, synthesis and timing of the new corner
  path were not run. The bench runs at LANES = 8, the design's value, and the
  repository has no 16-lane run.
