Crossings at reset and the ALARM clear
======================================

The four held-data crossings (CTRL, STATUS and BLOCKS, SENSOR_CTRL and
SENSOR_CODE) and the ALARM clear had three faults, which we reproduced in
the testbench on commit 29783d0 and fixed in the commits below. The tests
came first (d97cf97) and fail on the old RTL. The bench already has its
twelve runs, so the new tasks run inside the ``resets`` run (seed 7) and the
``alarm`` run (seed 6).

======= =====================================================================
Commit  Change
======= =====================================================================
d97cf97 crossing check bound into every crossing, three testbench tasks
5ec6aed a source reset waits for the open transfer
277a2f4 the core runs only on a CTRL value that has crossed since its reset
2d4a4ab ALARM clear as a 4-bit count of clears
581dcb3 fewer cases of three and four clears, to save bench time
======= =====================================================================

Source reset during a transfer
------------------------------

A source reset loaded the reset value into ``held`` and cleared the
request at once, while every other change of ``held`` waited for the
acknowledge. A reset between a toggle and its acknowledge therefore changed
the held bits while the destination could be loading them. In zero-delay
simulation that shows no mixed bits, so the new check
(``held_data_crossing_checks``) asserts instead that ``held`` and the
request stay unchanged while a transfer is open. On the old RTL it failed
79 times in the resets run with the simulator's error limit raised, in all
four crossings, 23 of them in the new sweep of source resets (with the
usual limit the run stops at the first)::

    [8259000] %Error: held_data_crossing_checks.sv:18: Assertion failed in intra_pred_tb.dut.u_status_crossing.u_held_data_crossing_checks.held_stable_while_open: held_data_crossing: held data or request changed while a transfer was open (source reset 1)
    [245698000] %Error: ... in intra_pred_tb.dut.u_control_crossing.u_held_data_crossing_checks.held_stable_while_open: ...

The existing reset sections could not hit the CTRL transfer, which is open
for only two pclk edges, because their APB reset starts on the next falling
edge of pclk. The sweep drops ``presetn`` as soon as the write completes.

The source now changes ``held`` and the request only while no transfer is
open, in reset as well, and then loads the reset value. The open-transfer
test comes first in the RTL, so that in four-state simulation the unknown
toggles of power-up fall into the reset branch and become known. A
destination that is not yet alive after its reset follows the request
without loading, which makes its acknowledge known in four states when its
reset ends first. That is the control crossing at power-up, whose unknown
acknowledge had kept every CTRL write from the core in four states (runs
record fourstate-1).

Core reset with CTRL.RUN 0
--------------------------

The control crossing's destination loaded its reset value (RUN 1) on a core
reset, so the core took descriptors with CTRL.RUN 0 until the resend after
the alive round trip arrived::

    ERROR [237403217] core reset with CTRL.RUN 0: desc_ready high 3 cycles after rst_n rose, 5 descriptors taken
    CHECK run_after_core_reset FAIL: 8 core resets with RUN 0 took 39 descriptors; with RUN 1 desc_ready rose at most 3 cycles after rst_n (bound 88)

The crossing now has a valid flag, low from the destination's reset until
a value has arrived, and the core's RUN is CTRL.RUN and the flag. The source
sends in the first cycle that it sees alive high, one pclk cycle sooner than
before. After a core reset alone ``desc_ready`` then rises at most 6 pclk
plus 6 clk cycles after ``rst_n`` when every synchronizer takes its value at
the first edge, 88 clk cycles at the nominal clocks, which the test checks.
With late synchronizers it is 8 pclk plus 9 clk cycles (118). The slowest
case in the runs was 81 cycles at 8 lanes and 83 at 16.

Two ALARM clears close together
-------------------------------

The core echoed a one-bit clear toggle, and the register file showed ALARM
while the echo equalled its toggle. Two clears brought the toggle back to
the echo that a status word from before the clears still carried, and that
word, with its alarm bit, counted as current until a newer one crossed::

    ERROR [69997717] STATUS.ALARM reads 1 after 2 clears 1 pclk apart, the first 1 pclk after the alarm fell
    CHECK alarm_clears FAIL: 63 cases of 2 to 4 clears close together, ALARM read 1 after the clears in 25

All 25 misses are cases of two clears. The clear now travels as a 4-bit
count, which the core echoes. A stale status word is replaced within about
13 pclk cycles of a write, in which at most 7 clears fit, so the count
cannot come round to it. The first count after a core reset only sets the
echo, so the wait for CTRL after a core reset clears nothing.

Results
-------

The 16-lane rows come from a copy of the RTL with LANES set to 16 in the
build folder, since the bench may not override the design's parameters.

========================= ================================ ================================
Run                       Before (old RTL, new tests)      After (581dcb3)
========================= ================================ ================================
resets, 7                 run_after_core_reset FAIL, 39    PASS, 0 descriptors taken,
                          descriptors taken; crossing      slowest 81 cycles; crossing
                          check 79 failures                check silent; BENCH PASS
resets, 7, 16 lanes       FAIL, 38 descriptors taken;      PASS, slowest 83 cycles;
                          crossing check 81 failures       BENCH PASS
alarm, 6                  alarm_clears FAIL, 25 of 63      PASS, 0 of 63; BENCH PASS
alarm, 6, 16 lanes        not run                          PASS, 0 of 63; BENCH PASS
sign-off bench, 12 runs   pass on 29783d0, before the      pass, 17 of 17 items
                          tests                            
four-state runs, all 12   alarm and registers fail         all pass
                          (runs record fourstate-1, not    
                          run again)                       
four-state reset check    not run                          CHECK reset_x PASS
========================= ================================ ================================

Sign-off's bench check (``--only lock,design,bench``) passed on the content
of 581dcb3::

    PASS  bench        17 of 17 items passed, 70 s

The testbench in four states (``tests/bench_four_state``) passed all twelve
sign-off runs with the same seeds, each in 2 to 4 s, including ``alarm``
and ``registers``, which had failed there since the control crossing's
acknowledge stayed unknown. Its fault target and that of the four-state
reset check still fail their faulty copies as intended.

Synthesis of 2d4a4ab (``make synth``) counted 116,847 cells and 22,147
registers, against 118,645 and 22,127 on 29783d0. The 20 new registers are
the wider clear count, its echo and their crossing bits, the valid flag and
``control_seen``. Its own timing report gives -242.6 ps worst and
-68,003 ps total setup slack (-132.3 ps and -24,112 ps before), and its
estimate of the layout misses the clock by 69 ps (59 ps), on a path from
the sequencer to edge preparation. A timing run of both netlists at SS
without wires gave -74.1 ps worst (-84.8 ps) over 168 failing endpoints
(86), all in the output writer, the tap crossbar and edge preparation,
none on the changed logic. The changed registers keep at least 179 ps
(``desc_ready``, 185 ps before), and the crossing paths into the
destinations keep 564 ps of their 740 ps. We read the rest as synthesis
taking other choices in logic that this change did not touch.

What failed or was not checked
------------------------------

- The runs now take 39.2 s of processor time together, against 34.5 s
  before, and 46 s of wall time on the shared machine, over the 40 s aim,
  which the old runs (43 s) already missed.
- Sign-off's crossings check searches the final layout, which needs the
  layout flow, so it was not run. Asked for it alone, it stopped with
  ``error run: files.def: there is no file build/final/6_final.def``.
  Coverage, mutants, gate-level runs and the equivalence proof were not run
  on the new RTL, and the layout was not built from the new netlist, so
  whether the larger total setup miss of this synthesis survives the
  layout's repair is open.
- Synthesis warns that the request toggle has no assignment that does not
  rest on its own value, so in a netlist simulated from unknown flops it
  stays unknown. In RTL simulation the open-transfer test lets it fall into
  the reset branch, and in hardware any start value is safe, since the
  destination follows the request until it is alive. Gate-level runs start
  from known random values, as sign-off's do.
- The bounds with late synchronizers (118 clk cycles after ``rst_n``, and
  8 pclk plus 9 clk cycles after power-up) come from reasoning; zero-delay
  simulation cannot show them, and no test times the start after power-up.
- A destination reset that follows the previous one within a few source
  cycles can leave ``alive_seen_low`` high from that one, so the destination
  becomes alive without the source having seen it low. If the resend then
  lands in the reset, and the request's synchronizer resolves a cycle ahead
  of that of ``alive_seen_low``, the resend is lost, and after a core reset
  the core waits for the next CTRL write. This was found by reasoning, and
  no test places two resets that close.
