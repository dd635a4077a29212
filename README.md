# intra_pred

`intra_pred` is the AV1 intra predictor of a video decode core. It takes one
transform-block descriptor at a time, builds the block's filtered neighbor edge
from the pixels that reconstruction writes back, predicts the block in a row of
8 pixel lanes or in the filter-intra engine, and streams 16-pixel groups back to
reconstruction. It handles 10-bit 4:2:0 in every AV1 intra mode and transform
shape. It is implemented flat in ASAP7 at 1.35 GHz with 34 SRAM macros and the
voltage and temperature sensor inside.

![Floorplan of the routed layout of run mend-1: every cell coloured by its unit, the unit regions framed, the macros by store, the sensor and its keep-out, and the pins by edge. Drawn by make picture-final at commit 4d40685, run mend-1](doc/figures/routed.png)

## State of main

Main is between releases: release 1.1 (tag v1.1) stands, and its figures,
with those of release 1.0 and the commands that rebuild both, are in
doc/releases.rst. Main places every unit in a region of its own from the data
flow, with the lane array around the sensor's keep-out (specification,
section Floorplan; runs record regions-1), on the footprint of release 1.0.
The sensor's keep-out is closed to M1 to M4 routing up to the sensor's edges
on every side (runs record keepout-1).

The RTL differs from release 1.1 in five mends, each with a test of the
project's testbench that fails before it: a zero tail product in the DC
value (runs record fourstate-1); the corner store forwards a writeback
beat's corner pixel to the block that restarts on it (corner-race-1); and
three in the crossings (crossings-1), where the core waits for CTRL after a
reset of its own instead of running on the reset value of RUN, clears of
STATUS.ALARM are counted in four bits so that two close clears no longer
leave it set, and a source reset waits for the transfer in flight before it
changes the held data. Synthesis gives 117,419 standard cells, against
release 1.1's 117,386.

The layout of main has not had a whole sign-off run. The table gives the
figures that exist for it, from the flow and the checks named in each row,
beside release 1.1's from its release run release-2 (commit 9f27bec).

| Target | Limit | Main, run mend-1 (commit 4d40685) | Release 1.1 |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | not run | SIGNOFF FAIL on the writeback loop alone, 29 checks pass |
| Writeback loop | at most 16 cycles | 15 in the bench runs of run ci-16 (the goal's 21 from the last beat is read only in the whole run, not run on main) | 21 from the last beat; 17 to 22 for two kinds of block in the lead sweep |
| Setup slack at 0.740 ns, SS | at least 0 | +8.5 ps (func, sign-off's slack check) | +15.5 ps |
| Hold slack, FF | at least 0 | +6.2 ps (sign-off's slack check) | +9.3 ps |
| Router violations | none | 0 | 0 |
| Sensor keep-out | 3 um ring closed to cells and to M1 to M4 routing | closed: 0.000 um2 of the ring open on M1 to M4 (floorplan check), no cell in the ring | 10.8 of the ring's 162 um2 open on each of M1 to M4 (0.2 um band on all four sides) |
| Units in their regions | own check, at least 95% of each unit's cells | 97.9% (lane array) to 100% on the routed layout; keep-out inside the lane region with 183 lane cells within 10 um west of it and 954 east | not held: 10.4% of the lane array's named cells (its registers) in that region, 1 lane cell beside the keep-out |
| Slew, capacitance, macros, grid, placement, routing, constraints | sign-off's checks | pass (sign-off's layout checks) | pass |
| Clock-domain crossings | sign-off's check | pass, 6 of 6 items (run mend-1) | pass |
| Clock slew; port registers from the mean arrival | at most 60 ps; at most 37 ps | 36.4 ps at TT; 16.4 ps | pass; 27.9 ps |
| SLVT share | at most 25% of cells | 14.2% | 10.6% |
| Utilization of the frozen core | reported | 70.93% | 70.97% |
| Outline, pins, abstract | those of release 1.0 | abstract equal, 559 of 559 pins at their 1.0 shape | equal to 1.0 |
| Testbench, coverage, mutants | every run; 90%; 85% and 70% | on the RTL in run ci-16: 17 of 17 bench items; 99.9% lines and branches; 26 of 30 and 17 of 20 control, the survivors of mutants-5; netlists not run | 12 of 12; 99.9%; 26 of 30 and 16 of 20 |
| Alarm to stall | at most 4 cycles | 3 (run ci-16, RTL) | 3 |
| 32x32 filter intra | at most 160 cycles | 98 (run ci-16, RTL) | 98 |

What is open:

- The writeback loop, listed in signoff/pending, as in release 1.1: 21
  cycles by sign-off's goal from the last beat, within 16 for every bench
  run under the interface's descriptor lead, and 17 to 22 for 32 x 32
  filter-intra blocks and 64 x 64 smooth and Paeth blocks in the lead sweep
  (runs record lead-sweep-1). The corner race cases, run alone as test
  ``corner_race`` (not one of sign-off's bench runs), fail on 16 x 16 Paeth
  blocks whose corner moves two cycles before a last beat that lands on
  their edge: 17 cycles, before and after the mend (runs record
  corner-race-1). No bound under the descriptor lead is proved for the other
  kinds of block (interface, section Descriptor lead).
- The layout of main has had no whole sign-off run, so its drop, DRC, LVS,
  antennas, power and the rest are open; sign-off's placement, grid, macro,
  electrical, routing, constraint, SDC, clock, slack and crossing checks
  passed on it (runs record mend-1). The committed boundary models are those of run
  mend-1.
- The crossing mends rest partly on reasoning: a second reset of a
  crossing's destination within a few source cycles of the first can lose
  the resend, so the core would wait for the next CTRL write, and the clear
  count's margin (at most 7 clears in about 13 pclk cycles) is derived, not
  simulated. The crossing times with a synchronizer resolving late are
  derived and probed with a third flop standing in for it, and they hold at
  the nominal clock ratio (runs records crossings-1 and ports-1).
- The rtl check of release 1.1 rested 34 of 68,986 compare points on random
  runs. Seven mutants survive on main, those of runs record mutants-5 (its
  mutant 105 is number 106 on the mended RTL), with readings of the RTL and
  probes, not proofs. Of the whole draw, 20 holds edge preparation's clock
  gate open, which only the clock gate checks see, and the mutant runs
  include neither, and 26 is reached by no input with 8 lanes (runs record
  mutants-6). Later lane groups that wait on an above step are rare in the
  bench (7 cycles in the 12 runs), so a fault that only delays them would go
  unseen. Every bench run now passes in four states (runs record
  crossings-1).
- The sensor sees about the block's mean cell power density (1.08 of the
  mean on the layout of run mend-1, 0.86 in release 1.1), and the ring
  around its keep-out 1.74; the peak lies in the output writer, about 77 um
  east (runs records hotspot-1 and hotspot-3). No thermal analysis was run.
- Global routing needs M5 to M7 derated by only 10%: with the platform's
  25% the layout of the corner-store mend stopped at the mouth of the line
  buffer's west channel (runs record grt-layers-1).

## Build and test

```
make ci
```

runs the testbench, coverage and mutants through sign-off, the RTL
simulations of the project's own checks, the flow to GDS with the floorplan
check, sign-off's layout checks on the routed layout, the project's layout
checks (scan shift, layout, unit regions and clock report, each with its
fault case), the early checks on the placed layout, the equivalence proof of
the routed netlist and the hand-off views with their checks. It took 51
minutes on a clean checkout with an empty HOME (run ci-16, commit 867ab18):
18 for the flow, beside the function checks, and then 33 for sign-off's
constraint, SDC and clock checks of the routed layout, against an aim of 30. `make signoff`
rebuilds everything from a clean checkout and runs the whole sign-off command
with the project's own checks. `make hotspot` draws the power density map of
a routed layout under the workload, and `make lead-sweep` runs the lead sweep
of larger blocks, which fails on the present design.

## Documents and tools

- doc/specification.rst: the plan, with its units, memories, floorplan and unit regions, clock tree and power grid
- doc/interface.rst: ports, descriptor, writeback, tags, registers and resets
- doc/integration.rst: outline, pins, reserved M7 tracks, power, clocks, descriptor lead, scan and views
- doc/design_review.rst: the review findings, the tests that cover them and where each stands
- doc/releases.rst: releases 1.0 and 1.1, their figures and how to rebuild them
- runs/: the table of runs and a record of each run that decided something
- tools/README.rst: the tools that run each step of the flow

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, with OpenROAD-flow-scripts, the ASAP7 platform, OpenROAD,
KLayout, ImageMagick and Verilator.
