# intra_pred

`intra_pred` is the AV1 intra predictor of a video decode core. It takes one
transform-block descriptor at a time, builds the block's filtered neighbor edge
from the pixels that reconstruction writes back, predicts the block in a row of
8 pixel lanes or in the filter-intra engine, and streams 16-pixel groups back to
reconstruction. It handles 10-bit 4:2:0 in every AV1 intra mode and transform
shape. It is implemented flat in ASAP7 at 1.35 GHz with 34 SRAM macros and the
voltage and temperature sensor inside.

![Floorplan of the routed layout of run mend-1, which release 1.2 rebuilt (run release-3): every cell coloured by its unit, the unit regions framed, the macros by store, the sensor and its keep-out, and the pins by edge. Drawn by make picture-final at commit 4d40685, run mend-1](doc/figures/routed.png)

## State of main

Main is release 1.2 (tag v1.2) with one testbench case added after the tag
(runs record later-groups-1). Release 1.2 is not signed off: its release run
release-3 on a clean checkout of commit 5ea8a25 ended in SIGNOFF FAIL under
the release bars on the writeback loop goal alone, the one row of
signoff/pending, with 29 checks passed. doc/releases.rst gives its figures
beside those of releases 1.0 and 1.1, and the commands that rebuild each.

Release 1.2 places every unit in a region of its own from the data flow,
with the lane array around the sensor's keep-out (specification, section
Floorplan; runs record regions-1), on the footprint of release 1.0, and the
keep-out is closed to M1 to M4 routing up to the sensor's edges (runs record
keepout-1). Its RTL differs from release 1.1 in five mends, each with a test
of the project's testbench that fails before it: a zero tail product in the
DC value (runs record fourstate-1); the corner store forwards a writeback
beat's corner pixel to the block that restarts on it (corner-race-1); and
three in the crossings (crossings-1), where the core waits for CTRL after a
reset of its own instead of running on the reset value of RUN, clears of
STATUS.ALARM are counted in four bits so that two close clears no longer
leave it set, and a source reset waits for the transfer in flight before it
changes the held data.

The table gives release 1.2's figures from run release-3 (commit 5ea8a25)
beside release 1.1's from its release run release-2 (commit 9f27bec).

| Target | Limit | Release 1.2, run release-3 | Release 1.1 |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL under the release bars on the writeback loop alone, 29 checks pass | the same |
| Writeback loop | at most 16 cycles | 21 from the last beat (sign-off's goal); 15 in the workload; 17 to 22 for two kinds of block in the lead sweep | the same |
| Setup slack at 0.740 ns, SS | at least 0 | +8.5 ps (func), +71.1 ps (shift) | +15.5 ps, +55.9 ps |
| Hold slack, FF | at least 0 | +6.2 ps | +9.3 ps |
| Router and DRC violations | none | 0 and 0 (DRC on 89 of 442 windows) | 0 and 0 |
| LVS | clean | passes (metal and vias traced) | passes |
| Static drop, TT | at most 3% | 2.09% VDD, 1.89% VSS; 0.05% at the sensor (own check) | 2.08%, 1.89%; 0.05% |
| Sensor keep-out | 3 um ring closed to cells and to M1 to M4 routing | closed: 0.000 um2 of the ring open on M1 to M4 (floorplan check), no cell in the ring | 10.8 of the ring's 162 um2 open on each of M1 to M4 |
| Units in their regions | own check, at least 95% of each unit's cells | 97.9% (lane array) to 100% on the routed layout (run mend-1, the same layout) | not held |
| Slew, capacitance, macros, grid, placement, routing, constraints, crossings | sign-off's checks | pass | pass |
| Clock slew; port registers from the mean arrival | at most 60 ps; at most 37 ps | 36.4 ps at TT; 16.4 ps | pass; 27.9 ps |
| SLVT share | at most 25% of cells | 14.2% | 10.6% |
| Utilization of the frozen core | reported | 70.93% (135,857 placed cells) | 70.97% |
| Outline, pins, abstract | those of release 1.0 | abstract equal, 559 of 559 pins at their 1.0 shape | equal to 1.0 |
| Testbench, coverage, mutants | every run; 90%; 85% and 70% | 12 of 12 on the RTL and both netlists; 99.9% lines and branches; 26 of 30 and 17 of 20 control | 12 of 12; 99.9%; 26 of 30 and 16 of 20 |
| rtl check | passes | passes; 35 of 69,046 points rest on random runs | passes; 34 of 68,986 |
| Alarm to stall | at most 4 cycles | 3 | 3 |
| 32x32 filter intra | at most 160 cycles | 98 | 98 |
| Power in the workload, TT | none set | 240.1 mW (189.8 mW in the macros) | 240.0 mW |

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
- Setup and hold margins are smaller than in release 1.1 (8.5 and 6.2 ps
  against 15.5 and 9.3), since the unit regions lengthened the wiring by 22%
  (runs record record-1). The DRC deck ran on 89 of 442 windows, and LVS
  traced metal and vias only (runs record release-3).
- The crossing mends rest partly on reasoning: a second reset of a
  crossing's destination within a few source cycles of the first can lose
  the resend, so the core would wait for the next CTRL write, and the clear
  count's margin (at most 7 clears in about 13 pclk cycles) is derived, not
  simulated. The crossing times with a synchronizer resolving late are
  derived and probed with a third flop standing in for it, and they hold at
  the nominal clock ratio (runs records crossings-1 and ports-1). After a
  reset of the core alone, STATUS.ALARM keeps its rules only once CTRL has
  crossed again, a limit that the interface states (section APB registers).
- The rtl check rests 35 of 69,046 compare points on random runs. Seven
  mutants survive, those of runs record mutants-5 (its
  mutant 105 is number 106 on the mended RTL), with readings of the RTL and
  probes, not proofs. Of the whole draw, 20 holds edge preparation's clock
  gate open, which only the clock gate checks see, and the mutant runs
  include neither, and 26 is reached by no input with 8 lanes (runs record
  mutants-6). Since the tag, the wbloop_edges run times every east group
  of 45 blocks whose later lane groups follow a redo, and fails when their
  read step is one step high or low (runs record later-groups-1). With 8
  lanes only a block's second lane group can wait on the mark, one cycle,
  and a raise of less than a step moves no port. Short leads, zone 2 and 16
  lanes are not timed. Every bench run passes in four states (runs record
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
the routed netlist and the hand-off views with their checks. It took 54
minutes on a clean checkout with an empty HOME (run ci-18, commit ec34a7b):
19 for the flow, beside the function checks, and then 35 for sign-off's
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
