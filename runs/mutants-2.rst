Mutant survivors of run signoff-2
=================================

Five mutants survived sign-off's mutants check in runs signoff-2 and
signoff-3 on the frozen RTL. Each was applied by hand in a scratch copy of
the RTL, built without assertions and started from all ones as the mutants
check starts, and run through the whole bench. One now has a test that
kills it. For the other four no stimulus that the interface allows changes
any port, and the reasons are given below. The mutants run on the bench of
commit cbd0d76 (``--only design,bench,coverage,mutants``, 471 s) caught 29 of
30 mutants (one of them by a hang, and one more replaced as proved
equivalent) and 17 of 20 control mutants, with 100% of lines and 99.8% of
branches covered. The survivors are 19, 95, 101 and 109.

===== ============================================= ============================================
No.   Mutant                                        Result
===== ============================================= ============================================
3     filter intra's half select for the above      killed by the new filter-intra tile of the
      store stuck at 0                              alarm test
19    edge preparation's clock gate with its test   survives, equivalent at the ports
      enable stuck at 1
95    the DC step register of edge preparation      survives, not observable from the all-ones
      never loaded                                  start
101   the corner-store busy flag read as 0 for the  survives, equivalent
      corner wait
109   the first-snoop sign test stuck at 0          survives, no stimulus found
===== ============================================= ============================================

Mutant 3 changes only column 0 of the above store. The first cell normally
takes its operands at the start, so that column is read only when the engine
starts while the alarm holds it. The alarm test now ends with a 256 x 128
filter-intra tile under alarms of 2 to 24 cycles every 2 to 24 cycles, and
the check ``alarm_filter`` counts the blocks that an alarm met between the
descriptor and the first patch. Under the mutant the alarm run fails::

    ERROR ... block 1269 plane 0 (0,0) 32x32 mode 14 ...: pixel (0,0) is 767, expected 512
    CHECK alarm_filter FAIL: 335 filter-intra blocks ..., 85 wrong

The mutants check confirmed the kill by ``test=alarm,seed=6``.

Mutant 19 holds edge preparation's clock on when it is idle with nothing in
flight. In those cycles its registers either hold or take data that is
overwritten before it is next read, and the counters are cleared at the next
start. A hash of every output in every cycle was equal to the unmutated
design's in all 10 runs. Only a clock-activity or power check could see the
difference.

Mutant 95 never loads the DC step register. From the all-ones start that the
check uses, the register holds 31, which is at or above every block's last
step, so the DC sum still closes at the right step. From a zero start the
existing bench kills it (``test=filter``, block 106, pixel (0,0) is 835,
expected 898), but no stimulus can load the register, so no test can kill it
from the check's start.

Mutant 101 ignores the corner store's busy flag in the corner wait. Only
edge preparation starts corner loads, and it leaves the corner wait only on
the load's done pulse, which is registered at the same edge that clears the
busy flag. The flag is therefore always clear in the corner-request state.
An instrumented copy counted 927 corner-request cycles over the 10 runs,
none with the load busy.

Mutant 109 changes the result only when a beat of row y - 1 that ends at
column x - 1 arrives while a watched block with x mod 16 = 0, not at a
superblock origin, is at step 0. That needs the above-left block's writeback
to be pending after the block before it has finished preparation, which the
in-order writeback and the decode order rule out in every partition worked
through. Even then the corner-store hit restarts the block a cycle later.
An instrumented copy saw no such cycle in the 10 runs. This is an argument,
not a proof.

The DR-3 check of the same bench commit measures the loop for lane blocks of
every width and plane and for filter-intra blocks 4 to 32 wide. Its slowest
loops, in cycles, from the bench run of commit cbd0d76, ``+test=filter
+seed=5`` (blocks measured in parentheses):

============ ========= ========= ========= ========= =========
Case         4         8         16        32        64
============ ========= ========= ========= ========= =========
lanes, Y     23 (224)  25 (136)  26 (167)  29 (50)   27 (18)
lanes, U     14 (93)   14 (75)   23 (61)   23 (27)
lanes, V     14 (96)   14 (83)   23 (64)   23 (24)
filter, Y    20 (850)  21 (529)  21 (129)  13 (16)
============ ========= ========= ========= ========= =========

The check fails when a case is never measured, and a scratch bench without
the new tiles failed it (14 of 17 cases measured). The cases come from random
tiles, and some hold few blocks (18 lane blocks 64 wide in luma), so a later
RTL change can leave a case empty and fail the check.
