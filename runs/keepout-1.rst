Sensor keep-out closed on M1 to M4 (keepout-1)
==============================================

The requirements close the 3 um ring around the sensor to cells and to M1
to M4 routing. The floorplan script started its M1 to M4 obstructions
0.2 um off the sensor on all four sides, so that vias could land on the
sensor's edge pins, and the floorplan check passed once the obstructions
covered 85% of the ring, summing their areas. The band was open on the
north, south and east sides too, where the sensor has no pin.

The obstructions now run up to the sensor's edges on every side, and the
floorplan check takes the union of the obstructions inside the ring on each
layer and passes only when no part of the ring is open. Its fault case
moves the south M4 obstruction 0.2 um off the sensor.

.. list-table::
   :header-rows: 1

   * - Layout
     - Check, M1 to M4
     - Result
   * - commit 29783d0 (band of 0.2 um)
     - 10.800 of 162.0 um2 open on each layer
     - fails
   * - commit 42d2f7e
     - 0.000 um2 open on each layer
     - passes
   * - fault case of commit 42d2f7e
     - 2.400 um2 open on M4
     - fails, as it must

The sensor's signal pins are on M4 at its west edge, 0.096 um long, and its
own obstructions leave M4 free for 0.24 um inside that edge. The router
reached every pin from above: the wires cross the ring on M6, drop to M5
over the sensor's edge and land on the pin with a V4 via 0.042 um inside the
edge (for example ``code[3]``). A scan of the routed DEF found no wire or via
on M1 to M4 inside the ring. No opening was needed, so no miss is listed.

The layout of commit 42d2f7e (the RTL before the fixes of the same release
work, 8 threads) routed with 0 violations. Sign-off's slack and clock checks
ran on it (``signoff run --only slack,clocks``, 17 and 40 minutes at 4
threads) and passed every item, so neither of the two rows that
signoff/pending listed for run regions-7 had anything under it:

================================ ================= =================
Figure                           regions-7         keepout-1
================================ ================= =================
setup, func, SS                  -1.1 ps           +16.4 ps
hold, func, FF                   +2.7 ps           +7.9 ps
clock pin slew, TT               60.9 ps           46.9 ps
port registers from the mean     32.6 ps           14.5 ps
================================ ================= =================

Not run on this layout: the rest of sign-off, since the RTL changed before
it could serve as the release layout. Why both slacks and the clock slew
moved this far with only the ring and the router's input changed was not
traced; the flow's own routed repair read +10.8 ps setup and +7.4 ps hold,
against +1.3 and +5.3 ps in run regions-7.
