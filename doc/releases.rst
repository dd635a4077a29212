Releases
========

The README gives the targets of the present main. This page keeps the story
of each release, and the commands that rebuild it.

Release 1.2
-----------

Release 1.2 is tag v1.2, and the block is not signed off in it. Its RTL
differs from release 1.1 in five mends, each with a test of the testbench
that fails before it: the DC value's zero tail product, the corner store's
forward of a writeback beat's corner pixel to the block that restarts on it,
and three in the crossings (the core waits for CTRL after a reset of its own,
clears of STATUS.ALARM are counted in four bits, and a source reset waits for
the transfer in flight). Its floorplan places each unit in a region of its
own, with the lane array around the sensor's keep-out, and the keep-out is
closed to M1 to M4 routing up to the sensor's edges. The outline, the pins,
the macros, the sensor, the power grid and the reserved M7 tracks are those
of release 1.0, so the chip keeps the block's placement (559 of 559 signal
pins at their 1.0 shape, and the abstract equal to 1.0's). The layout is
routed to GDS with its hand-off views.

Every target of the specification is met but the writeback loop, the one row
of signoff/pending. The release run, whose bars allow no open item, ends in
SIGNOFF FAIL on that row alone:

::

   SIGNOFF FAIL intra_pred (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

That line is the release run release-3, ``make signoff SIGNOFF_ARGS="--release -j 8"``
on a clean checkout of commit 5ea8a25. Sign-off refuses ``--record`` in a
release run, and the figures recorded for release 1.1 no longer held (the
unit regions lengthened the wiring by 22%), so run record-1 first wrote this
layout's figures with the checks that give them, and the release run's record
check found all 24 equal. Release-3 rebuilt the layout of run mend-1 with the
same routed netlist, DEF and parasitics. No whole run without the release
bars was made on this layout; it would end in SIGNOFF OPEN on the same row.
The release commit adds only documents and runs records to commit 5ea8a25.

After release 1.2
-----------------

Main moved on with a testbench case only, on the RTL, netlist and layout of
release 1.2. A case at the end of the ``wbloop_edges`` run (commit c581ca5)
times every east group of 45 blocks whose later lane groups follow a redo
against the written mark, and fails when their read step is one step high or
low. Sign-off's function checks on that content passed with the same
figures, 26 of 30 and 17 of 20 control mutants (runs record later-groups-1).

Targets and results of release 1.2
----------------------------------

Figures of release 1.2 come from the release run release-3 on commit 5ea8a25
unless the row names another run, and those of release 1.1 from release-2.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Status
     - Release 1.1
   * - Whole sign-off, both modes, every corner
     - SIGNOFF PASS
     - 29 checks pass; goals fails on the writeback loop; SIGNOFF FAIL under the release bars
     - open
     - the same
   * - Writeback loop
     - at most 16 cycles
     - 21 from the last beat (bench run wbloop_hold, whose descriptors come too soon after the beat on purpose); under the descriptor lead, 14 to 16 in every bench run, but 17 to 22 for two kinds of block in the lead sweep lead-sweep-1, which is not a sign-off run
     - open, pending
     - the same
   * - Setup slack at 0.740 ns, SS 0.63 V 100 C
     - at least 0
     - +8.5 ps (func), +71.1 ps (shift)
     - met
     - +15.5 ps, +55.9 ps
   * - Hold slack, FF
     - at least 0
     - +6.2 ps
     - met
     - +9.3 ps
   * - Port registers of clk from the mean arrival
     - at most 37 ps
     - 16.4 ps at SS
     - met
     - 27.9 ps
   * - Clock slew, TT
     - at most 60 ps
     - 36.4 ps
     - met
     - met
   * - Router and DRC violations
     - none
     - 0 and 0 (DRC on 89 of 442 sampled windows)
     - met
     - 0 and 0
   * - LVS
     - clean
     - passes (metal and vias traced; SRAMs and sensor as black boxes)
     - met
     - passes
   * - Static drop, typical corner
     - at most 3%
     - 2.09% VDD, 1.89% VSS
     - met
     - 2.08%, 1.89%
   * - Drop at the sensor's supply pins (own check)
     - at most 1.5%
     - 0.05%
     - met
     - 0.05%
   * - Sensor keep-out (own check)
     - 3 um ring closed to cells and to M1 to M4 routing
     - no cell in the ring, 0.000 um2 of it open on M1 to M4 (runs record keepout-1)
     - met
     - 10.8 of the ring's 162 um2 open on each of M1 to M4
   * - Units in their regions (own check)
     - at least 95% of each unit's cells
     - 97.9% (lane array) to 100% (runs record mend-1)
     - met
     - not held
   * - SLVT share
     - at most 25% of cells
     - 14.2%
     - met
     - 10.6%
   * - Outline
     - 42,578.3 um2, 3:2
     - 42,578.3 um2, 1.500
     - met
     - the same
   * - Utilization of the frozen core
     - reported from the run
     - 70.93% (135,857 placed cells)
     - recorded
     - 70.97%
   * - Testbench against the reference model
     - every run passes
     - 12 of 12 runs on the RTL, the synthesized and the final netlist
     - met
     - 12 of 12
   * - Coverage
     - 90% of lines and branches
     - 99.9% and 99.9%
     - met
     - 99.9%, 99.9%
   * - Mutants
     - 85% of all, 70% of control
     - 26 of 30, 17 of 20 control; survivors 0, 2, 20, 26 of all and 90, 104, 106 of control, each with a reading of the RTL and a probe, not a proof (runs records mutants-4 to mutants-6)
     - met
     - 26 of 30, 16 of 20
   * - Alarm to stall at the ports
     - at most 4 cycles
     - 3
     - met
     - 3
   * - 32x32 filter intra
     - at most 160 cycles
     - 98
     - met
     - 98
   * - Planned size
     - about 80,000 placed cells (first estimate)
     - 117,419 synthesized standard cells, 135,857 placed; by unit in the specification
     - over
     - 117,386, 138,668
   * - rtl check
     - passes
     - passes in 7,995 s; 35 of 69,046 points (the DC sum's tail products) rest on random runs
     - met, not a full proof
     - 11,177 s; 34 of 68,986
   * - Hand-off views and their checks
     - abstract keeps reserved M7 tracks free; model within 2 ps or 2%
     - pass, with fault cases; rebuilt views equal the committed ones; the abstract equals that of 1.0
     - met
     - pass
   * - Power in the workload
     - none set
     - 240.1 mW (189.8 mW in the macros)
     - recorded
     - 240.0 mW

What is open: the writeback loop, as in release 1.1 (see below). Other weak
points: the rtl check rests 35 of 69,046 compare points on random runs; hold
margin at FF is 6.2 ps and setup margin at SS 8.5 ps, both less than in
release 1.1, since the unit regions lengthened the wiring; seven mutants
survive with readings of the RTL and probes, not proofs; the SRAM timing is
typical-only and the sensor views are the project's own, so those paths are
estimates; a second reset of a crossing's destination within a few source
cycles of the first can lose the crossing's resend (runs record
crossings-1); after a reset of the core alone STATUS.ALARM keeps its rules
only once CTRL has crossed again, a limit that the interface states; the
corner race cases, run alone as test ``corner_race``, take 17 cycles for
16 x 16 Paeth blocks (runs record corner-race-1). runs/release-3.rst records
the release run and runs/record-1.rst the record run.

Release 1.1
-----------

Release 1.1 is tag v1.1, and the block is not signed off in it. It brings the
writeback loop from 29 cycles to 21 from the last writeback beat, and to 16
for every block of the bench runs under the descriptor lead that the
interface states, with the fifth design of edge preparation (runs records
wbloop-4 and wbloop-5). The outline, the pin map, the macros, the sensor, its
keep-out, the power grid and the reserved M7 tracks are those of release 1.0,
so the chip keeps the block's placement (runs record footprint-1). The
layout is routed to GDS with its hand-off views: the GDS, the routed
netlists, SPEF, the SDC of each mode, an abstract that keeps the reserved M7
tracks free, a boundary Liberty view for SS, TT and FF, and the sensor's
views (``make views``).

Every target of the specification is met but the writeback loop, the one row
of signoff/pending. The whole run on a clean checkout ends in SIGNOFF OPEN on
that row; the release run, whose bars allow no open item, ends in SIGNOFF
FAIL on it alone:

::

   SIGNOFF OPEN intra_pred (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL intra_pred (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults


The first line is the whole run signoff-9, ``make signoff SIGNOFF_ARGS="--record -j 8"``
on a clean checkout of commit 4b60045; the second is the release run
release-2, ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit 9f27bec. Between the two commits only documents, runs records, the
message of the clock gate check and one bench case's model of the left store
changed; the netlist and the layout are the same, and the release run's
record check found its figures equal to those that signoff-9 recorded. The
release commit adds only documents, runs records and the reason of the
pending row to commit 9f27bec. Release 1.1 is made with the loop open under the fallback that its plan
allowed: every other check passes, and the loop is shorter than release
1.0's 29 cycles.

After release 1.1
-----------------

Between the tag and the work on unit regions, main moved on with testbench
changes only, on the RTL, netlist and layout of release 1.1.

- The test ``lead_large`` and ``make lead-sweep`` (commit 63b369b) sweep the
  descriptor lead of larger blocks outside sign-off. The sweep fails on the
  present design, a listed miss (runs record lead-sweep-1).
- A case in the ``wbloop_edges`` run (commit c4e25f1) checks the loop after
  redone ranges that end below the steps already written, and catches
  control mutant 103. Sign-off's function checks on that content (run
  mutants-5) caught 26 of 30 mutants and 17 of 20 control with the bench
  figures unchanged, and its gate-level runs on release-2's netlists (run
  gates-s13) passed 24 of 24 items. Mutants 90, 104 and 105 survive with
  readings of the RTL and probes, not proofs (runs record mutants-5).
- ``.ci/run`` with an empty HOME on a clean checkout of commit e796b57 passed
  in 70 minutes (run ci-13), with the same mutant figures.

Targets and results of release 1.1
----------------------------------

Figures of release 1.1 come from the release run release-2 on commit
9f27bec unless the row names another run; those of release 1.0 from its
release run release-1 on commit 05ae2d6.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Status
     - Release 1.0
   * - Whole sign-off, both modes, every corner
     - SIGNOFF PASS
     - 29 checks pass; goals fails on the writeback loop; SIGNOFF FAIL under the release bars (SIGNOFF OPEN in signoff-9)
     - open
     - 29 checks pass, goals open; SIGNOFF FAIL under the release bars
   * - Writeback loop
     - at most 16 cycles
     - 21 from the last beat (bench run wbloop_hold, whose descriptors come too soon after the beat on purpose); under the descriptor lead, 14 to 16 in every bench run, but 17 to 18 for 32 x 32 filter-intra blocks and up to 22 for 64 x 64 smooth and Paeth blocks in the lead sweep lead-sweep-1, which is not a sign-off run
     - open, pending
     - 29
   * - Setup slack at 0.740 ns, SS 0.63 V 100 C
     - at least 0
     - +15.5 ps (func), +55.9 ps (shift)
     - met
     - +26.4 ps
   * - Hold slack, FF
     - at least 0
     - +9.3 ps
     - met
     - +8.7 ps
   * - Port registers of clk from the mean arrival
     - at most 37 ps
     - 27.9 ps at SS
     - met
     - 6.6 ps
   * - Router and DRC violations
     - none
     - 0 and 0 (DRC on 89 of 442 sampled windows)
     - met
     - 0 and 0
   * - LVS
     - clean
     - passes (metal and vias traced; SRAMs and sensor as black boxes)
     - met
     - passes
   * - Static drop, typical corner
     - at most 3%
     - 2.08% VDD, 1.89% VSS
     - met
     - 2.08%, 1.89%
   * - Drop at the sensor's supply pins (own check)
     - at most 1.5%
     - 0.05%
     - met
     - 0.05%
   * - SLVT share
     - at most 25% of cells
     - 10.6%
     - met
     - 9.2%
   * - Outline
     - 42,578.3 um2, 3:2
     - 42,578.3 um2, 1.500
     - met
     - the same
   * - Utilization of the frozen core
     - reported from the run
     - 70.97% (138,668 placed cells)
     - recorded
     - 61.2%
   * - Testbench against the reference model
     - every run passes
     - 12 of 12 runs on the RTL, the synthesized and the final netlist
     - met
     - 10 of 10
   * - Coverage
     - 90% of lines and branches
     - 99.9% and 99.9%
     - met
     - 100%, 99.8%
   * - Mutants
     - 85% of all, 70% of control
     - 26 of 30, 16 of 20 control; survivors 0, 2, 20, 26 of all (runs record mutants-4) and 90, 103, 104, 105 of control, which no record had examined by this run
     - met
     - 29 of 30, 17 of 20
   * - Alarm to stall at the ports
     - at most 4 cycles
     - 3
     - met
     - 4
   * - 32x32 filter intra
     - at most 160 cycles
     - 98
     - met
     - 114
   * - Planned size
     - about 80,000 placed cells (first estimate)
     - 117,386 synthesized, 138,668 placed; by unit in the specification
     - over
     - 92,885 synthesized
   * - rtl check
     - passes
     - passes in 11,177 s (13,698 s in signoff-9); 34 of 68,986 points (the DC sum's two tail products) rest on random runs
     - met, not a full proof
     - 8,035 s; 144 of 59,377 on random runs
   * - Hand-off views and their checks
     - abstract keeps reserved M7 tracks free; model within 2 ps or 2%
     - pass, with fault cases; rebuilt views equal the committed ones; the abstract equals that of 1.0
     - met
     - pass
   * - Power in the workload
     - none set
     - 240.0 mW (189.7 mW in the macros)
     - recorded
     - 230.6 mW


What is open: the writeback loop, listed in signoff/pending. Sign-off's goal
reads it from the last beat alone, which no design meets for a descriptor
accepted at or after that beat, so the interface states a lead between a
block's descriptor and the last beat (Interface of the intra predictor,
section Descriptor lead). Under that lead every block of the 12 bench runs
stays within 16 cycles, but the lead sweep lead-sweep-1 finds two kinds of
block above it: 32 x 32 filter-intra blocks (17 to 18 cycles, at every lead)
and 64 x 64 smooth and Paeth blocks whose last beat lands inside their first
pass of edge preparation (up to 22). The sweep is not one of sign-off's
runs, because a failing run stops its gate-level runs and mutants; the
integration notes list both misses.

Other weak points: the rtl check rests 34 of 68,986 compare points on random
runs (runs record signoff-9); hold margin at FF is 9.3 ps; the descriptor
ports' registers are clocked 27.9 ps after the mean; eight mutants survive,
four of them with readings of the RTL, not proofs, and four of control logic
not yet examined at the run's commit; the SRAM timing is typical-only and
the sensor views are the project's own, so those paths are estimates; the
synthesized netlist misses the clock by 167 ps on the corner value of edge
preparation and closes only in layout; in a four-state simulation the bound
check of the DC total reports unknown totals taken as current, which no
two-state run shows and which was not traced (runs record lead-sweep-1). runs/release-2.rst records the
release run and runs/signoff-9.rst the whole run, with what each found.

Release 1.0
-----------

Release 1.0 (tag v1.0, commit 45e0e8f, which carries the RTL and layout of
commit 05ae2d6) took 29 cycles in the writeback loop. It is rebuilt and
judged from its own checkout:

::

   git checkout v1.0        # or commit 45e0e8f
   make signoff SIGNOFF_ARGS=--release


Its release run release-1 ended in
``SIGNOFF FAIL intra_pred (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults``,
on the loop alone, and its README gives its own figures.


.. figure:: figures/congestion.png

   Routing congestion of the placed layout of the frozen RTL on the frozen
   outline, ``make regions`` at commit 180d32f, before release 1.0.
