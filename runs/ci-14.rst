CI time on a clean checkout
===========================

Run ci-13 took 70 minutes for ``make ci`` on release 1.1's content, against
an aim of 30. CI now prints the start and end of each of its steps. Run ci-14
ran ``.ci/run`` with an empty HOME on a clean checkout of commit c192f39
(the layout with unit regions), while other runs shared the machine, so its
times are upper bounds.

=================== ========== ========== ===============================================
Step                Started    Ended      What it runs
=================== ========== ========== ===============================================
ci-rtl-checks       22:09:11   22:09:13   filter-intra loop, four-state reset, clock gates
ci-function         22:09:11   22:26:44   sign-off's lock, design, bench, coverage, mutants
ci-flow             22:09:11   22:46:33   synthesis to GDS, floorplan check, pictures
ci-own              22:46:33   22:48:04   scan shift, layout, region and clock checks
ci-equivalence      22:46:33   22:49:41   proof of the routed netlist
ci-views            22:46:33   22:50:46   hand-off views and their checks
ci-early            22:46:33   22:55:13   sign-off's early checks on the placed layout
ci-layout           22:46:33   23:39      sign-off's checks of the routed layout (failed, so the end is the run's)
=================== ========== ========== ===============================================

The whole run took 90.5 minutes and ended in failure on ci-layout: setup at
SS missed by 1.1 ps and three clock pins by 0.9 ps of slew, the misses of run
regions-7, which signoff/pending did not list at that commit. Every other
step passed.

The time goes to two things in series. The flow takes about 24 minutes on
its own (37 here), longer than release 1.1's because global placement with
fences takes about four minutes where it took one. Then sign-off's
constraint, SDC and clock checks of the routed layout take about 53 minutes
(3,183 s for the clock check here, 3,234 s in run regions-7), and all other
steps finish beside them. The function checks (17.5 minutes) already run
beside the flow, and the simulations of the RTL and the project's layout
checks now take minutes. What was cut: the RTL simulations moved beside the
flow, and the layout checks run two at a time. The two long steps are not
repeated work, and neither can be dropped from CI, so CI stays near 80
minutes on an unloaded machine; that estimate was not measured.

Run ci-15 ran the same on a clean checkout of commit c031f74, which lists the
setup miss in signoff/pending but not yet the clock-slew miss, beside a
sign-off slack and clock check on the same layout. It took 78.5 minutes:
the flow ended after 35 minutes, the layout checks but sign-off's after 44
minutes at most, and ci-layout failed on the clock slew alone, with the
setup miss open. Every other step passed (bench 17 of 17 items, coverage 3 of
3, mutants 2 of 2, the equivalence proof). With the clock-slew row that main
now has, ``signoff run --only slack,clocks`` on the same layout ended in
SIGNOFF PARTIAL with both open, exit 0 (run pendtest).
