Mutant survivors after the clock gate check
===========================================

The four survivors of the runs record mutants-2 (19, 95, 101 and 109) were
worked through again against the RTL. Mutant 19 now fails a new clock gate
check, which runs with the project's own checks beside sign-off. By the
arguments below, mutants 95, 101 and 109 change no port and no figure of the
testbench under any stimulus that the interface allows, so they get no test.
Neither the RTL nor the sign-off testbench changed, so sign-off's mutants
check still reports all four. In run mutants-3 (``--only
design,bench,coverage,mutants``, 4 jobs, 1,110 s for the mutants) it caught 29
of 30 mutants (one by a hang, one more replaced as proved equivalent) and 17
of 20 control mutants, with every unmutated run passing. These are the same
verdicts, mutant for mutant, as the same check run before the change.

===== ========================================== =============================================
No.   Mutant                                     Result
===== ========================================== =============================================
19    pin SE of edge preparation's clock gate    killed by the clock gate check (its fault
      stuck at 1                                 case), survives in sign-off's check
95    the DC step register of edge preparation   survives, no port or figure changes from the
      never loaded                               all-ones start
101   the corner-store busy flag read as 0 in    survives, equivalent
      the corner request
109   the first-snoop sign test stuck at 0       survives, reached by no allowed stimulus, and
                                                 undone by the corner-store hit if it were
===== ========================================== =============================================

Mutant 19
---------

The mutant keeps edge preparation's gated clock running while its enable is
low, which no port shows. A first version of the check bound a monitor into
the kit's clock gate cell from the sign-off testbench, and sign-off's design
check rejected it, because that testbench must not reach inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/clock_gate_monitor.sv:45 bind ICGx2_ASAP7_75t_R

That version was removed. The check is now a test of its own (``make
check-clock-gating``, also in ``make own-checks``), run in the simulator with
the kit's model of the clock gate cell. It takes the enable that the top gives
each gate at every falling edge of ``clk`` and counts rising edges of the
gated clock after a low enable, outside scan mode and the core reset. The test
enable is not read. Eight blocks without neighbors run one at a time and then
back to back, before and after a core reset, and after each quiet gap of 40
cycles all three enables must be low. Its fault case ties the test enable of
edge preparation's gate high, the same change as the mutant. A second fault,
the lane array's enable tied high, was run once by hand to see the quiet-gap
part fail. The figures below are from ``make check-clock-gating`` of this
change.

================ ========= ====== ========== ========== ============
Gate             Enable    Edges  Stray      Stray      Open after
                 low       with   edges,     edges,     quiet gaps
                 (cycles)  enable design     fault      (of 18)
                           high
================ ========= ====== ========== ========== ============
lane array       1,676     2,914  0          0          0
filter intra     4,180     410    0          0          0
edge preparation 3,826     764    0          3,826      0
================ ========= ====== ========== ========== ============

::

    clock_gating: edge preparation enable low in 3826 cycles with 3826 gated edges, 765 gated edges with the enable high, open after 0 of 18 quiet gaps
    CHECK clock_gating FAIL

With the lane array's enable tied high the check failed with the lane array
open after 18 of 18 quiet gaps.

Mutant 95
---------

``dc_step`` is loaded in the setup state and read in two places, the step that
closes the DC sum (the smaller of the pass end and ``dc_step``) and the clear
of the DC flag on a restart (``restart_from <= dc_step``). From the all-ones
start it holds 31. For a DC or CFL block no side is upsampled and each side's
DC steps equal its edge steps (w / 8 above, (h - 1) / 8 left), so ``dc_step``
equals the last step. The pass end never passes the last step, because a
beat's stop is clipped to it, and a restart begins at or below the beat's
step, which does not pass its stop. With 31 both reads therefore give the same result in every cycle of a DC
block, with late beats and restarts included.

For the other modes the mutant moves the DC close to the end of the pass. That
changes the value written to ``side_dc`` of the block's half, which the lanes
read only for DC blocks, and a DC block writes its own value into its half
before its lanes read it. It also keeps the DC pipeline busy a few cycles
longer, which holds edge preparation's gate open. ``prep_done`` of these
blocks does not wait for the DC value, so no cycle count at the ports moves.
An instrumented copy of ``edge_prep`` in the ten bench runs of mutants-3 saw
290 to 1,333 DC sample cycles a run and no DC cycle where the close or the
clear differed, against 581 to 4,262 moved closes a run in other blocks. No
test was added, since an assertion on the register would only restate the RTL.
From a zero start the bench kills the mutant (mutants-2).

Mutant 101
----------

The argument of mutants-2 holds. Only edge preparation starts corner loads,
from the corner request, and the busy flag falls at the edge that registers
the done pulse on which edge preparation leaves the corner wait. The core
reset clears both. The flag is therefore low in every corner-request cycle.
Coverage agrees, since the else arm of ``if (corner_load_ready)`` in the
corner request is one of the two branch arms that the runs of mutants-3 never
reach.

Mutant 109
----------

The argument of mutants-2 needs two corrections. Dropping the sign test
changes the result for an above-row beat that starts left of column x, so it
holds the corner pixel (x - 1, y - 1), whenever the beat's wrapped group is
not below the groups already requested. That is the case when x is a multiple
of 16, and also when no above group has been requested yet. The beat need not
end at column x - 1. The change only turns a restart into an extension, and
only while the block is at step 0.

A beat that holds the corner pixel and lies in the current superblock is also
a corner-store hit, which restarts a block that is not at a superblock origin
one cycle later, from step 0 to its last step, in both designs. That restart
loads the step, the pass end and both side queues the same way, and the one
step that the mutant may issue in between is dropped before its DC sum and
edge-store write. A beat outside the current superblock comes from an earlier
superblock, whose writeback ended before this superblock's origin block was
released. The beat also needs the above-left block's writeback to be pending
while the block is prepared, so the previous block must have had neither a
wait bit nor a superblock origin. In the partitions worked through (four-way
splits, the three-way partitions, and chroma blocks after their luma) that
previous block always reads a neighbor written back after the above-left
block. This is an argument, not a proof. An instrumented copy in the ten bench
runs of mutants-3 counted 127 to 776 above-row hits a run, none starting left
of column x, and no corner-store hit on a watched block. The other branch arm
that coverage never reaches is the corner-store restart (``if
(!corner_moved)``, else arm).

Not checked
-----------

Sign-off's mutants check does not run the clock gate check, so it still counts
mutant 19 as a survivor. The reasons for 95, 101 and 109 are arguments, and
sign-off's proof did not decide them. The corner-store restart of a watched
block is never exercised by the testbench, and by the argument under mutant
109 no allowed stimulus reaches it, so a fault in it would go unseen. The
clock gate check has one fixed stimulus, and it does not report an enable
that stays high for a few idle cycles inside the traffic. Gate-level
simulation was not run, as the sign-off testbench is unchanged.
