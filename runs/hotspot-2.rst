Power density under the sensor, layout with unit regions
========================================================

Run hotspot-2 repeats hotspot-1 on the routed layout of run regions-7
(commit c192f39), in which the lane array and its crossbar surround the
sensor's keep-out (specification, section Floorplan). The method, window,
corner and bins are those of hotspot-1, and like it this is our own
analysis, not a sign-off check::

    make hotspot HOTSPOT_LAYOUT=build/final HOTSPOT_DIR=build/hotspot-3 HOTSPOT_RUN=hotspot-2

The routed netlist ran the whole workload with ``BENCH PASS``. In the window
(cycles 2,001 to 46,000) 144,341 nets matched the layout, 598,971 of 599,207
pins (99.96%) carry activity of their own, and the nets were unknown for
0.62% of their time (350 nets for all of it). The cells draw 51.04 mW at the
typical corner against 51.06 mW in release 1.1, and the macros 157.20 mW by
their Liberty.

.. figure:: ../doc/figures/hotspot-regions-7.png

   Run hotspot-2: power density of the layout of run regions-7 in the
   workload window, with the macros at their figures (left) and the cells
   alone (right)

============================================== ================ ================
Cells only (mW/mm2)                            hotspot-1 (1.1)  hotspot-2
============================================== ================ ================
mean over the core                             1,252            1,252
bins under the sensor and keep-out, mean       1,072 (0.86)     1,358 (1.08)
bins under the sensor and keep-out, highest    2,089            2,986
ring of bins within 10 um, mean                1,537 (1.23)     2,240 (1.79)
peak bin                                       4,003            3,692
============================================== ================ ================

The figures in brackets are ratios to the core's mean. Under the sensor the
cells now draw 1.08 of the mean and 0.37 of the peak, and the ring around
the keep-out 1.79 of the mean and 0.61 of the peak, against 0.86 and 1.23 in
release 1.1. The peak bin of the cells lies at (245.6, 58.6), in the output
writer's registers at the pixel pins (51% of its power in cells named
``u_output_writer``, 16% in the clock tree), and the second at (176.0,
68.9), in the lane array 35 um east of the sensor (67% in ``u_lane_array``).
With the SRAMs at the specification's drop figures the sensor's bins draw
0.82 of the mean, and the peak is that of release 1.1, at the left store.

What was not run: a thermal analysis, a second seed or test, glitches (the
simulation has no delays), and the map of a layout that sign-off has passed.
