Global-route capacity by layer (grt-layers-1)
=============================================

The layout of commit 2bfc9fb, the first with the corner-store forwarding,
stopped in global routing (GRT-0116), while the layout of the RTL before it
(commit 42d2f7e, the closed keep-out) had routed with 0 violations. Both
runs used 8 threads and the platform's 25% derate on every routing layer.

The overflow is not new. Every layout with unit regions has its tightest
gcells at x = 142.5 um, at the mouth of the line buffer's west channel
(x 129.8 to 141.8 um). Four line-buffer macros have their M4 pins in that
channel, and the buses to edge preparation leave it to the south, through
the 7 um strip between the line buffer and the edge store. The global
router read 136% of capacity there on commit 42d2f7e and 151% on commit
2bfc9fb, which was enough to fail it. The upper layers are far from full:

.. list-table::
   :header-rows: 1

   * - Run
     - Derate M2-M4, M5-M7
     - Edges over capacity (M4, M6, all)
     - Tightest gcell
     - Global route
     - Detailed route
   * - commit 42d2f7e
     - 25%, 25%
     - 1,071, 1,972, 4,523
     - 136% at (142.5, 157.3)
     - passed
     - 0 violations
   * - commit 2bfc9fb
     - 25%, 25%
     - 675, 1,463, 2,877
     - 151% at (142.5, 123.1)
     - failed (GRT-0116)
     - not run
   * - trial A
     - 25%, 10%
     - 486, 629, 1,752
     - 128% at (142.5, 122.0)
     - passed, +1.4 ps after repair
     - 0 violations, 3.7 min
   * - trial B
     - 15%, 15%
     - 199, 433, 902
     - 129% at (141.4, 114.0)
     - passed, +5.0 ps after repair
     - 0 violations, 3.8 min

The trials started from the clock-tree database of commit 2bfc9fb, at 4
threads, with the adjustment set in the global-route hook. Usage was 25% on
M7, 44% on M5 and 55% on M6 in trial A. We kept A: the pin layers M2 to M4
keep the platform's derate, where the detailed router needs room for pin
access, and only M5 to M7 are derated less. The setting is in
flow/grt_layers.tcl, which only global routing and the later stages read.

Not checked: whether a structural change (a partial placement blockage at
the channel's mouth, or lower density in the strip) would remove the
overflow itself. The macro placement is part of the block's footprint and
stayed as it is.
