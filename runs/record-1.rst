Sign-off record of the layout of main
=====================================

Sign-off's record check holds a release's main figures within 2% of
runs/signoff.csv, and the command writes that file only in a run of its own:
``make signoff SIGNOFF_ARGS="--release --record -j 8"`` on a clean checkout
of commit 7246df4 stopped with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

as the first try of release-1 had. Its flow rebuilt the layout of run mend-1
(the routed netlist is byte for byte that of mend-1), its views were written,
and its own checks and view checks passed, but the drop check at the sensor
then failed for want of sign-off's drop report, which the refused run never
wrote.

The figures of release 1.1's record no longer hold for main: the unit
regions lengthened the wiring by 21.6%, and the crossing mends added
excepted endpoints. Run record-1 therefore ran sign-off with ``--record`` on
that rebuilt layout, with the checks that give the recorded figures (bench,
size, placement, routing, power, slack, constrained, sdc, exceptions and
clocks, at 10 threads). All ten passed, in 33 minutes, and 23 figures were
written. The aspect ratio keeps its value of 1.5, which no check of that run
gives and which the outline has not changed.

=========================== ================ ================
Figure                      signoff-9 (1.1)  record-1
=========================== ================ ================
synthesized cells           117,386          117,419
cell area (um2)             19,707.6         19,690.2
wire length (um)            1,163,240        1,414,680
power (mW)                  240.006          240.094
setup slack, SS (ns)        0.015548         0.008489
hold slack, FF (ns)         0.009255         0.006233
timed endpoints             92,397           92,478
excepted endpoints          2,338            2,400
=========================== ================ ================

The bench figures are unchanged. This run is not a whole sign-off run: the
release run that follows judges every check against these figures.
