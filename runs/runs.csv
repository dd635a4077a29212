run,commit,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct
synth-lanes,67846c1,synthesis,16,106950,-310,-188916,,,,15069,
synth-lanes,67846c1,synthesis,8,93337,-279,,,,,13124,
place-1,67846c1,placement,16,111374,-1901,-3067737,,0.0999,,17184,89.1
place-2,4909061,placement,8,,-142,-26099,,,,,64.7
place-3,e1a29f3,placement with timing repair,8,86128,13,0,,,,14400,61.7
ci-1,ed28458,placement with timing repair,8,95501,15,0,,243 edges +1 track,,14420,61.3
route-1,79edd61,detailed route,8,,11,0,,196 edges +1 track,62,,63.2
signoff-1,ac7dba8,whole sign-off,8,104753,16,0,9,191 edges +1 track,0,15347,64.1
freeze-1,da4e422,detailed route on the trial core,8,107780,16,0,,381 edges +1 track,0,15730,65.1
signoff-2,180d32f,whole sign-off,8,106623,9,0,8,406 edges +1 track,0,15600,60.9
ci-3,99d817e,continuous integration to GDS,8,,11,0,8,372 edges +1 track,0,15768,61.3
signoff-3,d69605f,whole sign-off,8,108484,11,0,8,,0,15768,61.3
setup-base,d69605f,detailed route (placer seed 1),8,115051,8,,8,,0,,61.3
setup-b1,d69605f,detailed route (placer seed 2),8,114792,7,,9,,0,,61.3
setup-b4,d69605f,detailed route (placer seed 3),8,113819,18,,4,,0,,61.1
setup-b2,d69605f,detailed route with the synthesis aim (seed 1),8,114100,21,,9,,0,,61.2
setup-b3,d69605f,detailed route with the synthesis aim (seed 2),8,114960,18,,8,,0,,61.4
setup-b5,d69605f,detailed route with the synthesis aim (seed 3),8,113398,16,,8,,0,,61.1
ci-5,9435ba0,continuous integration to GDS (30 minutes),8,,26,0,9,,0,,61.2
signoff-4,6364686,whole sign-off,8,,26,0,9,,0,15723,
ci-6,fa40cc4,continuous integration to GDS (61 minutes),8,,26,0,9,,0,,61.2
release-1,05ae2d6,whole sign-off with the release bars,8,,26,0,9,,0,15723,61.2
wbloop-4,5a36d53,synthesis,8,111092,-341,-29499,,,,,
wbloop-4,988bde0,synthesis,8,110307,-306,-79283,,,,15577,
wbloop-4,de0f7b6,synthesis,8,92920,-159,,,,,13369,
wbloop-4,3b17d13,synthesis,8,110256,-362,-197407,,,,,
wbloop-4,ef08628,synthesis,8,107965,-347,-181369,,,,15532,
flow-s3,3d5c847,flow to GDS,8,111092,-18,-238,,,,,68
flow-s5,ef08628,flow to GDS,8,107965,-30,-1675,,,,,68
layout-s5,ef08628,sign-off layout checks on flow-s5,8,107965,-25,,,,,,68
flow-s6,f6e9a4e,flow to GDS,8,,-45,-2951,,,,,68
flow-s7,41a4f94,flow to GDS,8,108113,-23,-644,,,,,68
clock-spread-1,de0f7b6,flow to GDS (release-1 inputs),8,,21,0,9,,,,61.2
clock-spread-1,de0f7b6,flow to GDS with the tree kept as built,8,,10,,9,,,,
clock-spread-1,de0f7b6,flow to GDS without the last-gasp repair,8,,-0.06,,9,,,,
ci-7,cb6f6dc,continuous integration to GDS (failed: slew on 3 pins),8,108113,-18,,3,,0,18314,67.6
eco-1,b70c0fd,ECO stage on the routed layout of 3f7d1f9 (sign-off slack and electrical),8,108113,3.9,,7.9,,0,,
flow-s8,79b20a2,flow to GDS with the routed repair (RTL of 048b5fd),8,107653,-12,-315,7,,0,,
flow-s9,599d974,flow to GDS with the routed repair (RTL of 828870c),8,115437,-1,-2,7,,0,,71
layout-s9,599d974,sign-off slack and electrical on flow-s9 (both pass; clock check stopped),8,115437,,,,,,,71
flow-s10,774fedf,flow to GDS with the routed repair (RTL of 774fedf),8,117421,10,0,10,,0,,71
flow-s11,039d658,flow to GDS with the routed repair and the 1.0 pin map,8,117421,10,0,10,,0,,
signoff-7,5f66586,whole sign-off (rtl check failed to read the RTL; loop goal open),8,117386,15.5,,9.3,,0,19708,70.97
signoff-8,0df5c34,whole sign-off (stopped before its verdict; mutants 26 of 30),8,,,,,,,,
signoff-9,4b60045,whole sign-off (SIGNOFF OPEN; only the loop goal open; rtl check 13698 s),8,117386,15.5,,9.3,,0,19708,70.97
func-s12,9059d31,function checks (lock design bench coverage mutants) after the bench and clock gate check edits: 26 of 30 mutants (16 of 20 control); coverage 99.9% and 99.9%,8,,,,,,,,
lead-sweep-1,9f27bec,descriptor lead sweep of larger blocks outside sign-off (test lead_large): 32x32 filter intra 18 cycles and 64x64 smooth and Paeth 22 under the lead; listed miss,8,,,,,,,,
release-2,9f27bec,release run (SIGNOFF FAIL under the release bars on the loop goal alone; record equal to signoff-9; rtl check 11177 s),8,117386,15.5,,9.3,,0,19708,70.97
func-s13,63b369b,function checks (lock design bench coverage mutants) with the lead sweep test in the testbench: same figures as release-2; 26 of 30 mutants (16 of 20 control),8,,,,,,,,
mutants-5,c4e25f1,function checks with the written-mark case: 26 of 30 mutants (17 of 20 control; 103 caught); coverage 99.9% and 99.9%; bench figures unchanged,8,,,,,,,,
gates-s13,c4e25f1,lock design bench gatesim with the testbench of c4e25f1 on the netlists of release-2: 24 of 24 gate-level items pass,8,,,,,,,,
ci-13,e796b57,.ci/run with an empty HOME on a clean checkout: make ci passed in 70 minutes; mutants 26 of 30 (17 of 20 control) as in mutants-5,8,117386,15.5,,9.3,,,19708,
fourstate-1,82c6dbd,four-state testbench runs (12 sign-off runs and lead_large): DC total and early filter-intra failures fixed (zero tail for a zero count in edge_dc; DC check from the tap register's release; assertions from the third clock edge); alarm and registers still fail in four states,8,,,,,,,,
hotspot-1,eb4a60e,power density map of release 1.1's routed layout (make hotspot) over workload cycles 2001 to 46000 at TT: cells 51.06 mW; bins under the sensor 0.86 of the mean and 0.27 of the peak of the cells' map; peak in the output writer,8,138668,,,,,,,
regions-0,07ec5af,placement without fences (netlist with unit names; unit areas for the plan),8,117421,12.9,,,,,,
regions-1,73d376c,global placement with fences and the placer's routability mode (stopped: density driven to 0.99),8,118645,-1336,,,,,,
regions-2,73d376c,clock tree inside fences (stopped: tree skew 354 ps; slack after placement repair),8,118645,-46.3,-673,,,,,
regions-3,73d376c,global route with fences lifted for the tree only,8,118645,-146.6,-71373,,4503,,,
regions-4,73d376c,global route of plan B (failed: GRT-0116; slack after placement repair),8,118645,-119.6,-24228,,63955,,,
regions-5,73d376c,global route with fences lifted after the tree,8,118645,-50.4,-8622,6.4,,,,
regions-6,419a562,final with fences lifted after detailed placement (flow's extraction after the routed repair),8,118645,4.8,0,5.4,4514,0,19709,70.98
regions-7,c192f39,final with the port buffers on their pins; sign-off layout checks: setup -1.1 ps (func SS) on four writeback inputs; electrical passes,8,118645,-1.1,-1.9,5.3,3334,0,19857,71.34
regions-8,c192f39,routed repair with a 20 ps setup target (flow's extraction after the repair; not kept),8,118645,-0.2,-0.4,5.2,,,,
hotspot-2,c192f39,power density map of the layout of run regions-7 (make hotspot) over workload cycles 2001 to 46000 at TT: cells 51.04 mW; bins under the sensor 1.08 of the mean and 0.37 of the peak of the cells' map; peak in the output writer at the pixel pins,8,138043,,,,,,,
ci-14,c192f39,.ci/run with an empty HOME on a clean checkout: failed on ci-layout (setup -1.1 ps and clock slew 60.9 ps at TT of run regions-7; not yet in signoff/pending at that commit); every other step passed; 90.5 minutes on a shared machine,8,118645,-1.1,-1.9,2.7,,0,19857,71.34
ci-15,c031f74,.ci/run with an empty HOME on a clean checkout: failed on ci-layout on the clock slew at TT alone (setup open in signoff/pending); every other step passed; 78.5 minutes on a shared machine,8,118645,-1.1,-1.9,2.7,,0,19857,71.34
pendtest,5ad9d77,signoff run --only slack and clocks on the layout of regions-7 with both misses in signoff/pending: SIGNOFF PARTIAL; open: slack and clocks; exit 0,8,118645,-1.1,-1.9,2.7,,,,
corner-race-1,d8f5d0a,bench (lock design bench) with the corner race cases in wbloop_edges: 88 of 210 blocks C wrong on the RTL of 29783d0 and none after the corner store forward; 12 of 12 runs pass; corner_race alone a listed miss (16x16 PAETH_PRED loops of 17 cycles),8,,,,,,,,
crossings-1,581dcb3,testbench runs of the crossings at reset and of ALARM clears (three faults fixed: source reset waits for the open transfer; core runs only on CTRL that crossed; 4-bit clear count); 12 bench runs pass in two and four states; synthesis estimate misses the clock by 69 ps,8,116847,-242.6,-68003,,,,,
keepout-1,42d2f7e,final with the keep-out closed up to the sensor; sign-off slack and clocks: setup +16.4 ps (func SS); hold +7.9 ps (FF); clock slew 46.9 ps at TT; port skew 14.5 ps; both pending rows had nothing under them,8,118645,16.4,0.0,7.9,,0,19735,70.57
mend-1,4d40685,final with the four RTL mends and the closed keep-out; sign-off layout checks (nine) all pass: setup +8.5 ps (func SS); hold +6.2 ps (FF); clock slew 36.4 ps at TT; port skew 16.4 ps,8,117454,8.5,0.0,6.2,,0,19690,70.93
ports-1,29783d0,testbench copies with LANES = 8 and 16 and probes of the crossings (RTL of 361efe4 for those): up to 4 lost cycles a block with 16 lanes; no block over 16 cycles under the lead in 641 runs; crossing times within the interface bounds; 48 blocks ahead of writeback not reproduced,16,,,,,,,,
ci-16,867ab18,.ci/run with an empty HOME on a clean checkout: every step passed in 51 minutes (flow 18; sign-off layout checks 33); layout equal in its figures to run mend-1; bench 17 of 17; coverage 99.9%; mutants 26 of 30 and 17 of 20 control,8,117454,8.5,0.0,6.2,,0,19690,70.93
ci-17,0ecaf09,.ci/run with an empty HOME on a clean checkout of the README commit: every step passed in 52 minutes with the same figures as ci-16,8,117454,8.5,0.0,6.2,,0,19690,70.93
hotspot-3,4d40685,power density map of the layout of run mend-1 (make hotspot) over workload cycles 2001 to 46000 at TT: cells 51.16 mW; bins under the sensor 1.08 of the mean and 0.35 of the peak of the cells' map; peak in the output writer 77 um east of the sensor,8,,,,,,,,
mutants-6,53df646,function checks (lock design bench mutants) on the unchanged RTL and bench: 26 of 30 mutants (17 of 20 control); survivors 20 and 26 argued to change no port and left without a test,8,,,,,,,,
record-1,7246df4,sign-off with --record on the rebuilt layout of mend-1 (bench size placement routing power slack constrained sdc exceptions clocks: 10 of 10 pass; 23 figures written),8,117419,8.5,,6.2,,0,19690,70.93
release-3,5ea8a25,release run of 1.2 (SIGNOFF FAIL under the release bars on the loop goal alone; 29 checks pass; record equal to record-1; rtl check 7995 s; layout of mend-1),8,117419,8.5,,6.2,,0,19690,70.93
later-groups-1,c581ca5,function checks (lock design bench coverage mutants) with the later-group case in wbloop_edges: bench 12 of 12 runs; all 1280 east groups of 45 blocks within the bounds of the written mark and 25 delayed by a later lane group held on it; coverage 99.9% of lines and branches; 26 of 30 mutants (17 of 20 control) as in run mutants-6; the case fails on a later above read step one step high and one step low,8,,,,,,,,
ci-18,ec34a7b,.ci/run with an empty HOME on a clean checkout after release 1.2 and the later-group case: every step passed in 54 minutes (flow 19; sign-off's layout checks 35); bench 17 of 17; mutants 26 of 30 and 17 of 20,8,117454,8.5,0.0,6.2,,0,19690,70.93
