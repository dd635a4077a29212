Descriptor lead sweep of larger blocks
======================================

The 12 bench runs of sign-off judge every writeback loop by the descriptor
lead that the interface states (Interface of the intra predictor, section
Descriptor lead), but their lead sweep (test ``wbloop_hold``, review finding
R4-2) places only 16 x 16 blocks, and the design review listed the 32 x 32
filter-intra and 64 x 64 blocks as not swept. Run lead-sweep-1 sweeps them.

It ran the test ``lead_large`` of the testbench on the RTL of commit 9f27bec,
the commit of the release run release-2, from a copy of the repository that
held the test, its make file (tests/lead_sweep) and a two-state model of the
clock gate cell. These landed on main after release 1.1 (commits e423c49 and
63b369b), and ``make lead-sweep`` on a copy of the same content printed the
same lines. The bench was built in
two states as sign-off builds it, and ran once with seed 13 at the
functional period of 0.74 ns (``make lead-sweep``). For each kind of block
below, a quad of equal blocks ends in the target, and the target's
descriptor is presented 10 to 24 cycles (in steps of 2) before the last
writeback beat of its neighbor, which lands on the first or the second group
of up to 16 pixels of the target's above row or left column. Every loop is
judged as in every bench run: from the later of the last beat and T, the
tenth quiet cycle.

Result::

    CHECK lead_large FAIL: slowest loop under the descriptor lead; 32x32 filter intra 18 (32 loops judged); 16x16 filter intra 16 (16 loops judged); 8x8 filter intra 15 (16 loops judged); 64x64 DC_PRED 14 (32 loops judged); 32x32 V_PRED 15 (32 loops judged); 32x32 D67_PRED 15 (32 loops judged); 64x64 SMOOTH_PRED 22 (32 loops judged); 64x64 PAETH_PRED 22 (32 loops judged)
    CHECK wb_lead FAIL: 672 blocks with the wait bit judged by the descriptor lead, 108 with a short lead (T after the last beat, 0 of them out before T), the slowest 22 cycles from the later of the last beat and T, 40 above 16 (limit 16); 0 left out for pix_ready low or an alarm
    CHECK R3-13 PASS: 672 held blocks with a landing beat, at most 3 redone steps ahead of the first east group (limit 3, from a loop of 13 + n cycles)

Every pixel matched the reference model: the run's 41 errors are the 40
loops above 16 cycles and the test's own summary. The first group came the
following number of cycles after the last beat. The rule judges the same
number where T lies before the beat, which holds for every target from a lead
of 18 cycles on, and fewer cycles at shorter leads (the CHECK line above gives
the slowest judged loop of each kind).

=============================== ================ ====================
Target, last beat               Lead 10 to 14    Lead 16 to 24
=============================== ================ ====================
32 x 32 filter intra, any       17 to 18         17 to 18
group of either side
64 x 64 SMOOTH_PRED and         22               13 to 15
PAETH_PRED, above row
64 x 64 SMOOTH_PRED and         21 to 22         21 to 22 up to lead
PAETH_PRED, left column                          18, then 14 to 15
16 x 16 filter intra            15 to 16         15 to 16
8 x 8 filter intra              14 to 15         14 to 15
32 x 32 V_PRED and D67_PRED     14 to 15         14 to 15
64 x 64 DC_PRED                 14 to 15         14
=============================== ================ ====================

Two kinds of block therefore miss the bound that the interface states. One
block of each was traced cycle by cycle with a scratch copy of the
testbench, not in the repository, that printed signals inside the design
(sign-off's bench may not reach into it). Cycle 0 is the last beat's
transfer.

- A 32 x 32 filter-intra block takes 17 or 18 cycles after the last beat at
  every lead, wherever the beat lands on its edge, and the rule judges 17 or
  18 from a lead of 14 cycles on. Traced at lead 16 with the beat on
  AboveRow[0..15]: snoop register in cycle 1, restart in 2, window and filter
  in 3 and 4, five redone steps written into the edge store in 5 to 9, edge
  preparation settled and the filter-intra start in 9, and the first patch at
  the port in 18, 9 cycles after the start. Every step of the edge is
  redone and the engine starts only after the last one; with the beat on
  AboveRow[16..31] one step fewer is redone (17 cycles).
- A 64 x 64 smooth or Paeth block takes 21 or 22 cycles after a last beat on
  its left column when its descriptor came 10 to 18 cycles before the beat,
  and 22 after one on its above row at leads of 10 to 14. The rule judges up
  to 22 (left column, lead 18) and 18 (above row, lead 14). At longer leads
  the block takes 13 to 15. Traced at lead 16 with the beat on
  LeftCol[0..15]: the first pass's responses came in cycles -10 to -7, and
  its side registers were not yet ready when the neighbor's beats arrived.
  After the last beat: snoop register in 1, restart in 2, nine cycles of
  redone steps written in 5 to 13, edge preparation done and the first
  group issued in 13, and the group at the port in 22. At lead 22 the first
  pass was ready 5 cycles before the beat, the first group issued in cycle 6
  while the later steps were redone, and it reached the port in 15. So when
  the last beat lands before the first pass is ready, the block's first group
  waits for the whole redone pass, which the specification's derivation of
  L = 10 (Intra predictor specification, section Descriptor lead) does not
  count.

Two ways on are open and neither was built. The filter-intra engine could
start once the steps that its first patch reads are current, as a lane
group leaves on the written mark, instead of when edge preparation settles;
a start on current side registers was tried in the fifth design and not
taken, because it moved the stimulus so that the 32 x 32 figure rose to 193
cycles (runs record wbloop-5). A 64 x 64 smooth or Paeth group could leave on
the written mark when the last beat comes before the first pass is ready,
as it does when the pass was ready first; whether its corner samples allow
that was not worked out.

A first try ran the sweep in the simulator's four-state mode, with every
register unknown at start. Its loops were the same, but two kinds of error
that the two-state runs of sign-off never show also failed it: the
filter-intra engine's assertions fired at 211 ns, early in the run (not
traced against the reset), and the bound check of the DC total reported several
hundred times a run that edge preparation took an unknown DC total as
current while the copy's sum was known (``DC total x taken as current``),
mid-run, with every pixel still matching the model. Neither was traced here (runs record fourstate-1 traces both later). The
sweep was then built in two states, as sign-off builds the bench.

Release 1.1 is made with these misses listed (README, signoff/pending and the
integration notes): the loop stays open against 16 cycles, and every figure
above is below release 1.0's 29. The sweep is not one of sign-off's bench
runs, whose number is limited to twelve, and it could not be folded into one
of them: a run that fails stops sign-off's gate-level runs and mutants, which
need every run to pass.
