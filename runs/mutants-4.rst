Mutants of the fifth design
===========================

Run func-s10 (commit 774fedf) caught 25 of the 30 drawn mutants against the
bar of 26, and sign-off's note said why none of the survivors had been tried
further::

    note: survivors were not tried for differences that no output uses: the design has a loop, or a net with two drivers

The loop was ours. Edge preparation forms the snoop register's DC sums in a
combinational block that writes each sum at a turned index. Every entry is
written once for each turn, but read as written, each of the 192 bits keeps
its old value on the paths that do not write it, so it feeds back through its
own multiplexer chain. Yosys's check reported 192 logic loops, all at that
line, and the proof model of the mutants check was refused for the same
reason (``Network contains a combinational loop``). Commit d2d1fdc clears the
sums before the turned write. The synthesized netlist did not change (same
checksum), so no layout had to be redone.

With the proofs running, mutant 5 (the 90-degree test of the vertical zone)
was proved to change no output, and the draw replaced it by mutant 30, which
survived: a store response on the left side that overwrites a quarter of the
raw copy that a writeback beat had already written. In the mutant runs'
flattened netlist that gate serves copy quarter 6 only (LeftCol[24..27] of a
block on a 16-row boundary), which no directed case reached, since the R4-1
sweep's 16 x 16 targets read the left column only up to about sample 22.

Commit 4f7025d adds a case to the ``wbloop_hold`` run, written from the
specification: 32 x 32 DC and smooth blocks at (32, 32) whose left neighbour's
last beat carries LeftCol[24..27] or LeftCol[16..31], with the descriptor
swept over five offsets so that the beat is taken in the cycle in which the
second left group is read. Its check fails the run unless every mode and beat
width has such a case with pixels new to the store, and it was seen to fail on
a sweep cut to two offsets. On the mutant runs' own netlist, rebuilt from the
check's logged commands, ``wbloop_hold`` passes without a mutant and fails
with mutant 30 (145 errors, the first ``block 332 ... pixel (0,0) is 394,
expected 376``). The other 11 runs were not simulated with mutant 30.

The bound check of the clock gates (commit e63a7fa) fails every bench run on a
copy whose gate is held open by its test enable, but the mutant runs simulate
the flattened netlist without assertions, so it does not catch mutant 20.

==== ============================================= ======================================
No.  Mutant                                        Status after these changes
==== ============================================= ======================================
0    a constant of the above DC count              survives; differs only when the count
                                                   is a multiple of 4 (same sum) or zero
                                                   with the above row present, which no
                                                   descriptor reaches (RTL reading, not
                                                   a proof)
2    one bit of the above window multiplexer       survives; the window base that selects
                                                   it is reached by no block size (RTL
                                                   reading, not a proof)
5    the 90-degree test of the vertical zone       proved equivalent and replaced
20   edge preparation's clock gate held open       survives; changes no port
26   a bit of the first group's shift table        survives; it feeds the step a group
                                                   waits for, likely timing only, not
                                                   argued in full
30   a left store response over a beat's quarter   caught by the new wbloop_hold case
==== ============================================= ======================================

The bench figures did not change with the new case (loop 15 cycles in the
workload, lead loop 15, fi32 98 cycles), and the 12 runs took 55 s in all.
Sign-off's count of the drawn mutants with the new case is read from the
whole run signoff-7.
