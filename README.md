# intra_pred

`intra_pred` is the AV1 intra predictor of a video decode core. It takes one
transform-block descriptor at a time, builds the block's filtered neighbor edge
from the pixels that reconstruction writes back, predicts the block in a row of
pixel lanes or in the filter-intra engine, and streams 16-pixel groups back to
reconstruction. It handles 10-bit 4:2:0 in every AV1 intra mode and transform
shape. It is implemented flat in ASAP7 at 1.35 GHz with 34 SRAM macros and the
voltage and temperature sensor inside, with 8 pixel lanes.

![Routed layout, run ci-3](doc/figures/routed.png)

The design is not signed off. The RTL is frozen and the outline is fixed
(die 252.72 x 168.48 um). The block is routed to GDS, and the whole sign-off
run passes every check but two: the writeback loop misses its limit (27
cycles against 16), which is listed in signoff/pending, and a port without a
buffer, which the flow now mends (see below).

## Targets and results

Figures come from the whole sign-off run signoff-2 (commit 180d32f, 64
minutes) unless the row names run ci-3, the continuous-integration run on a
clean checkout of commit 99d817e (40 minutes); later commits change only
runs/ and this README.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Whole sign-off, both modes, every corner | SIGNOFF PASS | 26 checks pass; electrical fails, goals shows the open writeback loop | open |
| Setup slack at 0.740 ns, SS 0.63 V 100 C | at least 0 | +8.6 ps (func), +58.3 ps (shift); ci-3: +10.6 ps, +66.7 ps | met |
| Hold slack, FF | at least 0 | +8.0 ps; ci-3: +8.1 ps | met |
| Port buffers (electrical) | a buffer at every switching port | pix_ready unbuffered in signoff-2; ci-3: passes | met in ci-3, not yet in a whole run |
| Router and DRC violations | none | 0 and 0 | met |
| Static drop, typical corner | at most 3% | 2.08% (14.6 mV) | met |
| Drop at the sensor's supply pins (own check of sign-off's voltage report) | at most 1.5% | 0.05% (0.35 mV) | met |
| Testbench against the reference model | every run passes | 10 of 10 runs, BENCH PASS | met |
| Coverage | 90% of lines and branches | 100% and 99.8% | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | met |
| Lane rate under back-pressure | at least 100% | 100% | met |
| 32x32 filter intra, descriptor to last group | at most 160 cycles | 114 cycles | met |
| Writeback loop | at most 16 cycles | 27 cycles | open, pending |
| Alarm to stall, seen at the ports | at most 4 cycles | 4 cycles | met |
| Planned size | about 80,000 placed cells | 106,623 placed, 92,880 synthesized | over |
| Utilization at the fixed outline | 62% | 60.9%; ci-3: 61.3% | met |
| Power in the workload | none set | 230 mW, 190 mW of it in the SRAMs | recorded |
| SLVT cells (own check) | at most 25% | ci-3: 8.6% | met |
| Scan chains (own simulation) | every chain shifts | 20 chains, 18,942 flops | met |

The open items are listed in signoff/pending and in runs/signoff-2.rst, which
records the run; runs/signoff-1.rst records the first whole run and what it
found. Flat timing across a hierarchy does not apply: the block is flat and
has no partitions.

## Documents

- doc/specification.rst: the plan, with its units, memories, floorplan, clock tree, power grid and the RTL freeze
- doc/interface.rst: ports, descriptor, writeback, tags, registers and resets
- doc/design_review.rst: the review findings, the tests that cover them and where each stands
- runs/: the table of runs and a record of each run that decided something
- tools/README.rst: the tools that run each step of the flow

![Routing congestion of the placed layout, make regions on the frozen outline](doc/figures/congestion.png)

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, with OpenROAD-flow-scripts, the ASAP7 platform, OpenROAD,
KLayout, ImageMagick and Verilator.

## Test

```
make ci
```

This runs the testbench, coverage and the mutants through sign-off, the flow
to GDS, the floorplan check and its fault case, sign-off's constraint, macro,
grid, routing, slack, electrical and clock checks on the routed layout, the
project's own checks (scan shift simulation, four-state reset check,
filter-intra loop check and the layout checks, each with its fault case), the
early sign-off checks on the placed layout and the equivalence proof of the
routed netlist. `make signoff` rebuilds the layout and runs the whole sign-off
command with the own checks and the drop check at the sensor.
