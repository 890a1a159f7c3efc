run,date,lanes,stage reached,cells without buffers and ties,flow setup WNS ns,flow TNS ns,flow hold WNS ns,global route overflow,router violations,utilization pct,sign-off,record
r01,2026-12-25,4,synthesis,142075,,,,,,,,r01_first_synthesis.rst
r02,2026-12-25,4,placement,143331,+0.168,0,-0.673 (ideal clocks),,,75.8 (cells over core less SRAMs),,
r03,2026-12-25,3,global route (failed),106869,+0.654 (placement),0,-0.658 (ideal clocks),yes: 3% of die up to 155%,,80.6,,r03_three_lane_floorplan.rst
run 3,2026-12-25,3,detailed route,106869,+0.842,0,+0.031,none,0,83.0,"slack,electrical: setup +0.349; shift hold -0.355; 196 ports unbuffered",r04_first_route.rst
run 4,2026-12-25,3,detailed route,106624,-0.111,-0.111,-0.032,none,0,83.5,"slack: setup -0.688",r05_signoff_gap.rst
run 5,2026-12-25,3,detailed route,106624,+0.402,0,+0.036,none,0,84.0,"slack: setup -0.103 (1 endpoint); hold pass",r05_signoff_gap.rst
run 6,2026-12-25,3,clock tree (stopped),106624,-0.492 (placement),-354.4,,,,82.2,,r05_signoff_gap.rst
run 7,2026-12-25,3,detailed route,106624,+0.068,0,+0.047,none,0,83.9,"slack: setup -0.530; scan_en slew",r05_signoff_gap.rst
run 10,2026-12-25,3,GDS,106529,+0.696,0,+0.093,none,0,83.7,"whole run stopped in drc: slack 42 of 42; crossings, port buffers, scan_in delay, IR feed point failed",r06_run10_signoff.rst
run 12,2026-12-25,3,GDS,106529,+0.710,0,+0.103,none,0,83.8,"whole run: all passed but crossings (1 item), electrical (3 items) and drc (NW.b1, 4 markers); lvs 10 of 10; IR VDD 0.18%",r07_run12_signoff.rst
run 13,2026-12-25,3,GDS,106529,+0.645,0,+0.053,none,0,83.4,"crossings 11 of 11, electrical 19 of 19, slack 42 of 42 (setup +0.095, hold +0.043); other checks not run",r07_run12_signoff.rst
run 14,2026-12-25,3,GDS,107191,+0.677,0,+0.113,none,0,84.0,"whole run: 28 passed; failed mutants (25 of 30, 12 of 20) and a stale record row; setup +0.146, hold +0.043, drc and lvs clean",r08_run14_signoff.rst
eco 1,2026-12-25,3,GDS (ECO round on run 14),107191,+0.138 (7.692 ns; 1.12 x capacitance),0,+0.114,none,0,84.0,"whole run at 7.692 ns: 29 passed; open mutants (25 of 30); setup +0.203, hold +0.042, frozen 5 of 5, drc and lvs clean; 636 cells changed (0.45%)",r09_eco1_130mhz.rst
run 15,2026-12-25,3,GDS,107191,+0.625,0,+0.100,none,0,83.7,"whole run from a clean checkout: 28 passed, open mutants (bench before r11: 25 of 30); setup +0.130, hold +0.070, drc and lvs clean; insertion delay 2.695 ns slow, 1.302 ns fast",r10_run15_clock_tree.rst
eco 1 on run 15,2026-12-25,3,GDS (ECO round on run 15),107191,+0.141 (7.692 ns; 1.12 x capacitance),0,+0.121,none,0,83.8,"whole run at 7.692 ns from a clean checkout: 29 passed, open mutants (bench before r11); setup +0.143, hold +0.081, frozen 5 of 5, goals 5 of 5, drc and lvs clean; 796 cells changed (0.57%)",r12_eco1_run15.rst
release 1.0 base,2026-12-26,3,GDS (run 15),107191,,,,,,83.7,"signoff run --release at c4d07ed: SIGNOFF PASS, 30 passed; setup +0.130, hold +0.070; mutants 26 of 30 and 14 of 20",r13_release_1_0.rst
release 1.0 revision,2026-12-26,3,GDS (ECO round 1 on run 15),107191,,,,,,83.8,"signoff run --release at c4d07ed: SIGNOFF PASS, 31 passed; setup +0.143 at 7.692 ns, hold +0.081; frozen 5 of 5, goals 5 of 5",r13_release_1_0.rst
run 16,2026-12-26,3,GDS,107191,+0.579,0,+0.060,none,0,,"not run; 4,031 hold cells, 2,606,137 um2 placed; link_clk and reg_clk chained to core_clk's mean, tie cells by location",r14_hold_ties_release_1_1.rst
run 17,2026-12-26,3,GDS,107191,+0.543,0,+0.086,none,0,83.3,"not run; 3,249 hold cells, 2,591,114 um2; no hold repair on global routes",r14_hold_ties_release_1_1.rst
run 18,2026-12-26,3,GDS,107191,+0.490,0,+0.079,none,0,82.7,"not run; 3,457 hold cells, 2,561,880 um2; tie nets kept from repair, no extra SRAM hold margin",r14_hold_ties_release_1_1.rst
run 19,2026-12-26,3,GDS,107191,+0.675,0,+0.080,none,0,82.6,"signoff --only: setup +0.122, hold +0.054, clocks 16 of 16, power 201.95 mW; electrical fails (slew 3.054 ns at 14 scan-enable pins); 2,223 hold cells, 2,553,928 um2",r14_hold_ties_release_1_1.rst
run 20,2026-12-26,3,GDS,107191,+0.633,0,-0.027,none,0,82.5,"signoff --only: setup +0.063, hold -0.021, electrical 19 of 19; 1,035 hold cells, 2,548,183 um2",r14_hold_ties_release_1_1.rst
run 21,2026-12-26,3,GDS (route stage of run 20 again; rebuilt from a clean checkout),107191,+0.632,0,+0.067,none,0,82.5,"whole run from a clean checkout: SIGNOFF PASS, 29 passed; setup +0.062, hold +0.011, 201.73 mW, 2,550,237 um2; 1,249 hold cells",r15_release_1_1.rst
eco 1 on run 21,2026-12-26,3,GDS (ECO round on run 21),107191,+0.109 (7.692 ns; 1.12 x capacitance),0,+0.080,none,0,82.5,"whole run at 7.692 ns from a clean checkout: SIGNOFF PASS, 30 passed; setup +0.188, hold +0.010, 206.41 mW, frozen 5 of 5, goals 5 of 5; 61 cells changed (0.04%)",r15_release_1_1.rst
release 1.1 base,2026-12-26,3,GDS (run 21),107191,,,,,,82.5,"signoff run --release at 0cce17d: SIGNOFF PASS, 30 passed; setup +0.062, hold +0.011; 201.73 mW, 2,550,237 um2",r15_release_1_1.rst
release 1.1 revision,2026-12-26,3,GDS (ECO round 1 on run 21),107191,,,,,,82.5,"signoff run --release at 0cce17d: SIGNOFF PASS, 31 passed; setup +0.188 at 7.692 ns, hold +0.010; frozen 5 of 5, goals 5 of 5",r15_release_1_1.rst
run 22,2026-12-26,4,detailed route (clock trial),142774,+0.579,0,+0.067,none,0,82.5,"clock report only: core_clk insertion 2.821 ns slow, 1.251 ns fast; pixel port registers within 0.284 ns",r17_four_lane_clock_trial.rst
run 23,2026-12-26,4,GDS,142774,+0.579,0,+0.067,none,0,82.5,"whole run: SIGNOFF FAIL, 28 passed, mutants and record failed (both pending); setup +0.040, hold +0.000, 274.48 mW, 3,409,049 um2; insertion 2.885 ns; 1,625 hold cells",r18_four_lane_first_pass.rst
run 21 rebuilt,2026-12-26,3,GDS (rebuilt from synthesis; DEF as release 1.1's),107191,+0.632,0,+0.067,none,0,82.5,"whole run with the four-lane bench changes: SIGNOFF PASS, 30 passed, record 20 of 20; 201.73 mW",r18_four_lane_first_pass.rst
run 24,2026-12-26,4,GDS and ECO round (spares; routed extraction with the LEF's via resistances),142774,+0.380,0,+0.109,none,0,83.5,"timing checks only: setup +0.194, hold +0.096; ECO 454 cells (0.24%), setup +0.226 at 7.692 ns; views' model 13 ps off at s_pix_tready[1]",r19_four_lane_closure.rst
run 25,2026-12-26,4,GDS and ECO round (port drivers resized at global route),142774,+0.542,0,+0.078,none,0,83.2,"whole run with --record: SIGNOFF FAIL, 28 passed, gatesim failed (bench race, fixed after); setup +0.135, hold +0.057, 279.40 mW, 3,453,487 um2; insertion 2.792 ns; 1,750 hold cells; ECO 83 cells (0.04%)",r20_four_lane_signoff.rst
run 25 (make signoff),2026-12-27,4,sign-off of run 25's GDS and ECO round (stages kept),142774,+0.542,0,+0.078,none,0,83.2,"whole runs with --record: base SIGNOFF PASS, 28 passed (1 h 48 min, 41.4 GB); revision SIGNOFF PASS, 29 passed (2 h 3 min, 44.5 GB), setup +0.225 at 7.692 ns, hold +0.057, 285.99 mW; idle 0.111 and 0.109",r21_four_lane_signoff_pass.rst
run 26,2026-12-27,4,GDS and ECO round (mended RTL; die solved from the netlist),147821,+0.120,0,+0.056,none,0,83.4,"signoff --only: slack 42 of 42, clocks 16 of 16, electrical 17 of 19 (3 scan-enable pins at 2.527 ns), then 19 of 19 with the test-input repair; die 2367.68 x 3078.02 um; insertion 3.392 ns (clock report); 3,068 hold cells; ECO 4,515 cells",r22_port_faults.rst
run 27,2026-12-27,4,GDS and ECO round (fixed outline),147821,+0.048,0,+0.058,none,0,84.8,"whole run stopped after 11 min: bench, coverage, equiv, crossings, slack pass; electrical 15 of 19 (tie net slew 0.383 ns at SRAM BIST pins, 304 fF); 2,567 hold cells; ECO 592 cells",r22_port_faults.rst
run 28,2026-12-27,4,GDS and ECO round (register reset mend F1),147679,+0.202,0,+0.058,none,0,84.7,"signoff --only: slack 42 of 42, electrical 11 of 19 (tie net slew 0.968 ns at SRAM byte-mask pins, 304 fF); core_clk 2.195 to 3.749 ns and pixel ports within 0.570 ns (flow's extraction); ECO 321 cells",r22_port_faults.rst
run 29,2026-12-28,4,"GDS and ECO round (tie cells within 100 um, chains begin on core_clk flops, second routed repair of loads)",147679,+0.389,0,+0.057,none,0,84.9,"whole runs with --record: base SIGNOFF OPEN at 5887870 (27 passed; mutants 13 of 20 with the earlier bench), setup +0.390, hold +0.053, 286.62 mW; revision SIGNOFF PASS at 3156255 (29 passed), setup +0.082 at 7.692 ns, hold +0.057, 293.43 mW; ECO 3 cells; a second whole run of the base at 3156255 was killed for memory after 30 min",r23_run29_signoff.rst
run 30,2026-12-28,4,"GDS and ECO round (RTL of every port mend; strip branches, buffered early SRAM clocks, spare trim)",147822,+0.936,0,+0.073,none,0,84.5,"whole runs with --record: base SIGNOFF PASS at 2ae4d54 (29 passed), setup +0.937, hold +0.061, 281.47 mW; revision SIGNOFF PASS at e9cf0ae (30 passed), setup +0.629 at 7.692 ns, hold +0.061, 288.15 mW; ECO 175 cells; clock report 3.149 ns (limit 3.0, fail); 1,831 hold cells",r24_run31_signoff.rst
three-lane build 31,2026-12-28,3,"detailed routing, route check failed (shift hold -0.013 ns at the fast corner)",110934,+0.205,0,+0.033,none,0,83.9,not signed off,r24_run31_signoff.rst
run 31,2026-12-28,4,"GDS and ECO round (run 30's placement; side branches over 500 um split)",147822,+0.735,0,+0.085,none,0,85.2,"whole runs with --record at 0e295fe: base SIGNOFF PASS (29 passed), setup +0.736, hold +0.085, 287.02 mW; revision ended by the kernel for lack of memory after 30 min (17 checks passed, no verdict); ECO 0 cells; clock report 2.964 ns (pass); 5,949 hold cells (limit 3,000, fail)",r24_run31_signoff.rst
trials A and C,2026-12-29,4,"GDS (run 31's placement, 4 threads; A: no side split, C: split over 1,000 um)",147822,"+0.936 (A), +0.970 (C)",0,"+0.073 (A), +0.067 (C)",none,0,"84.5 (A), 84.3 (C)","not signed off; clock report 3.149 ns (A), 3.291 ns (C); hold cells 1,831 (A), 2,285 (C)",r25_run32_signoff.rst
run 32,2026-12-29,4,"GDS and ECO round (status queue of 16 entries; run 31's flow from an empty build folder)",153814,+0.843,0,+0.073,none,0,86.4,"whole runs with --record: base SIGNOFF PASS at a2fc622 (-j 8) (29 passed), setup +0.845, hold +0.068, 294.15 mW; revision SIGNOFF PASS at 9a89f5e (-j 6, 30 passed), setup +0.537 at 7.692 ns, hold +0.068, 301.29 mW; ECO 345 cells; clock report 3.244 ns (limit 3.0, fail); 2,329 hold cells (pass)",r25_run32_signoff.rst
