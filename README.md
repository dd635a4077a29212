# intra_pred

`intra_pred` is the AV1 intra predictor of a video decode core. It takes one
transform-block descriptor at a time, builds the block's filtered neighbor edge
from the pixels that reconstruction writes back, predicts the block in a row of
8 pixel lanes or in the filter-intra engine, and streams 16-pixel groups back to
reconstruction. It handles 10-bit 4:2:0 in every AV1 intra mode and transform
shape. It is implemented flat in ASAP7 at 1.35 GHz with 34 SRAM macros and the
voltage and temperature sensor inside.

![Floorplan of the routed layout of run regions-7: every cell coloured by its unit, the unit regions framed, the macros by store, the sensor and its keep-out, and the pins by edge. Drawn by make picture-final at commit c192f39, run regions-7](doc/figures/routed.png)

## State of main

Main is between releases: release 1.1 (tag v1.1) stands, and its figures,
with those of release 1.0 and the commands that rebuild both, are in
doc/releases.rst. Main places every unit in a region of its own from the data
flow, with the lane array around the sensor's keep-out (specification,
section Floorplan; runs record regions-1), on the footprint of release 1.0.
The RTL is that of release 1.1 but for one change: a zero repeat count gives
a zero tail product in the DC value, so that four-state simulation no longer
takes an unknown last sample into the DC pixels (runs record fourstate-1).
Synthesis keeps each cell's unit in its name, with 118,610 standard cells
against release 1.1's 117,386.

The layout of main has not had a whole sign-off run. The table gives the
figures that exist for it, from the flow and the checks named in each row,
beside release 1.1's from its release run release-2 (commit 9f27bec).

| Target | Limit | Main, run regions-7 (commit c192f39) | Release 1.1 |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | not run | SIGNOFF FAIL on the writeback loop alone, 29 checks pass |
| Writeback loop | at most 16 cycles | 15 in the bench runs of run ci-14 (the goal's 21 from the last beat is read only in the whole run, not run on main) | 21 from the last beat; 17 to 22 for two kinds of block in the lead sweep |
| Setup slack at 0.740 ns, SS | at least 0 | -1.1 ps (func) on four writeback inputs by sign-off's slack check alone, pending; +1.3 ps by the flow's own extraction | +15.5 ps |
| Hold slack, FF | at least 0 | +2.7 ps (sign-off's slack check alone) | +9.3 ps |
| Router violations | none | 0 | 0 |
| Units in their regions | own check, at least 95% of each unit's cells | 97.9% (lane array) to 100% on the routed layout; keep-out inside the lane region with 163 lane cells within 10 um west of it and 903 east | not held: 10.4% of the lane array's named cells (its registers) in that region, 1 lane cell beside the keep-out |
| Slew, capacitance, macros, grid, placement, routing, constraints | sign-off's checks | pass (sign-off's layout checks alone) | pass |
| Clock slew; port registers from the mean arrival | at most 60 ps; at most 37 ps | 60.9 ps at three pins at TT, pending; 32.6 ps | pass; 27.9 ps |
| SLVT share | at most 25% of cells | 14.1% | 10.6% |
| Utilization of the frozen core | reported | 71.34% (138,043 placed cells) | 70.97% (138,668) |
| Outline, pins, abstract | those of release 1.0 | abstract equal, 559 of 559 pins at their 1.0 shape | equal to 1.0 |
| Testbench, coverage, mutants | every run; 90%; 85% and 70% | on the RTL in run ci-14: 17 of 17 bench items; 99.9% lines and branches; 26 of 30 and 17 of 20 control, the same survivors as mutants-5; netlists not run | 12 of 12; 99.9%; 26 of 30 and 16 of 20 |
| Alarm to stall | at most 4 cycles | 3 (run ci-14, RTL) | 3 |
| 32x32 filter intra | at most 160 cycles | 98 (run ci-14, RTL) | 98 |

What is open:

- The writeback loop, listed in signoff/pending, as in release 1.1: 21
  cycles by sign-off's goal from the last beat, within 16 for every bench
  run under the interface's descriptor lead, and 17 to 22 for 32 x 32
  filter-intra blocks and 64 x 64 smooth and Paeth blocks in the lead sweep
  (runs record lead-sweep-1). The integration notes say what the parser and
  reconstruction can do about the lead (section Descriptor lead).
- Setup at SS misses by 1.1 ps on four writeback inputs, whose paths carry
  about 220 ps of hold buffers, and three clock pins are 0.9 ps over the
  clock slew limit at TT (signoff/pending; runs record regions-1). Hold at FF
  passes with 2.7 ps, against 9.3 ps in release 1.1.
- The layout with regions has had no whole sign-off run, so its drop, DRC,
  LVS, crossings, power and the rest are open; sign-off's placement, grid,
  macro, electrical, routing, constraint, SDC, clock and slack checks ran on
  it. The committed boundary
  models are those of run regions-7.
- The rtl check of release 1.1 rested 34 of 68,986 compare points on random
  runs. In four states the alarm and registers bench runs still fail on
  their own register checks, not traced (runs record fourstate-1). Seven
  mutants survive on main, those of runs record mutants-5, three of control
  logic with readings of the RTL and probes, not proofs.
- The sensor sees about the block's mean cell power density on main (1.08
  of the mean, 0.86 in release 1.1), and the ring around its keep-out 1.79;
  the peak lies in the output writer at the pixel pins, about 100 um east
  (runs records hotspot-1 and hotspot-2). No thermal analysis was run.

## Build and test

```
make ci
```

runs the testbench, coverage and mutants through sign-off, the RTL
simulations of the project's own checks, the flow to GDS with the floorplan
check, sign-off's layout checks on the routed layout, the project's layout
checks (scan shift, layout, unit regions and clock report, each with its
fault case), the early checks on the placed layout, the equivalence proof of
the routed netlist and the hand-off views with their checks. It took 90.5
minutes on a shared machine (runs record ci-14), most of it in the flow and
then in sign-off's constraint, SDC and clock checks of the routed layout,
against an aim of 30. `make signoff`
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
