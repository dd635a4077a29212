Power density under the sensor, layout of run mend-1
====================================================

Run hotspot-3 repeats hotspot-2 on the routed layout of run mend-1 (commit
4d40685), which holds the four RTL mends and the closed keep-out. The method,
window, corner and bins are those of hotspot-1, and like them this is our own
analysis, not a sign-off check::

    make hotspot HOTSPOT_LAYOUT=<mend-1 build>/final HOTSPOT_DIR=<folder> HOTSPOT_RUN=hotspot-3

The routed netlist ran the whole workload with ``BENCH PASS``. In the window
(cycles 2,001 to 46,000) 142,310 nets matched the layout and 2 did not,
592,668 of 592,904 pins (99.96%) carry activity of their own, and the nets
were unknown for 0.64% of their time (350 nets for all of it). The cells draw
51.16 mW at the typical corner, against 51.04 mW on the layout of regions-7.

.. figure:: ../doc/figures/hotspot-mend-1.png

   Run hotspot-3: power density of the layout of run mend-1 in the workload
   window, with the macros at their figures (left) and the cells alone (right)

============================================== ================ ================
Cells only (mW/mm2)                            hotspot-2        hotspot-3
============================================== ================ ================
mean over the core                             1,252            1,255
bins under the sensor and keep-out, mean       1,358 (1.08)     1,350 (1.08)
bins under the sensor and keep-out, highest    2,986            2,598
ring of bins within 10 um, mean                2,240 (1.79)     2,179 (1.74)
peak bin                                       3,692            3,807
============================================== ================ ================

The figures in brackets are ratios to the core's mean. The sensor sits on
the block's mean cell density as before, at 0.35 of the peak, and its ring
draws 1.74 of the mean. The peak bin of the cells moved 30 um west, to
(215.8, 58.6), still in the output writer (53% of its power in cells named
``u_output_writer``, 32% in the clock tree), about 77 um east of the
sensor's centre. The next two lie in the lane array, 47 and 37 um east of it.
With the SRAMs at the specification's drop figures, the sensor's bins draw
1,677 mW/mm2, 0.82 of the mean and 0.34 of the peak, as in hotspot-2.

What was not run: a thermal analysis, a second seed or test, glitches (the
simulation has no delays), and the map of a layout that sign-off has passed
whole.
