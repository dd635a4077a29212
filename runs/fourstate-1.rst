Four-state runs of the testbench
================================

Sign-off builds the testbench in two states, where every register and memory
word starts at some known value. The first try of the lead sweep in four
states, where they start unknown, failed on two kinds of error that no
two-state run shows (runs record lead-sweep-1). In run fourstate-1 we ran the
12 sign-off runs and ``lead_large`` (seed 13) in four states on commit
bf1e277, traced both kinds cycle by cycle, fixed them and ran them again on
commit 82c6dbd. The traces came from a scratch copy of the testbench that
printed signals inside the design and is not in the repository. The unknown
DC totals needed a design fix and a check fix. The early filter-intra
failures needed a check fix only.

Unknown DC totals, design fix
-----------------------------

``edge_dc`` adds each side's tail as the last available sample times its
repeat count. The last-sample registers of ``edge_side`` have no reset and
are written only when a block reads that side, so after a reset they stay
unknown until the first block that has the side. A block without the side,
or with every sample of it available, has a count of 0, but in four states
an unknown times 0 is unknown. The total is then unknown, and in a block with
one side so is the DC value. The second block of a tile after a reset
(Interface of the intra predictor, section Clocks and resets) has only one
side, and as a DC_PRED block it left with unknown pixels. The bench reads
pixels as integers, so it saw these as 0::

    block 3 plane 0 (32,0) 32x32 mode 0 delta 0 counts 0/32: pixel (0,0) is 0, expected 512      (stress, seed 3)
    block 1 plane 0 (0,32) 16x32 mode 0 delta 0 counts 32/0: pixel (0,0) is 0, expected 534      (wbloop_edges, seed 11)

The reset check now ends its first traffic with a 4 x 4 DC_PRED block whose
only neighbor is the block to its left (commit 03792ff). On the old RTL it
failed with ``CHECK reset_x FAIL pix_data 256621ps``.

The fix (commit 73d376c) gives a zero tail for a zero count, in lines 100 to
103 of ``rtl/edge_dc.sv``, two lines of code and a comment. No other RTL
line changed. In two states the product was already 0, and a Yosys
equivalence proof of the old and the new ``edge_dc`` passed on all 383
points. The same proof failed on a copy whose tail was 1 for a zero count.
The reset check and its fault case pass with the fix.

Unknown DC totals, check fix
----------------------------

With the design fix, 575 failures remained in the workload and 121 in
``lead_large``. Every one was in a block with the wait bit, in its run or
drain state, with ``prep_clear`` low. Such a block reads its edge before the
beats that it owes have landed. Early in a run the store words that those
beats will write have not been written since power-up, so they are unknown,
and so are the copy, the DC parts, the total and the check's own sum. The
flag ``dc_current`` rises once both sides are read in and no part has been
written for two cycles. The tap register still holds every DC group until
``prep_clear`` has been high for a whole cycle, and by then the beat has
written the copy again. The check now judges a watched block's total only
from that cycle (commit 990f0c5). An unwatched block is judged as before.

The workload's second block shows the sequence. It is the 32 x 32
D113_PRED block at (32, 0) with counts 0/32 and the wait bit. Cycles are the
bench's core cycles.

======= ==================================================================
Cycle   Event
======= ==================================================================
467     accepted by edge preparation
479     first left response, all 16 pixels unknown (the left store column
        that the block at (0, 0) has not yet written back)
483     ``dc_current`` high with an unknown total, and the check fails in
        every cycle up to 602
603     the right-column beat of the block at (0, 0) in the snoop register
604     ``prep_clear`` high, the beat written into the copy and the parts
605     left parts known, ``prep_clear`` high for a whole cycle
607     ``dc_current`` high again, total still unknown from the above tail
        (the design fault above)
======= ==================================================================

The block's groups never read the DC value, and every pixel matched the
model.

Early filter-intra assertions, check fix
----------------------------------------

All 17 assertions of the filter-intra engine failed once, at the first
rising edge of ``clk``, 211 ps after the start. The lead sweep record gave
211 ns, but the simulator reports in picoseconds. ``rst_n`` is low from time
0, but the core reset reaches the design through its two-flop synchronizer,
which has no reset, so its output is still unknown at the first edge. An
unknown reset does not disable the assertions. They are written as
``!a || b`` and fail on the engine's unknown registers. From the second edge
the reset is 1 and disables them. The assertions of the other units are
implications, which hold on an unknown antecedent. The design carries no
unknown out of this, and the reset check finds every port known from the end
of the reset. The testbench now holds the design's assertions off for the
first two clock edges (commit d9d0556).

Results
-------

Each run in four states, before (bf1e277) and after (82c6dbd). DC is the
number of messages of the DC total check, FI those of the filter-intra
assertions and bench the testbench's own error count.

=================== ========== ========== ============== ===============
Run                 DC         FI         Bench before   Bench after
=================== ========== ========== ============== ===============
workload, 1         900 / 0    17 / 0     0              0, BENCH PASS
modes, 2            1498 / 0   17 / 0     0              0, BENCH PASS
stress, 3           1181 / 0   17 / 0     64 (pixels)    0, BENCH PASS
partition, 4        313 / 0    17 / 0     0              0, BENCH PASS
filter, 5           507 / 0    17 / 0     0              0, BENCH PASS
alarm, 6            2113 / 0   17 / 0     24             24
resets, 7           714 / 0    17 / 0     0              0, BENCH PASS
registers, 8        388 / 0    17 / 0     1              1
modes, 9            1515 / 0   17 / 0     0              0, BENCH PASS
stress, 10          761 / 0    17 / 0     0              0, BENCH PASS
wbloop_edges, 11    1665 / 0   17 / 0     32 (pixels)    0, BENCH PASS
wbloop_hold, 12     3075 / 0   17 / 0     0              0, BENCH PASS
lead_large, 13      761 / 0    17 / 0     41             41 (loop miss)
=================== ========== ========== ============== ===============

``lead_large`` prints the same result lines as in lead-sweep-1, in four
states and in two (``make lead-sweep``), and fails only on the listed loop
miss. ``make -f tests/bench_four_state/bench_four_state.mk
bench-four-state`` passes on the workload. Its fault target fails both
faulty copies with the check's own message, the second at 4,395,071 ps,
after the reset::

    edge_prep: DC total 17 taken as current, the copy sums to 16
    operand register out of step with the issue register

Sign-off's bench check (``signoff run signoff/intra_pred.toml --only
lock,design,bench -j 3``) passed on 82c6dbd with the figures of mutants-5::

    PASS  bench        17 of 17 items passed, 124 s
    figures: bench_cycles=47432 bench_lane_rate_pct=100 bench_wb_loop_cycles=15 ... bench_fi32_cycles=98 bench_alarm_stall_cycles=3

What failed or was not checked
------------------------------

- ``alarm`` and ``registers`` fail in four states before and after, on the
  testbench's STATUS.ALARM and CTRL.RUN checks. In ``registers`` a probe
  found the acknowledge register of the control crossing unknown at 3 us.
  The core reset loads it from the synchronized request while the APB
  reset has not yet acted, so it stays unknown and no CTRL write reaches the
  core in four states. In two states it takes 0 or 1 and the crossing works.
  This is not fixed, and the alarm failure was not traced.
- Coverage, mutants, gate-level runs, synthesis, the rtl check and the
  equivalence proof were not run on the new ``edge_dc``. Its new select may
  change the mutants drawn there (mutant 105 of mutants-5 is in it).
- A nonzero repeat count with an unknown last sample would still give an
  unknown total. No run showed one.
- The testbench compares pixels as integers, so an unknown bit counts as 0.
  The scratch probe watched the pixel port in all 13 runs after the fix and
  found no group with unknown pixels or tags, and the reset check looks for
  them, but the bench itself does not.
- The four-state runs are not part of ``make ci``. The sign-off bench check
  noted that its runs took 56 s together against its 40 s aim, with the
  machine held to 3 cores.
