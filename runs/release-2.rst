Release run of 1.1 on a clean checkout
======================================

Run release-2 was ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of commit 9f27bec, in a folder beside the main checkout so that the lock was
compared, with an empty build folder. It started at 13:29. No other flow
ran beside it, but for part of its time partial sign-off runs of later
testbench changes (function checks and gate-level runs, at 6 to 8 threads)
and the lead sweep lead-sweep-1 did. The flow rebuilt the layout from the RTL
to GDS at 8 threads in 8 minutes, the views were written by 13:39, and the
sign-off command then ran beside the own checks until 16:44. The rtl check
set that time, 11,177 s (13,698 s in signoff-9). The drop check at the
sensor and the view checks ran after it and ended at 17:08. Make ended with
status 1, because the sign-off command exits 1 on SIGNOFF FAIL; no other
step failed.

Commit 9f27bec has the netlist and layout of commit 4b60045, the commit of
the whole run signoff-9. Between the two only documents, runs records, the
clock gate check's message and the left-store model of one bench case
changed.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 11177 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_max_wb_loop_cycles: 21 (at most 16)
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL intra_pred (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The goals check fails on the writeback loop alone, the one row of
signoff/pending, which a normal run accepts (SIGNOFF OPEN in signoff-9) and
the release bars do not. The record check compared the run's figures with
those that signoff-9 wrote into runs/signoff.csv and found all 24 equal. Of
the 126 figures of the two reports, only the rtl check's simulation time
differs, and every item of the checks that both runs made reads the same
but for the paths of the build folders (signoff-9 wrote the record rather
than comparing it). The frozen, antenna, levels and faults checks had nothing
to judge, as in release-1.

The own checks passed and each of their fault cases failed as it must: the
scan shift simulation (a chain broken in the netlist trace fails), the
filter-intra loop, the four-state reset, the clock gating, the layout checks,
the drop at the sensor (0.05%, and 4.33% with the sensor's pins moved by
30 mV), the abstract check with its routing trial, the pin map (559 of 559
signal pins at their release 1.0 shape; one moved pin fails) and the timing
models (1,050 values within 2 ps or 2% at each corner, the largest 1.15 ps at
SS; a setup moved by 10 ps fails). The views rebuilt from the routed layout
equal the committed ones (sign-off's rebuilt check, 4 of 4).

=============================== ================= =================
Figure                          signoff-9         release-2
=============================== ================= =================
commit                          4b60045           9f27bec
verdict                         SIGNOFF OPEN      SIGNOFF FAIL (release bars)
checks passed                   28                29
setup slack, SS, func           +15.5 ps          +15.5 ps
setup slack, SS, shift          +55.9 ps          +55.9 ps
hold slack, FF                  +9.3 ps           +9.3 ps
port registers from the mean    27.9 ps           27.9 ps
static drop, VDD and VSS        2.08%, 1.89%      2.08%, 1.89%
drop at the sensor (own)        0.05%             0.05%
power in the workload, TT       240.0 mW          240.0 mW
mutants caught (control)        26 of 30 (16)     26 of 30 (16 of 20)
line and branch coverage        99.9%, 99.9%      99.9%, 99.9%
writeback loop (goal)           21                21
alarm stall                     3                 3
32x32 filter intra              98                98
synthesized cells (sign-off)    117,386           117,386
utilization of the core         70.97%            70.97%
SLVT share                      10.6%             10.6%
rtl check                       13,698 s          11,177 s
rebuilt views                   pass              pass
=============================== ================= =================

The rtl check again rested 34 of its 68,986 compare points on 64 random runs
of 20,000 cycles, which found no difference, so it is still not a full
proof (runs record signoff-9). The mutants check left the same eight
survivors as in signoff-9: 0, 2, 20 and 26 of the whole draw (runs record
mutants-4) and 90, 103, 104 and 105 of the control draw, which no record had
examined.

Not checked: the DRC deck ran on 89 of the die's 442 windows, as sign-off
draws them, and 92,172 markers of 14 rules that stock blocks also break were
not judged. LVS traced metal and vias with the SRAMs and the sensor as black
boxes, and extracted no device. The rtl and equivalence checks ran with scan
off. The loop of 32 x 32 filter-intra blocks and of 64 x 64 smooth and Paeth
blocks under the interface's lead is not measured by any bench run of
sign-off; run lead-sweep-1 measures it outside sign-off.
