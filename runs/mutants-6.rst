Survivors 20 and 26 of the whole draw
=====================================

Two survivors of the whole draw had no full argument in any record: 20, which
holds edge preparation's clock gate open, and 26, a bit of the top lane's
product in the tap register. We worked both through against the RTL and the
netlist that the mutants check simulates. By our reading neither can change a
port of the top under any input, so neither gets a test, and the RTL and the
testbench are unchanged. Run mutants-6 ran sign-off's lock, design, bench and
mutants checks on commit 53df646 and gave the same verdicts as run mutants-5.

==== ======================================= ========================================
No.  Change                                  Why no test sees it
==== ======================================= ========================================
20   pin SE of edge preparation's clock      every register of edge preparation
     gate cell stuck at 1                    holds or reloads what it holds while
                                             the gate's enable is low
26   bit 8 of the shift-by-2 term of         with 8 lanes only zone-2 blocks select
     ``first_top`` stuck at 1                that term, and their later groups
                                             never read ``ahead_top``
==== ======================================= ========================================

How the mutants check runs a mutant
-----------------------------------

The check reads the RTL without delays or assertions, flattens it and
simulates the mutated netlist (``mutants/mutated.v`` of the run) in the 12
bench runs, with the mutant chosen by a run argument. The bound checkers have
no outputs and lose their assertions, so ``clock_gate_checks`` is not part of
what the mutant runs simulate. In that netlist mutant 20 is a single gate,
``scan_en`` ORed with the mutant's select in front of pin SE of edge
preparation's gate cell. The name
``u_filter_clock_gate.u_clock_gate_checks.test_enable`` in the check's note is
only the name that the flattening kept for the ``scan_en`` net. The stuck-at
therefore does not reach the test enable that the bound checker sees, and the
checker would fail on it if it ran. The testbench cannot stand in for it,
because it may not reach inside the design (sign-off's design check, item
``bench/inside``), and the gate's hierarchical name differs between the RTL
and the flattened netlist anyway.

Mutant 20, edge preparation's gate held open
---------------------------------------------

The gate's enable is ``prep_valid || prep_busy || core_reset``, and ``busy``
covers the state machine, the done pulse, the three stages of the step
pipeline, the DC pipeline up to four cycles after its last write, the corner
load and the wait for it. With the enable low we went through every register
of ``edge_prep``, its two ``edge_side`` units, the two ``edge_filter`` units
and ``edge_dc``. Each one falls in one of three groups:

- registers loaded only at accept, in setup, for a valid step, a response, a
  snooped beat or a restart, none of which can happen while idle, so they hold
- registers loaded in every cycle from values that do not change while idle
  and that had settled before the gate closed (the DC pipeline, the
  ``dc_current`` flag, the step numbers of the pipeline, the kept first sample
  and the quarter turn), so they reload what they hold
- registers loaded in every cycle from the snoop port or the corner store (the
  snoop register's pixels, sums and decoded steps, the forward pixels and the
  corner sample), which are read only under a flag that is cleared while idle
  or at accept and set in the same edge that reloads the data, except the
  corner value, which is loaded again in setup before any step reads it

In both designs the gate passes the edge that ends the accept cycle, so from
that edge on the two run alike. Edge preparation drives no port itself. By
this reading the mutant only spends power. That is the intent of the gates
(Intra predictor specification, section Clocks, resets and crossings), and a
test of it has to look at the gate, as the project's own clock gate check
does.

We mirrored the mutant in a private copy of the RTL, with pin SE of that one
gate cell tied high behind a run switch and the instance's ``test_enable``
left on ``scan_en``. With the bound checks in, all 12 runs stop at the first
checked edge after reset (7,981 ps, and 5,021 ps in ``resets``) on::

    clock_gate: gated clock 1 in a cycle whose enable was 0

The project's clock gate check also fails on its fault case on the present RTL
(``make check-clock-gating-fault``) and passes without it::

    clock_gating: edge preparation enable low in 3921 cycles with 3921 gated edges, 601 gated edges with the enable high, open after 0 of 18 quiet gaps
    CHECK clock_gating FAIL

Probe: the same copy with only the clock gate assertion switched off, and a
testbench copy that folds every output port into a hash at each falling edge
of ``clk`` and ``pclk`` after the first reset. All 12 runs passed with the
same hash as the unmutated design, while edge preparation's clock gave 5,652
(``workload``) to 232,324 (``resets``) edges with its enable low. The hash is
not blind to timing alone. Holding every first group for one above step more
moved it in all 12 runs, and 3 of them failed.

Mutant 26, the top lane's product of a short column-order block
----------------------------------------------------------------

``first_top`` is the top lane's above product in a block's first group, dx
shifted by the top field of the shape table (``FIRST_SHIFTS``). It seeds
``ahead_top``, which the tap register keeps one group ahead for the above read
step of later groups (Intra predictor specification, section Lanes and the tap
window, Lane pipeline). The first group's own read step is formed from dx and
the shape constants and does not use ``first_top``.

The mutant sets bit 8 of the shift-by-2 term, so it changes ``first_top`` only
where the table's one-hot top field selects a shift of 2. With 8 lanes that is
the entry of column-order blocks 4 pixels high (4x4, 8x4 and 16x4), for either
value of the zone bit. Column order is set only for directional modes from 93
to 132 degrees, by the same rule in ``derive_params`` and in the sequencer's
angle table, and those angles are all in zone 2, whatever the mode and angle
delta of the descriptor. ``ahead_top`` is loaded at a first group together
with ``block_zone2``, from the same issue register, and at later groups from
itself or from ``first_top``. It is read in one place, the later groups' read
step, and only when ``block_zone2`` is 0. A zone-2 group takes lane 0's row
product ``ahead_row0`` there. So whenever ``ahead_top`` holds the forced bit,
nothing reads it, and the mutant changes no output for any input. Sign-off's
proof did not decide it, because this needs the zone and the column order from
the sequencer's table to agree, several registers away.

The runs record mutants-4 guessed that the change is timing only. That holds
only for 16 lanes, which sign-off does not run. There the table also gives
shift 2 to row-order blocks 4 pixels wide, outside zone 2 as well, and the
mutant would raise the above read step of their later groups by up to 4
samples. The product only grows, so those groups would wait longer and never
leave early. No run was made with 16 lanes.

Probe: a copy of the tap crossbar counted the first groups whose entry has a
top shift of 2 and the later groups that read ``ahead_top``, and kept an
unmutated copy of ``ahead_top`` to compare the read steps. In the 12 runs, 15
to 295 first groups a run had that entry (none in ``wbloop_hold``), all in
zone 2. Between 7,465 and 87,109 later groups a run read ``ahead_top``, none
of them after such a first group. With the mutant on, no later group's read
step changed and the port hashes equalled those of the unmutated design in all
12 runs.

Run mutants-6
-------------

=============================== ================= =================
Figure                          mutants-5         mutants-6
=============================== ================= =================
Commit                          c4e25f1           53df646
Mutants caught, all             26 of 30          26 of 30
Mutants caught, control         17 of 20          17 of 20
Survivors, all                  0, 2, 20, 26      0, 2, 20, 26
Survivors, control              90, 104, 105      90, 104, 106
Bench                           12 of 12 runs     12 of 12 runs
=============================== ================= =================

Control mutant 106 is 105 of mutants-5, renumbered by the RTL mends since. One
mutant of the whole draw was replaced as proved equivalent and one control
mutant was caught by a hang, and every verdict is the same, mutant for mutant,
as in run ci-17 (commit 0ecaf09). The mutants check took 1,204 s. The bench
figures did not change (bench_cycles 47432, lane rate 100%, loop 15 cycles,
lead loop 15, first group 3 steps, 32x32 filter intra 98 cycles, alarm stall
3). Sign-off's figure ``rtl_simulation_s`` was 38.9 s in this run, against
44.3 s in run ci-17 and 31.8 s in run ci-16 on the same bench. It follows the
load of the machine, which was running a whole sign-off beside this run.

Not checked
-----------

Neither reading is a proof by a tool, and sign-off's proof left both
undecided. For mutant 20 the walk through the registers is an RTL reading, and
the probe covers only the stimulus of the 12 runs. For mutant 26 the argument
covers every input of the 8-lane design, and 16 lanes were neither argued in
full nor simulated. Coverage and gate-level runs were not repeated, since the
RTL and the testbench did not change.

Two weak spots turned up on the way:

- The bound clock gate check accepts a gated edge whenever its own
  ``test_enable`` input was high. A test enable stuck at 1 at the gate's
  instance port, rather than at the cell's pin, would pass it. The project's
  clock gate check does not read the test enable, and its fault case is that
  very instance-port form, so it catches both.
- With 8 lanes the later groups keep pace with the written mark. The tap
  register held a later group on its above step in 7 cycles over all 12 runs,
  against 80 to 11,695 cycles a run for first groups. A probe that forced the
  same bit 8 into the unshifted term instead (row-order blocks 8 or more
  pixels wide, where ``ahead_top`` is read) gave 186 to 4,847 later groups a
  run a higher read step and changed no port in any run. A fault that makes
  later groups wait longer is therefore out of the bench's sight, and one that
  lets them leave early can show only in those few held cycles.
