Why the rtl check rests on random cycles
========================================

Sign-off's rtl check compares the final netlist with the RTL register by
register. In runs signoff-2 and signoff-3 it proved all but 144 of its 59,377
compare points, and spent most of each run (it ended 66 minutes into signoff-3) on
the random cycles that stand in for those points::

    note: not a full proof: 144 of 59377 compare points rest on 20000 random cycles
    (u_edge_prep.u_above_filter.base[0][14], u_edge_prep.u_above_filter.base[0][15],
    u_edge_prep.u_above_filter.base[1][14] and 141 more)

Cause
-----

Every one of the 144 points is a bit of the edge filter's term registers
(``base``, ``inner_term`` and ``outer_term`` of u_edge_prep.u_above_filter and
u_edge_prep.u_left_filter, 72 a filter) that has no reset and can only ever
load 0. The bits are the two low bits of ``inner_term`` (a sum shifted by 2
or 3), its high bits and those of ``outer_term`` on the slots that never
interpolate, and bits 14 and 15 of ``base``, which the sum's range never
reaches. Their enable is the filter's load, a register that resets to 0, so
at the end of reset they are still undefined, and they keep their name in the
netlist because synthesis keeps every register. There each has D =
NOR(QN, load), which clears on the first load and holds otherwise, exactly as
the RTL does.

The solver is not what stops. The part that the check hands on after its
solver calls (abc.rest.aig) has no gates left and every output constant in
both the whole run and small cases. Small cases of our own, each with a
scratch sign-off configuration and ``--only rtl``, isolated the trigger:

======================================================= ==================
Case                                                    Result
======================================================= ==================
edge filter alone, load an input                        all proved
edge filter behind a load register without reset        all proved
edge filter behind a load register that resets to 0     72 undecided
the same with the reset left out of the design          all proved
the same with the load register resetting to 1          all proved
edge preparation alone, the project's synthesis         the same 144
======================================================= ==================

So the check leaves a register undecided when it is still paired with a
netlist register, its enable is held off by a declared reset, and it can
only load 0. Where synthesis removes such a register, the check proves it as
a constant of the RTL. This rule is read from the cases above, not from the
check's code. The two registers that the check lists as only in the RTL
(u_neighbor_stores.superblock_x4[4] and superblock_y4[4]) are bit 4 of the
luma entry, which nothing reads, and are only listed.

Fixes tried
-----------

=============================================== ================================== ==================
Fix                                             Result                             Cost
=============================================== ================================== ==================
keep no register list in synthesis, so that     rtl fails: 21 registers differ,    not usable
constant and equal registers go                 175 undecided, 56 without partner
keep every register but the 144, from a list    complete on edge preparation alone 112 of 144 go in
                                                (5,433 of 5,433, 230 s instead of  the whole design;
                                                2,753 s)                           the list is built
                                                                                   from the check's
                                                                                   own points
=============================================== ================================== ==================

Neither is taken. The first breaks the pairing that the check needs, and the
second needs a list that only the check's own output can give, with 32 of the
registers kept by synthesis even so. The cure is in the RTL: either store only
the bits of the three term registers that can change (``base`` in 14 bits,
the terms without their constant bits per slot), or load them in every cycle
so that they are defined after reset. Edge preparation is being reworked for
the writeback loop (runs record, wbloop-3), and the term registers change
with it, so the cure goes in with that change. Until then the check passes
with its note, and a whole run takes about an hour.

The cure
--------

The edge filter now stores only the bits of its term registers that can
change (commit 684943c): ``base`` keeps 14 bits a slot, the interpolating
slot of each pair keeps the inner term from bit 2 and the outer term as a
13-bit two's complement value, and the other slot keeps the inner term from
bit 2 and the outer from bit 1. The sum stage rebuilds the same 16-bit terms.
The first check of that change paired the wrong bits: the stored ranges began
at bits 2 and 1, the netlist numbered its registers from those bits and the
check's reading of the RTL from 0, so 40 netlist registers had no partner and
472 next states differed. Declaring every range from bit 0 (commit 7ade2c7)
cured that. Commit 41a4f94 then forms the pair sums from the taps first, with
the strength and upsampling choosing among them last, because after the trim
synthesis put the strength select at the head of the centre-term adder (the
filter's ``base`` registers reached -24.2 ps on a routed layout).

=============================================== ========================= =========
Run (``--only design,logic`` on the frozen RTL  rtl check                 Time
with the filter change, 2 jobs)
=============================================== ========================= =========
7ade2c7                                         6 of 6 items, every point 884 s
                                                proved
41a4f94                                         6 of 6 items, every point 963 s
                                                proved
=============================================== ========================= =========

Both runs prove 18,766 of 18,766 register next states, 213 of 213 outputs and
2,392 of 2,392 macro inputs, with no point left to random cycles. They ran on
the frozen RTL with the filter change alone, in a private checkout laid out
with ``make final`` at 2 threads. The check has not yet been run on main with
the writeback-loop design, whose edge preparation is larger. A random
comparison of the old and the new filter (4,000,000 inputs, no mismatch, and
a planted sign-extension fault seen to fail) backs the bench, and is not a
proof. Bit 0 of ``base`` on the slots that do not interpolate cannot change
the result, and synthesis drops it.
