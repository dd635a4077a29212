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
