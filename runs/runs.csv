run,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area
bringup,top before a318a84 with placeholder units,global placement (stopped by the constraint check),,,,,,
synth_rom_guard,working tree before a318a84,synthesis (stopped by the memory guard),,,,,,
macro_snap,working tree before a318a84,macro placement (stopped by the legality check),,,,,,
place_a318a84,a318a84,detailed placement,+60.9 ps (core_clk SS),0 ps,-58.3 ps (core_clk FF before the tree),0.0985 (global placement),not run,18282 um2 cells + 10214 um2 macros
ci_a318a84,a318a84,detailed placement and early sign-off (SIGNOFF PARTIAL),+60.9 ps (core_clk SS),0 ps,-58.3 ps (core_clk FF before the tree),0.0985 (global placement),not run,18282 um2 cells + 10214 um2 macros
explore_cts_a318a84,a318a84,clock tree (stopped: RSZ-0060 in hold repair),-372 ps (res_valid SS after the tree),,-534 ps (cmd_data FF),,not run,
synth_count,working tree before a318a84,quick flat mapping only (yosys and ABC at SS; 112005 cells at 16 streams and 103906 at 12),,,,,,16810 um2 cells at 16 streams / 15576 um2 at 12
m2a attempt 1,b71924a,global placement (stopped by the constraint check on scan enable pins),,,,,,
m2a attempt 2,44edab2 (RTL before 9765d0b),global route (stopped: GRT-0116 with 18 overflows),+53.2 ps (SS after the tree),0 ps,-83.4 ps (FF after the tree),18 (M4 8; M6 9; M7 1),not run,
m2a attempt 3,39f9002 (RTL before 9765d0b),global route repair (stopped by hand: hold repair at about one endpoint a second),+53.2 ps (SS after the tree),0 ps,-47.7 ps (FF after the tree),0,not run,
m2a,3f2a379,detailed route (stopped in iteration 2: 55050 violations after iteration 1),+12.4 ps (SS after the tree),0 ps,-12.3 ps (after the tree),0 (global route),55050 router violations after iteration 1,20205 um2 cells + 10214 um2 macros after the tree
m2b,adccef5,global route (stopped on purpose: one detailed route at a time fits in memory),+5.0 ps (SS after the tree),0 ps,-28.2 ps (after the tree; TNS -48 ps),0 (global route),not run,32641 um2 cells at synthesis + 11619 um2 macros
m2a2,3f2a379 (tree database of m2a; global-route layers of adccef5; sign-off configuration of 5482864),GDS and full sign-off run (SIGNOFF FAIL: gatesim; rtl; crossings; ir; slack; clocks; electrical),-58.4 ps (func SS; 22 endpoints),-0.59 ns,-28.5 ps (func FF); -536 ps (shift SS),0 (global route),0 router violations; DRC pass on 120 windows,20205 um2 cells + 10214 um2 macros
m2c,4ccb547 with the tree walk fix of 3ee9f3f; routed in a clone of 8c3f0e2; tree nets renamed before fill,GDS (detailed route clean after 6 iterations; 2 h 31 min; 46.2 GB); sign-off run in progress,+0.6 ps (SS after the planned core tree; global route),0 ps,+8.8 ps (after the tree),0 (global route),0 router violations,spill memory RTL; 8945 hold buffers; 11619 um2 macros
m2d,8ef0c89 (synthesis keeping RTL registers; new power grid),global route (clean); first router iteration three times to measure memory (47820 violations; peak 44.7 GB; 3.4 GB after it on jemalloc); not routed,+6.2 ps (SS after the tree),0 ps,+6.8 ps (after the tree),0 (global route; 1526847 um),47820 router violations after iteration 1 (stopped),143282 cells synthesized
m3a,2c1948f (pinned outline; port buffers and test_mode repair before the tree; SDFHx2-x4 allowed; 20 ps setup and input hold margins; one site of cell padding); trace delay nets renamed on the final database,GDS (detailed route clean after 8 iterations; 2 h 9 min; peak 47.2 GB); second full sign-off run SIGNOFF OPEN with 24 classes passed (slack; clocks; electrical open),-56.1 ps (func SS; 70 endpoints),-0.72 ns,-11.9 ps (FF; 21 endpoints),0 (global route; 1630509 um),0 router violations,22896 um2 cells + 11619 um2 macros
m3b,eb69397 (flow of m3a with the tap-region core tree; run again from synthesis on a new machine); ECO stage of 5c99461 repaired but its route stopped,GDS (detailed route clean after 6 iterations; 2 h 29 min; peak 47.6 GB); full sign-off run SIGNOFF OPEN with 25 classes passed (slack; clocks; electrical open),-27.9 ps (func SS; 91 endpoints),-0.71 ns,-10.3 ps (FF; 21 endpoints),0 (global route; 1631806 um),0 router violations,22973 um2 cells + 11619 um2 macros
m3c,b0daa04 (flow of m3b with test clock mux sizing and clock gate cloning; restarted from m3b placement); ECO of the same commit with the held-net ECO route,GDS (detailed route clean after 9 iterations; 2 h 18 min; peak 47.7 GB); ECO route clean after 7 iterations in 18.5 min (peak 29.9 GB) but the router crashed writing the database,-31.0 ps (func SS; 82 endpoints; flow extraction before the ECO),not read,-8.8 ps (FF; 18 endpoints; flow extraction),0 (global route; 1632396 um),0 router violations,not read
m3c-eco,9c05e07 (ECO stage on the routed database of m3c; make signoff in a fresh clone),ECO GDS (route of 1828 nets clean after 12 iterations in 38.7 min; peak 32.6 GB; spliced with 156118 shapes as routed); full sign-off (drc fails on 197 spacing markers of the ECO route),-41.5 ps (func SS; 64 endpoints),-0.87 ns,-6.4 ps (FF; 4 endpoints func; 7 shift); -2.2 ps (TT; 1),not run (ECO),0 router violations; 197 deck markers,not read
m3c-eco2,6671eb5 (ECO stage on the routed database of m3c with the router check after each splice; make signoff in a fresh clone stopped in round 3 and finished by hand after round 2),ECO GDS (round 1: 2115 nets; router 10 violations left; check 1030 new markers; round 2: 1385 nets; router 7 left; check 963 new markers; route 40.9 and 49.0 min; peak 34.8 GB); full sign-off SIGNOFF FAIL with 23 classes passed (lvs fails on 4 shorts; routing; drc; slack; clocks open),-24.0 ps (func SS; 49 endpoints),-0.52 ns,-7.7 ps (FF; 10 endpoints); -1.5 ps (SS; 1),not run (ECO),890 router check violations; 197 deck markers in its sample,
m3d,df7d5a6 (repairs after global routing; clock leaf split; gate pairs; swap-only ECO); make signoff in a fresh clone with the stages to global route carried over,GDS (detailed route clean after 8 iterations; 2 h 37 min; peak 48.8 GB); ECO 27 swaps; full sign-off SIGNOFF FAIL with 21 classes passed (lvs; drc and routing fail only on their stale pending rows; electrical 9 slew pins; record),+23.7 ps (func SS; sign-off),0,-4.0 ps (FF shift; 1 endpoint); func hold met,0 (global route; 1632441 um),0 router violations; DRC 0 in 141 windows,23032 um2 cells + 11619 um2 macros
rel1.0,c0f298d (release 1.0: routed database of m3d with the ECO stage of c3da1a3; make signoff SIGNOFF_FLAGS=--release in a fresh clone with the stages to the ECO carried over; record written by a signoff run --record on the same database),GDS and hand-off views (ECO 35 swaps: 21 setup; 6 hold; 6 shift-mode hold; 2 slew); release sign-off SIGNOFF FAIL with 27 classes passed (slack and clocks fail on their one open item each under the release bars),+23.7 ps (func SS; sign-off),0,-2.1 ps (FF shift; 1 endpoint); func hold met,0 (global route of m3d; 1632441 um),0 router violations; DRC 0 in 141 windows,23032 um2 cells + 11619 um2 macros
m3e,59ffe37 (clock leaf split at 35 ps in two rounds with the gates above split nets sized back; shift-mode crossings get a hold cell after global routing); make signoff in a fresh clone with the stages to global route carried over,GDS (detailed route clean after 8 iterations; 3 h 17 min; peak 48.8 GB); ECO 24 swaps; full sign-off SIGNOFF FAIL with 27 classes passed (slack and clocks fail only on their stale pending rows; with the rows removed signoff run --only slack;clocks passed both); own checks pass but core clock insertion at SS (386.4 ps; skew 60.9 ps),+7.5 ps (func SS; sign-off),0,+2.0 ps (FF; func and shift; sign-off),0 (global route; 1632676 um),0 router violations; DRC 0 in 141 windows,23081 um2 cells + 11619 um2 macros
m3f,c91a720 with dfa3350 (core clock tree with INVx13 trunk; arm repeaters and quadrant drivers; BUFx24 root; at most 8 loads a tap; polarity walk); make signoff in a fresh clone with the stages to placement from m3e and the global route from an experiment folder on the system allocator; partial record,global route (no overflow; 1634419 um; 16 shift-mode hold cells); detailed route running at the time of the record,+30.7 ps (func SS; global route after repair),,+6.8 ps (FF; global route after repair),0 (global route; 1634419 um),,
m3g,395786f (the four fault mends of 2c59d5c to 1a0a897; scan stitching through buffers; tree builder wire rules off before global routing); make signoff CORES=8 FLOW_CORES=10 in a fresh clone from synthesis,GDS (detailed route clean after 6 iterations; 1 h 5 min; peak 47.6 GB with swap); ECO 18 swaps; full sign-off SIGNOFF FAIL with 28 classes passed (clocks fails on TT clock slew 61.5 ps on 9 pins); every own check passes (core clock insertion 344.6 ps),+16.1 ps (func SS; ECO on the flow extraction; sign-off slack passes all 48 items),0,+4.2 ps (FF; ECO on the flow extraction; sign-off slack passes),0 (global route; 1612619 um),0 router violations; DRC passes,153375 cells final (143387 synthesized)
m3h,1f79eec (the re-enable mend; flow of m3g unchanged); make signoff CORES=8 FLOW_CORES=10 in a fresh clone from synthesis through the ECO; sign-off at c15c913 (test and empty pending list; no flow input changed) with signoff run -j 12,GDS (detailed route clean after 6 iterations; 1 h 18 min; peak 47.8 GB with swap); ECO 21 swaps; full sign-off SIGNOFF PASS with 29 classes passed; every own check passes (core clock insertion 346.4 ps),+8.4 ps (func SS; sign-off),0,+2.2 ps (FF; func and shift; sign-off),0 (global route; 1621901 um),0 router violations; DRC passes,154428 cells final (144353 synthesized)
m3i,7d2d12d (the frame-tag mend; flow of m3h unchanged); make flow-eco-final CORES=8 FLOW_CORES=10 in a fresh clone from synthesis; sign-off at 353b0f3 (test and docs; no flow input changed) with signoff run --release -j 12,GDS (detailed route clean after 7 iterations; 1 h 18 min; peak 48.9 GB with swap); ECO 6 swaps; full sign-off SIGNOFF FAIL with 28 classes passed (electrical: slew 326.6 ps on 2 pins at SS); own checks pass but core clock insertion at SS (359.2 ps; skew 62.5 ps),+20.2 ps (func SS; sign-off),0,+2.25 ps (FF; func and shift; sign-off),0 (global route; 1649218 um),0 router violations; DRC passes,154403 cells final (144355 synthesized)
m3i-eco,9f59369 (ECO driver sizing and routing rounds on the routed database of m3i; sessions run by hand on a copy of the swapped database then the flow final report); sign-off at 10966bb (empty pending list; check-clocks of b28ecc8) with signoff run --release -j 10,GDS (ECO: 6 swaps; 3 drivers resized; 16 nets routed again in one sizing session and one round; 0 router violations); full sign-off SIGNOFF PASS with 29 classes passed; every own check passes (core clock insertion 342.2 ps after the port driving cell),+20.2 ps (func SS; sign-off),0,+2.25 ps (FF; func and shift; sign-off),0 (global route of m3i),0 router violations; DRC passes,154403 cells final (144355 synthesized)
m3j,14ec25f (the time-out mend; flow and ECO stage of m3i-eco unchanged); make flow-eco-final CORES=8 FLOW_CORES=10 in a fresh clone from synthesis on a new machine,GDS (detailed route clean after 7 iterations; 1 h 26 min; peak 47.3 GB with swap); ECO 35 swaps; 0 drivers resized; 0 nets routed again; sign-off run not finished (15 classes passed; slack and corners among them); every own check passes,+7.1 ps (func SS; sign-off),0,+2.2 ps (FF; func and shift; sign-off),0 (global route),0 router violations,144518 cells synthesized
