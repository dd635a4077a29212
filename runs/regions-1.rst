Unit regions on the frozen outline
==================================

Release 1.1 placed its macros, sensor, keep-out and pins by script and left
the units to the placer, which put the lane array along the west edge and
edge preparation around the sensor. These runs give every unit a fence from
the data flow (specification, section Floorplan) and take the same netlist
to a routed layout. Synthesis now keeps each cell's unit in its name
(commit 07ec5af), with the same 117,421 cells of the same types as before,
proved equal to the RTL. The runs from regions-1 on use the netlist with the
four-state fix of the DC value (runs record fourstate-1), 118,645 cells.

How the placer treats fences
----------------------------

A first fence around the lane array showed that the placer keeps other cells
out of a region of either type (inclusive or exclusive): 200 buffers dropped
into the region moved 17 um on average and none stayed inside. Repair and
the tree builder add cells that join no group, so every placement step of
the flow first has such cells join a fence (flow/region_members.tcl): a port
buffer the fence nearest its pin, a placed cell the fence that it stands in
or the nearest one.

.. list-table::
   :header-rows: 1
   :widths: 10 25 40 25

   * - Run
     - Plan and flow
     - Result
     - Stopped because
   * - regions-0
     - no fences (release 1.1's flow, names kept)
     - placed, +12.9 ps after repair; the unit areas of the plan
     - reference
   * - regions-1
     - plan A, placer's routability mode on
     - routing estimate 150 times the capacity in the worst 1%, 7.1 m of wire against 1.1 m without fences
     - density driven to 0.99, worst slack -1.3 ns in global placement
   * - regions-2
     - plan A, fences through the clock tree
     - clock tree skew 354 ps, latency 312 to 666 ps, 641 ps of slew at a register
     - hold -287 ps at the edge store's address pins
   * - regions-3
     - plan A, fences lifted for the tree only
     - placed -46.3 ps (repair inserted no buffer), tree skew 9.9 ps, +8.9 ps after the tree
     - global route -146.6 ps, TNS -71.4 ns; overflow 4,503 tracks on 4,015 edges
   * - regions-4
     - plan B: edge preparation west only, sequencer east
     - placed -119.6 ps after repair
     - global routing failed (GRT-0116): 3,635 nets across x = 145 against 3,188 tracks
   * - regions-5
     - plan A, fences lifted after the tree
     - +3.1 ps after the tree; global route -50.4 ps, TNS -8.6 ns, 515 endpoints
     - timing, as regions-6
   * - regions-6
     - plan A, fences lifted after detailed placement
     - placed +12.7 ps; tree skew 12.0 ps, +21.3 ps; global route -44.3 ps, TNS -2.42 ns, 253 endpoints; routed with 0 violations
     - kept

The placer's routability mode read the fences' routes as far over capacity
and raised the target density to 0.99 (GPL-0047: top 1% at 150.770 of the
target, wire 7,139,501 um). With the mode off, timing-driven placement with
fences gave 1.03 m of half-perimeter wire against 1.05 m without them on the
same netlist. The mode stays off.

Inside fences, timing repair tried buffers and took every one of them back
(rows ``2bx`` in its table: 0 inserted after placement and at global
route), while the repair after the tree, with the fences lifted, inserted
3,192. The tree builder also keeps its buffers out of every fence, which gave
regions-2 its 354 ps of skew. So the fences now hold global and detailed
placement only and are lifted before the repair after placement
(flow/fences_lift.tcl). The units stay in place: after that repair, 97.8% of
the lane array's cells and at least 98.5% of every other unit's lie inside
their regions.

Plan B put edge preparation entirely west of the edge store and the
sequencer beside the neighbor stores. Every bus between edge preparation and
the stores then crosses the line x = 145, where the line buffer, the edge
store, the keep-out and the prediction buffer leave 3,188 tracks over the
whole height, and global routing failed with 26% of the die over capacity
(510% at (140.2, 106.0)). Plan A lets edge preparation wrap the edge store,
with a belt east of it under the line buffer beside the neighbor stores.

Plan A with fences lifted after placement
-----------------------------------------

Run regions-6 took the netlist of commit 73d376c with the flow of commit
419a562 to GDS in 9 minutes at 8 threads after placement. The table sets it
beside release 1.1 (release-2, commit 9f27bec; the global-route figures of
1.1 are those of run ci-13 on the same layout).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - regions-6
   * - Lane array's named cells in the lane region
     - 10.4% (registers only carry names)
     - 97.7% of 20,222 cells
   * - Lane cells within 10 um west and east of the keep-out
     - 1 and 0
     - 183 and 928
   * - Worst setup after placement repair (flow, SS)
     - +12.9 ps
     - +12.7 ps
   * - Worst setup and TNS at global route (flow, SS)
     - -22.8 ps, -2.9 ns
     - -44.3 ps, -2.42 ns (253 endpoints, edge preparation's DC parts and
       snoop sums)
   * - Global-route overflow
     - 1,255 tracks on 1,228 gcell edges; worst 119% at (141.4, 75.2);
       3.0% of the die over 100%
     - 4,514 tracks on 4,020 gcell edges; worst 134% at (142.5, 126.5);
       10.3% of the die over 100%
   * - Global-route wire length
     - 1,473,591 um
     - 1,737,658 um
   * - Worst setup and hold after the routed repair (flow's extraction)
     - setup -0.8 ps on the layout of run eco-1 (runs record eco-1); hold
       not read there
     - +4.8 ps and +5.4 ps
   * - Clock spread of clk at SS over all sinks (clock report)
     - 35.3 ps
     - 63.3 ps; SRAM clock pins up to 43.8 ps after the flops' mean
   * - Placed cells, buffers, inverters
     - 138,668, 12,673, 30,321
     - 136,902, 11,044, 29,437
   * - Utilization of the core, SLVT share
     - 70.97%, 10.6%
     - 70.98%, 12.4%

Cell area by region on the routed layout (check-regions), with the cells
that layout added counted by the unit that they serve:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Region
     - Named cells
     - Inside
     - Added cells
     - Cell um2
     - Box um2
   * - lane array
     - 20,222
     - 19,762
     - 2,839
     - 3,340
     - 5,045
   * - sensor interface
     - 354
     - 354
     - 155
     - 79
     - 119
   * - sequencer
     - 2,197
     - 2,163
     - 1,140
     - 455
     - 600
   * - output writer
     - 18,539
     - 18,484
     - 2,731
     - 3,124
     - 4,381
   * - filter intra
     - 15,091
     - 15,074
     - 1,270
     - 2,571
     - 3,725
   * - edge preparation
     - 45,323
     - 45,258
     - 9,071
     - 7,652
     - 10,514
   * - neighbor stores
     - 9,900
     - 9,876
     - 6,385
     - 2,156
     - 3,470
   * - APB
     - 467
     - 461
     - 283
     - 107
     - 284

The global route's worst gcells lie at the east end of the edge store and in
the line buffer's west channel, where edge preparation's belt under the line
buffer meets its part west of the edge store and the neighbor stores' read
buses come out of the channel. Setup at global route fails on edge
preparation's DC parts and snoop sums, whose logic runs from the neighbor
stores' beat and read registers to registers of the streams that the placer
put west of the edge store. The routed repair closes them on the flow's own
extraction. The clock spread is larger than in release 1.1 because the
SRAMs' clock pins come later, up to 43.8 ps after the flops' mean at SS.

What was not run: the whole sign-off on this layout. Sign-off's layout
checks on it (``signoff run --only
constrained,sdc,macros,grid,routing,slack,electrical,clocks,placement``) are
below.

Sign-off's layout checks on regions-6 (``signoff run --only
constrained,sdc,macros,grid,routing,slack,electrical,clocks,placement --out
build/signoff/regions-6 -j 8``) passed placement, grid, macros and all 36
slack items, and failed electrical on the slew of two writeback port
buffers' inputs::

    FAIL  electrical   9 of 13 items passed, 932 s
            fail slew/func/SS: 3 pins over; worst input501/A 0.3599 ns (at most 0.32), input518/A 0.3439 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 936 s

The buffer of ``wb_addr`` behind input501 stood at (136.7, 134.2) in the
line buffer's west channel, 115 um from its pin on the east edge: global
placement had drawn it inside the neighbor stores' fence towards its load.
The port buffer script now moves every port buffer onto its pin after global
placement, so that legalization puts it on the nearest row of its fence (run
regions-7).

Run regions-7 is regions-6 with the port buffers moved onto their pins
(commit c192f39).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - regions-6
     - regions-7
   * - Setup after placement repair (flow)
     - +12.7 ps
     - +13.1 ps
   * - Clock tree skew as built, setup after its repair (flow)
     - 12.0 ps, +21.3 ps
     - 11.1 ps, +22.3 ps
   * - Setup and TNS at global route (flow)
     - -44.3 ps, -2.42 ns
     - -33.8 ps, -2.85 ns
   * - Worst gcell at global route
     - 134% at (142.5, 126.5), 10.3% of the die over 100%
     - 133% at (142.5, 127.7), 9.6%
   * - Setup and hold after the routed repair (flow's extraction)
     - +4.8 ps, +5.4 ps
     - +1.3 ps, +5.3 ps
   * - Sign-off setup at SS (func)
     - passes
     - -1.1 ps on four writeback inputs
   * - Sign-off slew
     - fails: 3 pins, 0.36 ns at a writeback port buffer
     - passes
   * - Clock spread of clk at SS (clock report)
     - 63.3 ps
     - 75.2 ps
   * - Placed cells, buffers, inverters; utilization; SLVT
     - 136,902, 11,044, 29,437; 70.98%; 12.4%
     - 138,043, 11,597, 29,420; 71.34%; 14.1%
   * - Lane array's cells in its region (routed), lane cells west and
       east of the keep-out
     - 97.7%, 183 and 928
     - 97.9%, 163 and 903

Sign-off's layout checks on regions-7::

    PASS  placement    4 of 4 items passed, 65 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  macros       23 of 23 items passed, 212 s
    PASS  electrical   13 of 13 items passed, 1170 s
    FAIL  slack        35 of 36 items passed, 1174 s
            fail setup/func/SS: -0.001054 ns (at least 0), wb_data[58] to u_neighbor_stores.beat_data[58]$_DFFE_PP_/D; 4 of 45968 endpoints miss, by 0.001856 ns in all
    PASS  routing      6 of 6 items passed, 1976 s
    PASS  constrained  19 of 19 items passed, 3233 s
    FAIL  clocks       20 of 22 items passed, 3234 s
            fail slew/func/TT: 60.886 ps (at most 60), u_edge_prep.above_dc_mask[0]$_DFFE_PP_/CLK; 3 of 22127 pins over
            fail slew/shift/TT: 60.886 ps (at most 60), u_edge_prep.above_dc_mask[0]$_DFFE_PP_/CLK; 3 of 22127 pins over
    PASS  sdc          24 of 24 items passed, 3234 s
    figures: ... setup_slack_ns=-0.001054 hold_slack_ns=0.002721 ...

The port registers of clk lie at most 32.6 ps from their mean arrival at SS
(limit 37 ps; 27.9 ps in release 1.1), and the worst hold slack is +2.7 ps
(+9.3 ps in release 1.1). Three clock pins are 0.9 ps over the clock slew
limit at TT, in both modes; the cause was not traced, and the miss stands in
signoff/pending beside the setup miss.

The failing path runs from ``wb_data[58]`` through its port buffer, four hold
buffers, an AO32 and two more hold buffers to the beat register, about 220
ps of hold padding, and the beat register's clock arrives 37 ps before the
mean arrival from which the port's 370 ps input budget counts. Release 1.1's
runs record setup-1 found the same padding on these inputs larger than the
fast corner needs (group B). Run regions-8 gave the routed repair a setup
target of 20 ps in place of 10: it ended at -0.2 ps by its own extraction,
worse than regions-7, so the target stays at 10 ps and the miss stands in
signoff/pending. The next step is to trim the hold buffers of the writeback
inputs against the hold that the fast corner needs, as part of the routed
repair stage.

The layout keeps the footprint of release 1.0: the abstract rebuilt from
regions-7 equals the committed one and all 559 signal pins stand at their
release 1.0 shape (``make view-checks``, with each check failing on its bad
copy), and the boundary models agree with flat timing within 2 ps or 2%.
