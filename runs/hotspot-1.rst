Power density under the sensor, release 1.1
============================================

The specification puts the voltage and temperature sensor over the lanes,
where the hot spot was expected (Intra predictor specification, sections
Sensor and Floorplan). Run hotspot-1 maps the power density of release 1.1's
routed layout under the workload, so that the power team can see what the
sensor sits on. It is our own analysis and not a sign-off check.

How the map was made
--------------------

We ran ``make hotspot`` at commit eb4a60e on a read-only copy of the final
folder of release 1.1's layout (the layout of the release run release-2)::

    make hotspot HOTSPOT_LAYOUT=<copy of the final folder> HOTSPOT_DIR=build/hotspot-1 HOTSPOT_RUN=hotspot-1
    make hotspot-fault HOTSPOT_LAYOUT=<copy of the final folder> HOTSPOT_DIR=build/hotspot-1
    make hotspot HOTSPOT_LAYOUT=<copy of the final folder> HOTSPOT_DIR=build/hotspot-1-busy \
        HOTSPOT_RUN=hotspot-1 HOTSPOT_FROM_NS=19240 HOTSPOT_TO_NS=22940

The target runs the testbench's workload (``+test=workload +seed=1``) on the
routed netlist ``6_final.v`` with the kit's cell models, the macro models and
the sensor model, at the functional period of 0.74 ns. The kit's flops start
from random values, as in the two-state bench. The whole run passed with the
RTL's figures (47,432 cycles, lane rate 100%, writeback loop 15 cycles,
``BENCH PASS``). A second run of the same workload wrote the toggle count and
time at 1 of every net of the block from 1,480 to 34,040 ns, which is cycles
2,001 to 46,000 (44,000 cycles). The window leaves out the reset, the register
set-up and the drain at the end. In it the east port sent 318 groups per 1,000
cycles on average (81 to 480 in buckets of 1,000 cycles, where 500 is the lane
rate), because the workload's small blocks are bound by the writeback loop.

The router's timer read the routed database, the final SDC and SPEF, and the
typical libraries (TT, 0.7 V, 25 C). Sign-off times power at the typical corner
because the specification's limits name no corner, and at the SDC's period.
Each net's toggles per cycle and its time at 1 were set on every pin of the net
(``set_power_activity``), because the simulator's file holds nets but not the
pins of the kit's cells. All 145,228 nets of the file matched the layout, and
599,794 of 600,030 pins (99.96%) carry activity of their own. The nets were at
X for 0.59% of their time in the window (31,667 nets for part of it, mostly
early on, and 350 for all of it). The timer's report power per instance gave
51.06 mW in the cells (sequential 29.42, clock 15.27, combinational 6.37) and
157.15 mW in the macros by their Liberty, 208.21 mW in all. For comparison,
release-2's power check reported 240.0 mW for the workload with 189.7 mW in
the macros, which leaves 50.3 mW to the cells.

Every cell's total (internal, switching and leakage) is spread over the bins
that its box covers, in proportion to area. The macros are spread over their
boxes at the figures that the specification's limits give the drop analysis:
1.2 mW for each 128x64 and 256x32 macro, 0.5 mW for each 32x46 macro and
register file, and 0.2 mW for the sensor, 32.60 mW in all. The core of 248.40
x 164.16 um is cut into 25 x 16 bins of 9.936 x 10.260 um (101.9 um2). The
sensor ``u_sensor`` lies at (132.79, 71.28) to (144.79, 80.28) um, with its
centre at 55.0% of the core's width and 44.8% of its height. Six bins touch it
or its 3 um keep-out, and 14 more lie within 10 um of the keep-out.

Result
------

.. figure:: ../doc/figures/hotspot-1.1.png

   Run hotspot-1: power density of release 1.1 in the workload window, with
   the macros at their figures (left) and the cells alone (right)

Densities are in mW/mm2. Each value is also given as a share of its map's
peak bin and of its map's mean over the core.

=============================================================  ======  =======  =======
Map and place                                                  mW/mm2  of peak  of mean
=============================================================  ======  =======  =======
cells and macros: mean over the core                            2,052     0.41     1.00
cells and macros: peak bin at (245.6, 99.6)                     4,997     1.00     2.44
cells and macros: bins under the sensor and keep-out, mean      1,399     0.28     0.68
cells and macros: bins under the sensor and keep-out, highest   2,089     0.42     1.02
cells and macros: ring of bins within 10 um, mean               1,640     0.33     0.80
cells and macros: ring of bins within 10 um, highest            2,272     0.45     1.11
cells only: mean over the core                                  1,252     0.31     1.00
cells only: peak bin at (106.5, 17.6)                           4,003     1.00     3.20
cells only: bins under the sensor and keep-out, mean            1,072     0.27     0.86
cells only: bins under the sensor and keep-out, highest         2,089     0.52     1.67
cells only: ring of bins within 10 um, mean                     1,537     0.38     1.23
cells only: ring of bins within 10 um, highest                  2,185     0.55     1.75
macros at Liberty: mean over the core                           5,111     0.07     1.00
macros at Liberty: peak bin at (86.6, 99.6)                    68,377     1.00    13.38
macros at Liberty: bins under the sensor and keep-out, mean     1,399     0.02     0.27
macros at Liberty: ring of bins within 10 um, mean              3,063     0.04     0.60
=============================================================  ======  =======  =======

The sensor does not sit on the hot spot. Under the sensor and its keep-out
the cells draw 0.86 of the core's mean density and 0.27 of its peak, and the
ring around it 1.23 of the mean. The hottest cell bins are in the south, x
101.5 to 121.4 um and y 12.4 to 22.7 um (4,003 and 3,505 mW/mm2), about 66 um
from the sensor's centre. By instance name the peak bin's cell power is 46% in
registers of ``u_output_writer``, 26% in the clock tree and 28% in cells whose
names give no unit. The third bin, x 101.5 to 111.5 and y 74.0 to 84.2 um
(3,304 mW/mm2, 18 um west of the keep-out), is 37% clock tree, 25%
``u_lane_array`` and 18% ``u_edge_prep``. With the macros at their figures
the densest bins are macro bins: a left-store macro at the east edge (4,997)
and the edge store's register files (4,618). With the macros at their
Liberty power the register files reach 68,000 mW/mm2.

A scratch script that is not committed split the cell power of the sensor's
bins by instance name. In the six bins under the sensor 54% is in registers of
``u_edge_prep``, 31% in the clock tree and 12% in cells without a unit in the
name, and in the ring 50%, 27% and 15%, with 1% in ``u_lane_array``. By the
names, then, the sensor sits among edge preparation's side registers rather
than over the lanes' own registers.

The generator writes the table, the three highest bins of each map and the
map itself (``table.rst``, ``map.csv``) into the run's folder.

Busiest part of the workload
----------------------------

The third command above repeats the map over cycles 26,001 to 31,000, where the
east port sent 444 groups per 1,000 cycles (426 to 462). The cells drew 52.25
mW. The hottest cell bin is the same, and the sensor still sits below the mean.

=================================================== ====== ======= =======
Cells only, cycles 26,001 to 31,000                 mW/mm2 of peak of mean
=================================================== ====== ======= =======
mean over the core                                  1,281  0.27    1.00
peak bin at (106.5, 17.6)                           4,835  1.00    3.77
bins under the sensor and keep-out, mean            994    0.21    0.78
ring of bins within 10 um, mean                     1,407  0.29    1.10
=================================================== ====== ======= =======

Fault case
----------

``make hotspot-fault`` renamed every net of the workload's activity file and
ran the power step on it. The step stopped before writing any instance power::

    hotspot_power: 0 nets matched, 145230 not; 0.00% of 600030 pins annotated
    hotspot_power: only 0.00% of the pins have activity from the file, below 95%
    hotspot-fault: the renamed activity was refused

What was not checked
--------------------

- The map is of power, not of temperature. Heat spreads sideways over more
  than a bin, and no thermal analysis was run.
- The macro figures are far below the macros' Liberty power (32.60 against
  157.15 mW). The main map follows the figures, and the Liberty rows show how
  much the macro bins would change. Each macro's power is spread evenly over
  its box.
- The simulation has no delays, so glitches are not counted. Toggles into and
  out of X are not counted either. The one all-X net that was traced is
  sampled by ``u_sensor_ctrl`` from the sensor's code, which the sensor model
  drives only once it is enabled.
- From X flops the netlist run stalled in its first block (no transfer for
  31,081 cycles), so the flops start from random values. The activity thus
  rests on one random start, one seed and one test.
- Units come from instance names, which only the registers carry. In the
  peak bin 54% of the cell power is in the clock tree or in cells without a
  unit in the name.
- The keep-out is taken as 3 um around the placed sensor, as specified, and
  not read from the layout's blockage.
- The SDC's driving cells name the slow library. The power step drops that
  name so that the cell is found in the typical library.
- The activity run stops at its last event before the window's end (159 ps
  short). Toggle rates are counted over the whole 44,000 cycles.
- 236 pins have no activity of their own, and the supply nets are not in the
  activity file.
