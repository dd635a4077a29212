Surviving control mutants of edge preparation
=============================================

Run func-s13, on the testbench and RTL of commit 63b369b, caught 26 of the
30 drawn mutants and 16 of the 20 control mutants. The four control
survivors all sit in edge preparation, and the check had proved none of them
harmless:

==== =========================================================================
No.  Change
==== =========================================================================
90   ``left_dc_partial`` loads in every state but setup, instead of in setup
103  ``written_high`` takes its update only in restart cycles
104  ``corner_load_x4`` loads from the block register in every cycle
105  the DC rounding in ``edge_dc`` loads in every cycle but the start cycle
==== =========================================================================

For each we worked out from the RTL which register takes a different value
and when, and whether an allowed stimulus carries that value to a port. One
of the four (103) changes the timing at the pixel port and is now caught by a
new directed case. For the other three we found no path to a port. Those are
RTL readings, backed by probes in the 12 bench runs, and not proofs.

Mutant 103, the written mark after a short redo
-----------------------------------------------

After a redo the written mark should go back to the highest step already
written, since the steps past the redone range still hold what the earlier
pass wrote (specification, Edge preparation). With the mutant the high mark
stays at zero in a run without overlapping restarts, so a redo that ends
below the written steps leaves the mark at the end of the redo. A later beat
that restarts above that mark then does not lower it, its redone steps never
match it, and the mark stays low until the block settles. A group that reads
steps between the two is held in the tap register until ``prep_done``
instead of leaving when ``prep_clear`` has been seen. Pixels do not change,
only the cycle of the first group.

The new case in ``wbloop_edges`` builds this on a 16x16 D67_PRED block at
(64, 64) with counts 32/32. W writes back AboveRow[24..27], [16..23], [8..15]
and [0..7] one at a time, each followed by four or five beats that land
nowhere (W's right column and its row pixels past the above count), so that
every redo ends before the next beat. The last beat, AboveRow[28..31], lies
past the three above steps that the first group reads. The loop table of the
specification (Writeback loop) gives 12 cycles for such a beat, and the case
fails the run if the loop is longer or the bench's n for the beat is not 0.

We made the mutation by hand in a copy of the RTL and ran lock, design and
bench through sign-off. With the bound checks in, ``mark_restart_below``
stops the run at the case's last beat and also fails ``stress`` seed 10::

    edge_prep: restart from step 3 above the written mark 2      (wbloop_edges, seed 11)
    edge_prep: restart from step 3 above the written mark 1      (stress, seed 10)

The mutants check simulates the netlist without assertions, which is why the
mutant survived. A second copy without that assertion fails only on the new
case::

    CHECK mark after redo FAIL: loop 15 cycles at n 0, at most 12 expected at n 0

The unmutated design passes all 12 runs and prints
``LOOP block 365 plane 0 (64,64) 16x16 D67_PRED counts 32/32: 12 cycles, n 0``.

On the mutant copies the figures also moved (bench_cycles 51495 against
47432, bench_fi32_cycles 166 against 98) with no run failing on them, since
the bench bounds neither figure.

Mutant 90, the partial flags of the left DC parts
-------------------------------------------------

The mutant reloads ``left_dc_partial`` in every cycle but setup. The block
register, the parameters and ``have_left`` change only at accept, so the
reloaded value is the setup value in every cycle except setup and the first
run cycle, where it still holds the previous block's flags. The flags only
matter where a left part is written, by a response or by the snoop register.
Neither can happen in those two cycles: the first left request leaves in
setup and its response comes three cycles later, the previous block settled
with no response owed, and the snoop write registers are cleared at accept
and fed only while watching, which starts after setup.

Probe: a copy of the RTL reported any left part write in setup or the cycle
after. It never fired in the 12 runs, which wrote left parts in later run
cycles 157 to 4,856 times each.

Mutant 105, the DC rounding
---------------------------

The rounding register holds the previous block's value only in the cycle
after setup. The DC pipeline samples the rounding one cycle after a part
write, so only the setup write (the cleared parts) takes the old value, and
its quotient reaches ``side_dc`` four cycles later. A block with a side
present always has a response write after setup, whose quotient follows and
overwrites the stale one, and ``dc_current`` cannot rise before that because
it waits for every response and for two cycles without a write. A block with
no side gives 512 whatever the rounding.

Probe: ``dc_current`` with a side present and no part written since setup. It
never fired, against 6,167 to 96,329 cycles per run of ``dc_current`` after a
write.

Mutant 104, the superblock column of the corner load
----------------------------------------------------

With the mutant ``corner_load_x4`` follows the block register, which changes
at the next block's accept. The neighbor stores sample it only when the load
starts (``corner_load_valid`` and ``corner_load_ready``). When the load starts
in the cycle after the origin block settles, which is the next block's accept
cycle at the latest, both designs give the origin block's column.

A later start needs an earlier load still running when the next origin block
settles. That block needs ``prep_clear``, so it waits for the last beat of
the earlier origin block, and writeback is held from the load's start until
its last read issues. With the last read issued in cycle X, ``wb_ready`` rises
in X + 1, the beat is in the input register and seen in X + 2 and
``prep_clear`` rises in X + 3. The load's last response is in X + 3 as well,
so the store is free in X + 4, the cycle after the earliest settling. The
margin is zero cycles, so a change to the load or the writeback path can
expose this mutant.

Probe: a load that started in any cycle other than the one after settling at
an origin. It never fired, against 18 to 444 loads per run.

Result
------

==== ============================================ ======================================
No.  Mutant                                       Status
==== ============================================ ======================================
90   left DC partial flags loaded outside setup   survives; no left part is written
                                                  while the flags are stale (RTL
                                                  reading and probe, not a proof)
103  high written mark updated only on restart    caught by the new wbloop_edges case
104  corner load column follows the block         survives; the load always starts in
                                                  the cycle after settling (RTL reading
                                                  and probe, zero margin, not a proof)
105  DC rounding loaded outside the start         survives; the stale quotient is always
                                                  overwritten before it is current (RTL
                                                  reading and probe, not a proof)
==== ============================================ ======================================

Run mutants-5 ran the function checks (lock, design, bench, coverage and
mutants) on a side copy with the content of commit c4e25f1, which holds the
new case. Mutant 103 is caught by
``wbloop_edges`` seed 11, and its repeated run on the mutants check's own
netlist prints the case's failure::

    LOOP block 365 plane 0 (64,64) 16x16 D67_PRED counts 32/32: 15 cycles, n 0
    CHECK mark after redo FAIL: loop 15 cycles at n 0, at most 12 expected at n 0

================================ =============== ===============
Figure                           func-s13        mutants-5
================================ =============== ===============
Mutants caught, all              26 of 30        26 of 30
Mutants caught, control          16 of 20        17 of 20
Coverage, lines and branches     99.9%, 99.9%    99.9%, 99.9%
Bench runs, simulated time       44 s            44 s
================================ =============== ===============

The bench figures did not change (bench_cycles 47432, lane rate 100%, loop
15 cycles, lead loop 15, 32x32 filter intra 98 cycles, alarm stall 3). The
runs still take 44 s against sign-off's 40 s, which the new case changed by
a fraction of a second. The survivors of the full draw (0, 2, 20 and 26) are
those of runs record mutants-4 and were not looked at again.

Run gates-s13 then ran lock, design, bench and gatesim through sign-off with
the testbench of commit c4e25f1 on the synthesized and final netlists that
the release run release-2 built from commit 9f27bec, whose RTL is the same.
All 12 runs, the new case among them, passed on both netlists from every
start (gatesim 24 of 24 items, 1,452 s), with the same bench figures.

The new case depends on the beat spacing. If the writeback path or the redo
gets slower, a redo may still be open when the next beat arrives, the mark
is then lowered and raised in the same way by both designs, and the case
passes on the mutant without saying so. It covers one block shape, mode and
plane.
