Pins of the 1.1 layouts against the 1.0 abstract
================================================

Chip integration placed the block from the abstract of release 1.0, so the
layouts of 1.1 must keep its outline and pins. The flow gave each group of
pins an edge and a span (flow/pins.tcl) and left the order within the span to
the pin placer, which orders pins by the netlist's wirelength. The abstract
rebuilt from the layout of 774fedf (run flow-s10) kept every pin's edge and
layer and the outline, but not the order along any edge.

============== ====== ============================== ==============================
Edge           Pins   First pins in 1.0              First pins, flow-s10
============== ====== ============================== ==============================
north (APB)    81     apb_pwdata[7], [6], [5], [4]   the same, then out of order
south          48     presetn, rst_n, sens_rst_n     scan_in[0], scan_out[0]
east           364    pix_data[34], [37], [113]      pix_data[0], [100], [101]
west           66     desc_data[63], [60], [62]      desc_data[63], [42], [41]
============== ====== ============================== ==============================

549 of the 559 signal pins had moved. We now generate a pin map from the 1.0
abstract (scripts/pin_map.py, output flow/pin_map.tcl, one placement for each
signal pin with its layer and shape) and source it at the end of the pin
script, so the pin placer finds every pin placed and moves none (``Number of
I/O 0`` in its log). A new view check (check-pin-map) compares the rebuilt
abstract with the map and the frozen outline. It passes on the 1.0 abstract,
failed on the abstract of flow-s10 (``549 moved or changed, such as
apb_paddr[0]``), and its fault case moves one pin by two tracks.

The flow was run again to GDS at 8 threads on commit 039d658 (run flow-s11).
The netlist is the same as in flow-s10 (same checksum), only the pins and so
the placement differ.

======================= ========================= =========================
Figure                  flow-s10 (774fedf)        flow-s11 (039d658)
======================= ========================= =========================
signal pins at 1.0      10 of 559                 559 of 559
setup at SS, routed     -22.6 ps                  -20.7 ps, total -413 ps
setup at SS, after ECO  +10.1 ps                  +10.3 ps
hold at FF, after ECO   +9.7 ps                   +9.8 ps
router violations       0                         0
placed utilization      68.8%                     68.9%
======================= ========================= =========================

The abstract rebuilt from flow-s11 is byte for byte the abstract of 1.0, and
the timing models were rebuilt and committed (commit a7ddba2).
