Writeback loop measured stage by stage
======================================

We traced the writeback loop of the bench's worst case and of the slowest
dependent filter-intra block of each width, one line a cycle, and assigned
every cycle of each loop to the unit that holds the block in it. The RTL is
that of commit d69605f, unchanged. The traced bench adds two things in a
private copy only: a module bound into the testbench that prints the
handshakes and state registers at every falling edge of ``clk`` inside given
windows, and one line for each measured loop. Both runs repeat the sign-off
bench's figures exactly (27 cycles for ``+test=workload +seed=1``, and
20/21/21/13 cycles for DR-3 in ``+test=filter +seed=5``).

How the cycles are counted
--------------------------

Loop cycle k = 1 is the cycle in which the last beat sits in the writeback
input register (``beat_valid``), which is the first cycle that the bench's
``wb_loop_cycles`` counts. The last cycle is the one in which the first group
of the dependent block is in the east output register (``pix_valid`` with
``pix_ready`` high), so the table of a loop of L cycles has rows 1 to L. The
cycle column is the bench's cycle count at the falling edge, so it equals the
"beat in cycle" number of the bench for k = 1. A lane group issued in cycle t
is at stage t+n of the specification's lane pipeline in cycle t + n. With 8
lanes the first east group also holds the second lane group, issued at t+1,
so the first group reaches the east port at t+10.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 50 10

   * - Case
     - Run
     - Block
     - Loop
   * - A
     - bench run of commit d69605f, test +test=workload +seed=1
     - 1423, luma (128,0) 64x64 H_PRED, counts 0/128, superblock origin, beat in cycle 52885
     - 27
   * - B
     - bench run of commit d69605f, test +test=workload +seed=1
     - 200, luma (256,32) 32x32 D203_PRED delta -3, counts 32/64, the slowest block not at an origin, beat in cycle 10191
     - 26
   * - C
     - bench run of commit d69605f, test +test=filter +seed=5
     - 1643, luma (72,160) 8x8 D135_PRED delta -3, counts 16/8, beat in cycle 40710
     - 25
   * - D
     - bench run of commit d69605f, test +test=filter +seed=5
     - 2853, luma (444,220) 4x4 filter intra, counts 4/4, beat in cycle 69949
     - 20
   * - E
     - bench run of commit d69605f, test +test=filter +seed=5
     - 2905, luma (480,232) 8x8 filter intra, counts 16/16, beat in cycle 71860
     - 21
   * - F
     - bench run of commit d69605f, test +test=filter +seed=5
     - 2817, luma (416,208) 16x16 filter intra, counts 16/16, beat in cycle 69191
     - 21
   * - G
     - bench run of commit d69605f, test +test=filter +seed=5
     - 2163, luma (288,128) 32x16 filter intra, counts 64/32, beat in cycle 54041
     - 13

Case A is the one that the bench names as "wb_loop_cycles slowest". D to G
are the slowest filter-intra loop of each width in that run; G is 32 wide
and its last beat did not land on its edge, so it shows the floor of the
filter-intra path. In the same two runs the loops of blocks whose edge was
already complete are 14 cycles for lane blocks and 13 for filter-intra
blocks, and those are the floors of the present pipeline.

Summary by stage
----------------

The rows follow the budget's table in the specification (Writeback loop).
Rows marked "not budgeted" have no line in the budget. The budget counts
one cycle of "sequencer decision", which we give to the issue or start
register, so the ``prep_done`` register that comes before it is a cycle of
its own here.

================================================== ===== ===== ===== ===== ===== ===== =====
Stage                                              A     B     C     D     E     F     G
================================================== ===== ===== ===== ===== ===== ===== =====
writeback input register and bypass                2     2     1     2     2     2     2
stores read again (not budgeted)                         5     5     4     4     3
corner-store load (not budgeted)                   13
redone steps: issue, window, substitution                7     7     3     4     5
prep_done register (not budgeted)                  1     1     1     1     1     1     1
sequencer decision                                 1     1     1     1     1     1     1
operand load                                                         1     1     1     1
tap register t+1 (not budgeted)                    1     1     1
edge-store read and output register                2     2     2
crossbar                                           1     1     1
lane arithmetic, or two cell loops                 3     3     3     6     6     6     6
second lane group of the east group (not budgeted) 1     1     1
output writer bypass and east output register      2     2     2     2     2     2     2
total                                              27    26    25    20    21    21    13
================================================== ===== ===== ===== ===== ===== ===== =====

=============================================== ===== ============= ==================== ========================
Stage                                           Lanes Filter intra  Measured, lanes B, C Measured, filter D to F
=============================================== ===== ============= ==================== ========================
writeback input register and bypass             2     2             1 to 2               2
substitution and strength filter                2     1             7 (redone steps)     3 to 5 (redone steps)
upsampling and edge-store write                 1
stores read again                                                   5                    3 to 4
edge-store read and output register             2                   2
operand load                                          1                                  1
crossbar                                        1                   1
lane arithmetic, or two cell loops              3     6             3                    6
tap register and second lane group                                  2
output writer bypass and east output register   2     2             2                    2
sequencer decision (with prep_done)             1     1             2                    2
margin                                          2     3
total                                           16    16            25 to 26             20 to 21
=============================================== ===== ============= ==================== ========================

Where the excess lies:

- Case A, the bench's worst, does not redo any step. Its edge was complete
  before the last beat, and the block waits 13 cycles for the corner-store
  load of the superblock origin, which edge preparation runs after
  ``prep_clear`` and before it raises ``prep_done``. The block itself takes
  its corner from the saved pixel and needs nothing from that load. Without
  the load the loop would be 14 cycles.
- Cases B and C restart the steps from step 0 and read both sides from the
  stores again. The request, the three-cycle latency and the queue's hold on
  requests cost 5 cycles, and the redone steps with the window and
  substitution stages 7 more, against the budget's 3 for substitution,
  filter and edge-store write. In case C the restart comes from the beat
  before the last (one cycle earlier), and the last beat is a 4-pixel row
  that does not touch the edge but holds the line buffer for its
  read-modify-write, which delays the first request by 2 cycles.
- Cases D to F redo 1 to 3 steps after reading the stores again (3 to 4
  cycles). The filter-intra engine then starts only after ``prep_done``,
  although it reads only the side registers, which hold substituted and
  unfiltered samples.
- The lane pipeline itself takes 11 cycles from the issue register to the
  east port (t to t+10), 2 more than the budget has: the tap register (t+1)
  and the second lane group of the first east group (t+8). The budget's
  lane margin of 2 is therefore used up before edge preparation adds a
  cycle, which is why the lane floor is 14 and not 12.

Cycle tables
------------

Evidence names the registers of the units: ``beat_valid`` and
``wb_block_done`` in the neighbor stores, ``hit`` and ``restart`` in edge
preparation (a beat acted on a cycle after it sits in the input register),
the store requests taken (``above read group G``, ``left read row16 R``) and
their responses, edge preparation's state, ``step_go``, the step pipeline's
``window_valid``, ``sample_valid`` and ``filter_valid`` with their steps,
``es_wen`` (the edge-store banks written at the next edge), ``prep_clear``,
``prep_done``, the sequencer's ``issue_loaded`` and ``fi_start``, the lane
array's ``valid[7:1]``, the filter-intra cell stages (issue, operands,
multiples, sum, one bit for each cell pipeline) and ``patch_valid``, and the
output writer's ``lane_group_valid``, bypass ``in_valid`` and ``pix_valid``.
Other blocks' activity in the same cycle appears in the evidence too (edge
preparation starts the next block as soon as it is free, and the lanes may
still run the previous block); the unit column names the one that holds the
measured block.

Case A, superblock origin (workload, seed 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====== ===================================================== =====================================================================================================================================================
k   Cycle  Unit and state                                        Signal evidence
=== ====== ===================================================== =====================================================================================================================================================
1   52885  writeback input register                              beat_valid last=1 column count 16 x4=15 y4=12; prep state DRAIN
2   52886  edge preparation, holds for prep_clear                wb_block_done; prep_clear rises; prep state DRAIN
3   52887  corner-store load (origin block)                      corner_load_valid ready=1; prep state CORNER_REQUEST
4   52888  corner-store load (origin block)                      prep state CORNER_WAIT
5   52889  corner-store load (origin block)                      prep state CORNER_WAIT
6   52890  corner-store load (origin block)                      prep state CORNER_WAIT
7   52891  corner-store load (origin block)                      prep state CORNER_WAIT
8   52892  corner-store load (origin block)                      prep state CORNER_WAIT
9   52893  corner-store load (origin block)                      prep state CORNER_WAIT
10  52894  corner-store load (origin block)                      prep state CORNER_WAIT
11  52895  corner-store load (origin block)                      prep state CORNER_WAIT
12  52896  corner-store load (origin block)                      prep state CORNER_WAIT
13  52897  corner-store load (origin block)                      prep state CORNER_WAIT
14  52898  corner-store load (origin block)                      prep state CORNER_WAIT
15  52899  corner-store load (origin block)                      corner_load_done; prep state CORNER_WAIT
16  52900  edge preparation, prep_done register                  prep state IDLE; prep_done half 1
17  52901  sequencer issue register (t)                          left read row16 0; prep state SETUP; issue_loaded
18  52902  lane t+1, tap register                                left read row16 1; prep state RUN; issue_loaded; lane valid[7:1]=0000001
19  52903  lane t+2, edge-store read                             prep state RUN; issue_loaded; lane valid[7:1]=0000011
20  52904  lane t+3, window register                             left response; prep state RUN; step_go step 0; issue_loaded; lane valid[7:1]=0000111
21  52905  lane t+4, crossbar register                           left response; prep state RUN; step_go step 1; window_valid; issue_loaded; lane valid[7:1]=0001111
22  52906  lane t+5, lane operands                               left read row16 2; prep state RUN; step_go step 2; window_valid; sample_valid step 0; issue_loaded; lane valid[7:1]=0011111
23  52907  lane t+6, products                                    prep state RUN; window_valid; sample_valid step 1; filter_valid step 0; issue_loaded; lane valid[7:1]=0111111
24  52908  lane t+7, final add (first lane group)                left read row16 3; prep state RUN; sample_valid step 2; filter_valid step 1; es_wen c3; issue_loaded; lane valid[7:1]=1111111
25  52909  lane t+8, second lane group out, east group assembled left response; prep state RUN; step_go step 3; filter_valid step 2; es_wen 3c; issue_loaded; lane valid[7:1]=1111111; lane_group_valid
26  52910  lane t+9, output writer bypass register               prep state RUN; step_go step 4; window_valid; es_wen 3c; issue_loaded; lane valid[7:1]=1111111; bypass in_valid
27  52911  east output register                                  left response; prep state DRAIN; window_valid; sample_valid step 3; issue_loaded; lane valid[7:1]=1111111; lane_group_valid; pix_valid tag 15 group 0
=== ====== ===================================================== =====================================================================================================================================================

Case B, lane block with a redo of both sides (workload, seed 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====== ============================================================= ======================================================================================================================================
k   Cycle  Unit and state                                                Signal evidence
=== ====== ============================================================= ======================================================================================================================================
1   10191  writeback input register                                      beat_valid last=1 row count 16 x4=68 y4=7; hit, restart=1 from step 0; prep state DRAIN
2   10192  edge preparation, beat register and restart                   wb_block_done; prep_clear rises; hit, restart=1 from step 0; above read group 16; left read row16 2; prep state RUN
3   10193  edge preparation, store read again (request, 3-cycle latency) above read group 16; left read row16 2; prep state RUN
4   10194  edge preparation, store read again (request, 3-cycle latency) above read group 17; left read row16 3; prep state RUN
5   10195  edge preparation, store read again (request, 3-cycle latency) above response; left response; prep state RUN
6   10196  edge preparation, redone step 0 issued                        above response; left response; prep state RUN; step_go step 0
7   10197  edge preparation, redone step 1 issued                        above response; left response; prep state RUN; step_go step 1; window_valid
8   10198  edge preparation, redone step 2 issued                        left read row16 4; prep state RUN; step_go step 2; window_valid; sample_valid step 0
9   10199  edge preparation, redone steps wait for a response            prep state RUN; window_valid; sample_valid step 1; filter_valid step 0
10  10200  edge preparation, redone steps wait for a response            left read row16 5; prep state RUN; sample_valid step 2; filter_valid step 1; es_wen c3
11  10201  edge preparation, redone step 3 issued                        left response; prep state RUN; step_go step 3; filter_valid step 2; es_wen 3c
12  10202  edge preparation, redone step 4 issued                        prep state RUN; step_go step 4; window_valid; es_wen 3c
13  10203  edge preparation, last step's window register                 left response; prep state DRAIN; window_valid; sample_valid step 3
14  10204  edge preparation, last step's substitution register           prep state DRAIN; sample_valid step 4; filter_valid step 3
15  10205  edge preparation, prep_done register                          prep state IDLE; filter_valid step 4; es_wen c3; prep_done half 0
16  10206  sequencer issue register (t)                                  left read row16 0; prep state SETUP; es_wen c3; issue_loaded
17  10207  lane t+1, tap register                                        left read row16 1; prep state RUN; issue_loaded; lane valid[7:1]=0000001
18  10208  lane t+2, edge-store read                                     prep state RUN; issue_loaded; lane valid[7:1]=0000011
19  10209  lane t+3, window register                                     left response; prep state RUN; step_go step 0; issue_loaded; lane valid[7:1]=0000111
20  10210  lane t+4, crossbar register                                   left response; prep state RUN; step_go step 1; window_valid; issue_loaded; lane valid[7:1]=0001111
21  10211  lane t+5, lane operands                                       left read row16 2; prep state RUN; step_go step 2; window_valid; sample_valid step 0; issue_loaded; lane valid[7:1]=0011111
22  10212  lane t+6, products                                            prep state RUN; window_valid; sample_valid step 1; filter_valid step 0; issue_loaded; lane valid[7:1]=0111111
23  10213  lane t+7, final add (first lane group)                        prep state RUN; sample_valid step 2; filter_valid step 1; es_wen c3; issue_loaded; lane valid[7:1]=1111111
24  10214  lane t+8, second lane group out, east group assembled         left response; prep state RUN; step_go step 3; filter_valid step 2; es_wen 3c; issue_loaded; lane valid[7:1]=1111111; lane_group_valid
25  10215  lane t+9, output writer bypass register                       prep state DRAIN; window_valid; es_wen 3c; issue_loaded; lane valid[7:1]=1111111; bypass in_valid
26  10216  east output register                                          prep state DRAIN; sample_valid step 3; issue_loaded; lane valid[7:1]=1111111; lane_group_valid; pix_valid tag 8 group 0
=== ====== ============================================================= ======================================================================================================================================

Case C, lane block, restart by the beat before the last (filter, seed 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====== ============================================================= ============================================================================================================================================
k   Cycle  Unit and state                                                Signal evidence
=== ====== ============================================================= ============================================================================================================================================
1   40710  writeback input register                                      beat_valid last=1 row count 4 x4=16 y4=41; hit, restart=1 from step 0; left read row16 2; prep state RUN; es_wen 03
2   40711  edge preparation, store read again (request, 3-cycle latency) prep_clear rises; left read row16 2; prep state RUN
3   40712  edge preparation, store read again (request, 3-cycle latency) wb_block_done; above read group 4; prep state RUN
4   40713  edge preparation, store read again (request, 3-cycle latency) above read group 5; left response; prep state RUN
5   40714  edge preparation, store read again (request, 3-cycle latency) left response; prep state RUN
6   40715  edge preparation, store read again (request, 3-cycle latency) above response; prep state RUN
7   40716  edge preparation, redone step 0 issued                        above response; prep state RUN; step_go step 0
8   40717  edge preparation, redone step 1 issued                        prep state RUN; step_go step 1; window_valid
9   40718  edge preparation, redone step 2 issued                        prep state RUN; step_go step 2; window_valid; sample_valid step 0
10  40719  edge preparation, redone step 3 issued                        prep state RUN; step_go step 3; window_valid; sample_valid step 1; filter_valid step 0
11  40720  edge preparation, redone step 4 issued                        prep state RUN; step_go step 4; window_valid; sample_valid step 2; filter_valid step 1; es_wen c3
12  40721  edge preparation, last step's window register                 prep state DRAIN; window_valid; sample_valid step 3; filter_valid step 2; es_wen 0c
13  40722  edge preparation, last step's substitution register           prep state DRAIN; sample_valid step 4; filter_valid step 3; es_wen 30
14  40723  edge preparation, prep_done register                          prep state IDLE; filter_valid step 4; es_wen c0; prep_done half 1
15  40724  sequencer issue register (t)                                  above read group 4; left read row16 2; prep state SETUP; es_wen 03; issue_loaded
16  40725  lane t+1, tap register                                        left read row16 3; prep state RUN; issue_loaded; lane valid[7:1]=0000001
17  40726  lane t+2, edge-store read                                     prep state RUN; issue_loaded; lane valid[7:1]=0000011
18  40727  lane t+3, window register                                     above response; left response; prep state RUN; issue_loaded; lane valid[7:1]=0000111
19  40728  lane t+4, crossbar register                                   left response; prep state RUN; step_go step 0; issue_loaded; lane valid[7:1]=0001111
20  40729  lane t+5, lane operands                                       prep state RUN; step_go step 1; window_valid; issue_loaded; lane valid[7:1]=0011111
21  40730  lane t+6, products                                            prep state RUN; step_go step 2; window_valid; sample_valid step 0; issue_loaded; lane valid[7:1]=0111111
22  40731  lane t+7, final add (first lane group)                        prep state RUN; step_go step 3; window_valid; sample_valid step 1; filter_valid step 0; issue_loaded; lane valid[7:1]=1111111
23  40732  lane t+8, second lane group out, east group assembled         prep state RUN; step_go step 4; window_valid; sample_valid step 2; filter_valid step 1; es_wen c3; lane valid[7:1]=1111111; lane_group_valid
24  40733  lane t+9, output writer bypass register                       prep state DRAIN; window_valid; sample_valid step 3; filter_valid step 2; es_wen 0c; lane valid[7:1]=1111110; bypass in_valid
25  40734  east output register                                          prep state DRAIN; sample_valid step 4; filter_valid step 3; es_wen 30; lane valid[7:1]=1111100; lane_group_valid; pix_valid tag 43 group 0
=== ====== ============================================================= ============================================================================================================================================

Case D, 4x4 filter intra (filter, seed 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====== ============================================================= ==================================================================================
k   Cycle  Unit and state                                                Signal evidence
=== ====== ============================================================= ==================================================================================
1   69949  writeback input register                                      beat_valid last=1 column count 4 x4=110 y4=55; prep state DRAIN
2   69950  edge preparation, beat register and restart                   wb_block_done; prep_clear rises; hit, restart=1 from step 0; prep state DRAIN
3   69951  edge preparation, store read again (request, 3-cycle latency) above read group 27; left read row16 5; prep state RUN
4   69952  edge preparation, store read again (request, 3-cycle latency) prep state RUN
5   69953  edge preparation, store read again (request, 3-cycle latency) prep state RUN
6   69954  edge preparation, store read again (request, 3-cycle latency) above response; left response; prep state RUN
7   69955  edge preparation, redone step 0 issued                        prep state RUN; step_go step 0
8   69956  edge preparation, last step's window register                 prep state DRAIN; window_valid
9   69957  edge preparation, last step's substitution register           prep state DRAIN; sample_valid step 0
10  69958  edge preparation, prep_done register                          prep state IDLE; filter_valid step 0; prep_done half 1
11  69959  sequencer, filter-intra start register                        above read group 13; left read row16 2; prep state SETUP; es_wen c3; fi_start
12  69960  filter intra, cell loop (operands, multiples, sum)            prep state RUN; cell operands 01
13  69961  filter intra, cell loop (operands, multiples, sum)            prep state RUN; cell multiples 01
14  69962  filter intra, cell loop (operands, multiples, sum)            above response; left response; prep state RUN; cell issue 10; cell sum 01
15  69963  filter intra, cell loop (operands, multiples, sum)            prep state RUN; step_go step 0; cell operands 10
16  69964  filter intra, cell loop (operands, multiples, sum)            prep state RUN; step_go step 1; window_valid; cell multiples 10
17  69965  filter intra, cell loop (operands, multiples, sum)            prep state DRAIN; window_valid; sample_valid step 0; cell sum 10
18  69966  filter intra, patch output register                           prep state DRAIN; sample_valid step 1; filter_valid step 0; patch_valid
19  69967  output writer bypass register                                 prep state IDLE; filter_valid step 1; es_wen c3; prep_done half 0; bypass in_valid
20  69968  east output register                                          prep state IDLE; es_wen 0c; issue_loaded; pix_valid tag 37 group 0
=== ====== ============================================================= ==================================================================================

Case E, 8x8 filter intra (filter, seed 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====== ============================================================= =========================================================================================
k   Cycle  Unit and state                                                Signal evidence
=== ====== ============================================================= =========================================================================================
1   71860  writeback input register                                      beat_valid last=1 row count 8 x4=122 y4=57; prep state DRAIN
2   71861  edge preparation, beat register and restart                   prep_clear rises; hit, restart=1 from step 0; prep state DRAIN
3   71862  edge preparation, store read again (request, 3-cycle latency) wb_block_done; above read group 30; left read row16 6; prep state RUN
4   71863  edge preparation, store read again (request, 3-cycle latency) left read row16 7; prep state RUN
5   71864  edge preparation, store read again (request, 3-cycle latency) prep state RUN
6   71865  edge preparation, store read again (request, 3-cycle latency) above response; left response; prep state RUN
7   71866  edge preparation, redone step 0 issued                        left response; prep state RUN; step_go step 0
8   71867  edge preparation, redone step 1 issued                        prep state RUN; step_go step 1; window_valid
9   71868  edge preparation, last step's window register                 prep state DRAIN; window_valid; sample_valid step 0
10  71869  edge preparation, last step's substitution register           prep state DRAIN; sample_valid step 1; filter_valid step 0
11  71870  edge preparation, prep_done register                          prep state IDLE; filter_valid step 1; es_wen c3; prep_done half 1
12  71871  sequencer, filter-intra start register                        above read group 30; left read row16 6; prep state SETUP; es_wen 0c; fi_start
13  71872  filter intra, cell loop (operands, multiples, sum)            prep state RUN; cell operands 01
14  71873  filter intra, cell loop (operands, multiples, sum)            prep state RUN; cell multiples 01
15  71874  filter intra, cell loop (operands, multiples, sum)            above response; left response; prep state RUN; cell issue 11; cell sum 01
16  71875  filter intra, cell loop (operands, multiples, sum)            prep state RUN; step_go step 0; cell operands 11
17  71876  filter intra, cell loop (operands, multiples, sum)            prep state RUN; step_go step 1; window_valid; cell multiples 11
18  71877  filter intra, cell loop (operands, multiples, sum)            prep state DRAIN; window_valid; sample_valid step 0; cell issue 11; cell sum 11
19  71878  filter intra, patch output register                           prep state DRAIN; sample_valid step 1; filter_valid step 0; cell operands 11; patch_valid
20  71879  output writer bypass register                                 prep state DRAIN; filter_valid step 1; es_wen c3; cell multiples 11; bypass in_valid
21  71880  east output register                                          prep state DRAIN; es_wen 0c; cell issue 11; cell sum 11; pix_valid tag 25 group 0
=== ====== ============================================================= =========================================================================================

Case F, 16x16 filter intra (filter, seed 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====== ============================================================= ==============================================================================================
k   Cycle  Unit and state                                                Signal evidence
=== ====== ============================================================= ==============================================================================================
1   69191  writeback input register                                      beat_valid last=1 row count 4 x4=104 y4=51; left read row16 5; above response; prep state RUN
2   69192  edge preparation, beat register and restart                   prep_clear rises; hit, restart=0 from step 0; left response; prep state RUN
3   69193  edge preparation, store read again (request, 3-cycle latency) wb_block_done; above read group 26; prep state RUN
4   69194  edge preparation, store read again (request, 3-cycle latency) left response; prep state RUN
5   69195  edge preparation, store read again (request, 3-cycle latency) prep state RUN
6   69196  edge preparation, redone step 0 issued                        above response; prep state RUN; step_go step 0
7   69197  edge preparation, redone step 1 issued                        prep state RUN; step_go step 1; window_valid
8   69198  edge preparation, redone step 2 issued                        prep state RUN; step_go step 2; window_valid; sample_valid step 0
9   69199  edge preparation, last step's window register                 prep state DRAIN; window_valid; sample_valid step 1; filter_valid step 0
10  69200  edge preparation, last step's substitution register           prep state DRAIN; sample_valid step 2; filter_valid step 1; es_wen c3
11  69201  edge preparation, prep_done register                          prep state IDLE; filter_valid step 2; es_wen 3c; prep_done half 1
12  69202  sequencer, filter-intra start register                        above read group 13; left read row16 2; prep state SETUP; es_wen 30; fi_start
13  69203  filter intra, cell loop (operands, multiples, sum)            prep state RUN; cell operands 01
14  69204  filter intra, cell loop (operands, multiples, sum)            prep state RUN; cell multiples 01
15  69205  filter intra, cell loop (operands, multiples, sum)            above response; left response; prep state RUN; step_go step 0; cell issue 11; cell sum 01
16  69206  filter intra, cell loop (operands, multiples, sum)            prep state RUN; step_go step 1; window_valid; cell operands 11
17  69207  filter intra, cell loop (operands, multiples, sum)            prep state DRAIN; window_valid; sample_valid step 0; cell multiples 11
18  69208  filter intra, cell loop (operands, multiples, sum)            prep state DRAIN; sample_valid step 1; filter_valid step 0; cell issue 11; cell sum 11
19  69209  filter intra, patch output register                           prep state DRAIN; filter_valid step 1; es_wen c3; cell issue 01; cell operands 11; patch_valid
20  69210  output writer bypass register                                 prep state DRAIN; es_wen 3c; cell operands 01; cell multiples 11; bypass in_valid
21  69211  east output register                                          prep state DRAIN; cell issue 11; cell multiples 01; cell sum 11; pix_valid tag 1 group 0
=== ====== ============================================================= ==============================================================================================

Case G, 32x16 filter intra, beat off the edge (filter, seed 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ====== ================================================== ===================================================================================================================
k   Cycle  Unit and state                                     Signal evidence
=== ====== ================================================== ===================================================================================================================
1   54041  writeback input register                           beat_valid last=1 row count 4 x4=34 y4=19; prep state DRAIN
2   54042  edge preparation, holds for prep_clear             prep_clear rises; prep state DRAIN
3   54043  edge preparation, prep_done register               wb_block_done; prep state IDLE; prep_done half 1
4   54044  sequencer, filter-intra start register             above read group 9; left read row16 0; prep state SETUP; fi_start
5   54045  filter intra, cell loop (operands, multiples, sum) above read group 10; prep state RUN; cell operands 01
6   54046  filter intra, cell loop (operands, multiples, sum) prep state RUN; cell multiples 01
7   54047  filter intra, cell loop (operands, multiples, sum) above response; left response; prep state RUN; step_go step 0; cell issue 11; cell sum 01
8   54048  filter intra, cell loop (operands, multiples, sum) above response; prep state RUN; step_go step 1; window_valid; cell operands 11
9   54049  filter intra, cell loop (operands, multiples, sum) prep state RUN; step_go step 2; window_valid; sample_valid step 0; cell multiples 11
10  54050  filter intra, cell loop (operands, multiples, sum) prep state DRAIN; window_valid; sample_valid step 1; filter_valid step 0; cell issue 11; cell sum 11
11  54051  filter intra, patch output register                prep state DRAIN; sample_valid step 2; filter_valid step 1; es_wen c3; cell issue 01; cell operands 11; patch_valid
12  54052  output writer bypass register                      prep state DRAIN; filter_valid step 2; es_wen 0c; cell operands 01; cell multiples 11; bypass in_valid
13  54053  east output register                               prep state DRAIN; es_wen 30; cell issue 11; cell multiples 01; cell sum 11; pix_valid tag 51 group 0
=== ====== ================================================== ===================================================================================================================

What was not measured
---------------------

Only the slowest loop of each case class in these two runs was traced. The
other eight bench runs were not traced, and no chroma block, no DC block, no
upsampled side and no changed corner is among the traced cases (the loop
lines of the two runs show chroma origin blocks at 23 cycles and DC blocks at
22 at most). The unit of each cycle is assigned by rules from the printed
registers (the tables were made by a script from the trace), and we read
every row of the seven tables against the RTL. Loops with ``pix_ready`` low
or with an alarm are not measured by the bench and were not traced.
