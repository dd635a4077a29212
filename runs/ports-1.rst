Figures of the port documents (ports-1)
=======================================

Several statements of the interface, the specification and the integration
notes about the ports rest on simulation figures that no bench run of
sign-off gives: how many cycles a 16-lane block loses to steps that edge
preparation is still writing, how long the writeback loop is under the
descriptor lead at 8 and 16 lanes, and when each register is current again
after a reset. They were measured on copies of the testbench and the RTL
under the build folder, which are not in the repository, on the RTL of
commit 29783d0 (before the mends of runs records corner-race-1 and
crossings-1) for the first two and of commit 361efe4 (after them) for the
third.

Lane losses with 16 lanes. A copy of the testbench that sets LANES = 16 and
prints, for each lane block, its cycles less pixels / LANES and less the
cycles with ``pix_ready`` low ran the tests workload, modes, partition,
filter, ``wbloop_edges`` and ``wbloop_hold`` with seeds 1 to 14 and 200 to
213 (168 runs). 11,355 blocks lost cycles: 9,977 lost 1, 969 lost 2, 352
lost 3 and 57 lost 4, the last all 64 x 64 SMOOTH_PRED and PAETH_PRED
blocks. The same tests with 8 lanes (seeds 1 to 14, 84 runs) lost none. One
4-cycle block was traced to the tap register waiting for the mark of the
written steps. Stress runs with 16 lanes (seeds 3, 100 to 102 and 115 to
118) showed the east port idle for one cycle after a stall in 32 of 10,444
blocks.

Writeback loop under the lead. Ten of the bench's tests with seeds up to 213
ran 194 times with 8 lanes and 447 times with 16, and judged 231,826 and
516,764 blocks by the lead rule: none took more than 16 cycles. The test
``lead_large`` gave 18 and 22 cycles with 8 lanes (as in runs record
lead-sweep-1) and 18 and 21 with 16. Two directed scenes of the case of a
32 x 32 DC_PRED block after a 32 x 32 neighbour, whose last beats end with
an 8-pixel row segment, gave 12 to 13 cycles; a 17-cycle case of that kind
was not reproduced.

Registers after a reset. A copy of the design with a probe of each
crossing ran 1,000 random phases of writes, alarms, pclk stops and resets
per case, with two seeds, once with the two-flop synchronizers and once with
a third flop in each, standing in for a synchronizer that resolves a cycle
late. The worst cases, against the bounds that the interface gives, were:

=============================================== ============== ===============
Figure                                          Bound (ns)     Probe (ns)
=============================================== ============== ===============
CTRL.RUN to the core after a write              43 / 43        32.2 / 43.0
SENSOR_CTRL to the sensor after a write         160 / 200      159.9 / 189.9
ALARM set after the core sees the alarm         60 / 80        58.5 / 77.8
STATUS and BLOCKS current after ``rst_n``       58.5 / 79.3    57.2 / 77.0
SENSOR_CODE current after ``presetn``           170 / 240      154.1 / 222.8
=============================================== ============== ===============

The first figure of each pair is with two-flop synchronizers, the second
with three. The probe's pclk jitter puts it up to 0.1 ns over an exact
bound. The late-resolving bounds rest on that model and on reasoning, since
zero-delay simulation cannot show a synchronizer resolving late, and they
hold at the nominal clock ratio.

Not reproduced: the figure of 48 blocks that may leave ahead of their
writeback. The RTL sets no such limit. A stream of 7,206 4 x 4 blocks
without writeback, at positions of one superblock other than its origin
(repeating every 900 blocks, which no frame does), kept ``desc_ready`` high,
and with a superblock origin as block 40, 40 blocks left and 44 were taken
before ``desc_ready`` stayed low. The sequencer counts owed writebacks in 12
bits, so a stream with more than 4,095 blocks owed, like the first one, is
beyond its count; one superblock holds at most 1,536 4 x 4 blocks in its
three planes.
