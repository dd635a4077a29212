# intra_pred

`intra_pred` is the AV1 intra predictor of a video decode core. It takes one
transform-block descriptor at a time, builds the block's filtered neighbor edge
from the pixels that reconstruction writes back, predicts the block in a row of
pixel lanes or in the filter-intra engine, and streams 16-pixel groups back to
reconstruction. It handles 10-bit 4:2:0 in every AV1 intra mode and transform
shape. It is implemented flat in ASAP7 at 1.35 GHz with 34 SRAM macros and the
voltage and temperature sensor inside, with 8 pixel lanes.

![Floorplan of the routed layout of main, the candidate for release 1.1: macros by store, the sensor and its keep-out, the units by where their registers sit, and the pins by edge. Drawn by make picture-final at commit 4b60045 in the build folder of the whole run signoff-9; release 1.0's picture is in its tag](doc/figures/routed.png)

## Between releases

Main is between releases. Release 1.0 stands: tag v1.0, commit 45e0e8f,
which carries the RTL and layout of commit 05ae2d6. Work towards release 1.1,
which is to bring the writeback loop within 16 cycles, lands on main step by
step, each step once the testbench passes on it, with a row in signoff/pending
for whatever it leaves open. The first table below sets main's figures
beside those of release 1.0, and the section Release 1.0 gives that release's
own. Release 1.0 is rebuilt and judged from its own checkout:

```
git checkout v1.0        # or commit 45e0e8f
make signoff SIGNOFF_ARGS=--release
```

Main now carries the fifth design of edge preparation (runs records
wbloop-4 and wbloop-5), with the timing structure of its new paths, an ECO
stage that repairs the last misses on the routed wires (runs records eco-1
and closure-1), and every signal pin back at its place in the 1.0 abstract
(runs record footprint-1). The figures of main below come from the whole run
signoff-9, `make signoff SIGNOFF_ARGS="--record -j 8"` on a clean checkout of
commit 4b60045 (runs record signoff-9), unless a row names another run. Later
commits change documents, runs records, the clock gate check's message and
the left-store model of one bench case; the netlist and layout are unchanged,
and sign-off's function checks on commit 9059d31 (run func-s12: lock, design,
bench, coverage and mutants) gave the same figures as signoff-9.

| Figure | Main | Release 1.0 |
|---|---|---|
| Whole sign-off | signoff-9: 28 checks pass, the lock compared; the loop goal is open; SIGNOFF OPEN | SIGNOFF FAIL under the release bars, goal open |
| Release run | not yet made for 1.1 | release-1 |
| Writeback loop under the descriptor lead of the interface | 16 cycles at most in every bench run (14 to 16 over the 12 runs) | not judged |
| Writeback loop from the last beat | 16 over every width and plane (DR-3); 18 and 21 in the two directed runs, whose descriptors come with too short a lead on purpose | 29 |
| Testbench | 12 of 12 runs pass on the RTL and on both netlists, every pixel matches | 10 of 10 pass |
| Coverage | 99.9% of lines, 99.9% of branches | 100%, 99.8% |
| Mutants | 26 of 30, 16 of 20 control (runs record mutants-4) | 29 of 30 |
| Setup slack at SS | +15.5 ps (func), +55.9 ps (shift) | +26.4 ps |
| Hold slack at FF | +9.3 ps | +8.7 ps |
| Port registers of clk from the mean clock arrival | 27.9 ps at SS (at most 37) | 6.6 ps |
| Static drop, VDD and VSS | 2.08%, 1.89% | 2.08%, 1.89% |
| Power in the workload | 240.0 mW | 230.6 mW |
| Alarm to stall at the ports | 3 cycles | 4 |
| 32x32 filter intra | 98 cycles | 114 |
| Synthesized cells | 117,386 by sign-off's count, 117,421 by synthesis | 92,885 |
| Utilization of the frozen outline | 70.97% (138,668 placed cells) | 61.2% |
| Pins and outline | the abstract equals that of 1.0 (check-pin-map) | |
| rtl check | passes in 13,698 s; 34 of 68,986 points (the DC sum's two tail products) rest on random cycles | passes in 8,035 s; 144 of 59,377 points on random cycles |

Every miss of main stands in signoff/pending. The interface states the lead
between a block's descriptor and the last writeback beat that the loop figure
assumes (Interface of the intra predictor, section Descriptor lead), because
no design can send a block's first pixels 16 cycles after a beat that comes
before its own descriptor. Sign-off's loop goal reads the loop from the last
beat alone, so it stays open, and a release run, which allows no open item,
fails on it as release-1 did. The release run of 1.1, the tag and the
integration notes' last figures from that run are still to come; a whole run
takes about 4 hours on this machine, most of it in the rtl check's random
runs. doc/integration.rst already gives the 1.1 figures of signoff-9.

## Release 1.0

This is release 1.0. The block is not signed off. The RTL is frozen, the
outline is fixed (die 252.72 x 168.48 um), and the layout is routed to GDS
with its hand-off views: the GDS, the routed netlists, SPEF, the SDC of each
mode, an abstract that keeps the reserved M7 tracks free, a boundary Liberty
view for SS, TT and FF, and the sensor's views (`make views`). Everything the
specification asks for is met except the writeback loop, which takes 29
cycles against 16 and is the one row of signoff/pending. Three designs of
edge preparation have missed it (runs record, wbloop-3). The release run of
the sign-off command, which allows no open item, therefore ends in SIGNOFF
FAIL on that goal alone:

```
SIGNOFF FAIL intra_pred (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
```

## Targets and results

Figures come from the release run release-1, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 05ae2d6, unless the row
names another run. The release commit adds only documents and runs records to
it. CI run ci-6 on a clean checkout of commit fa40cc4, the same layout, passed
in 61 minutes. The commit after the release adds the clock gate check, an own
check that release-1 did not run.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Whole sign-off, both modes, every corner | SIGNOFF PASS | 29 checks pass; goals fails on the writeback loop; SIGNOFF FAIL under the release bars (SIGNOFF OPEN in signoff-4) | open |
| Setup slack at 0.740 ns, SS 0.63 V 100 C | at least 0 | +26.4 ps (func), +55.0 ps (shift); three placements +17.9 to +27.1 ps (setup-1) | met |
| Hold slack, FF | at least 0 | +8.7 ps | met |
| Router and DRC violations | none | 0 and 0 (DRC on 89 of 442 sampled windows) | met |
| LVS | clean | passes (metal and vias traced; SRAMs and sensor as black boxes) | met |
| Static drop, typical corner | at most 3% | 2.08% VDD, 1.89% VSS | met |
| Drop at the sensor's supply pins (own check) | at most 1.5% | 0.05% | met |
| SLVT share | at most 25% of cells | 9.2% | met |
| Outline | 42,578.3 um2, 3:2 | 42,578.3 um2, 1.500 | met |
| Testbench against the reference model | every run passes | 10 of 10 runs, RTL, synthesized and final netlists | met |
| Coverage | 90% of lines and branches | 100% and 99.8% | met |
| Mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; survivors 19, 95, 101, 109 (runs record, mutants-2); after the release, the own clock gate check catches 19 (mutants-3) | met |
| Writeback loop | at most 16 cycles | 29 cycles over every width and plane; 18 on the testbench with a third design that was never merged (wbloop-3) | open, pending |
| Alarm to stall at the ports | at most 4 cycles | 4 in the RTL bench and in sign-off's gate-level runs of the synthesized and final netlists | met |
| 32x32 filter intra | at most 160 cycles | 114 cycles | met |
| Planned size | about 80,000 placed cells (first estimate) | 92,885 synthesized, about 108,500 placed; by unit in the specification | over |
| Hand-off views and their checks | abstract keeps reserved M7 tracks free; model within 2 ps or 2% | pass, with fault cases; rebuilt views equal the committed ones | met |
| Power in the workload | none set | 230.6 mW (189.8 mW in the macros) | recorded |

What is open: the writeback loop (29 cycles; at a superblock origin the
corner-store load of 13 cycles runs before edge preparation reports the block
done, and elsewhere a late beat restarts the steps by reading the stores
again and redoing up to 7 steps), listed in signoff/pending. Other weak
points: the rtl check rests 144 of 59,377 compare points on random cycles
(runs record, rtl-proof-1), hold margin is 8.7 ps, the SRAM timing is
typical-only and the sensor views are the project's own, so those paths are
estimates. runs/release-1.rst records the release run, and runs/signoff-1.rst
to signoff-4.rst the earlier whole runs with what each found. Flat timing
across a hierarchy does not apply: the block is flat and has no partitions.

## Documents

- doc/specification.rst: the plan, with its units, memories, floorplan, clock tree, power grid and the RTL freeze
- doc/interface.rst: ports, descriptor, writeback, tags, registers and resets
- doc/integration.rst: outline, pins, reserved M7 tracks, power, clocks, scan and views for chip integration
- doc/design_review.rst: the review findings, the tests that cover them and where each stands
- runs/: the table of runs and a record of each run that decided something
- tools/README.rst: the tools that run each step of the flow

![Routing congestion of the placed layout, make regions on the frozen outline at commit 180d32f](doc/figures/congestion.png)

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
filter-intra loop check, clock gate check and the layout checks, each with its
fault case), the early sign-off checks on the placed layout and the
equivalence proof of the routed netlist, and the hand-off views with the
abstract and timing-model checks. `make signoff` rebuilds the layout and the
views (`make views`) and runs the whole sign-off command with the own checks,
the drop check at the sensor and the view checks.
