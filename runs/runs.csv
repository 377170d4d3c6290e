run,record,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
synth_builtin_reader,synth_frontend.rst,synthesis (stopped reading RTL),,,,,,,
place_first_check,place_checks.rst,placement (checks failed),34.7,0,-17.7,,,4352,26253
span_8,span_sweep.rst,synthesis,,,,,,3253,20151
span_12,span_sweep.rst place_timing.rst,placement,47.8,0,-17.5,,,4237,25343
span_16,span_sweep.rst,synthesis,,,,,,5302,32750
place_scan_enable,place_checks.rst,placement,40.0,0,-17.6,,,4340,25837
span_16_place,place_timing.rst,placement,26.8,0,-17.7,,,5382,32074
span_16_slices,place_slices.rst,placement,61.8,0,-17.5,,,5402,32263
trial_cts_shared_leaf,clock_tree.rst,global route,20.9,0,10.0,0,,5743,35261
trial,clock_tree.rst route_trial.rst,final (GDS),36.3,0,-13.4,0,0,5731,35090
first_signoff,first_signoff.rst,sign-off (routed trial),35.8,0,-14.6,0,0,5677,35090
base_signoff,base_signoff.rst,sign-off (routed base),32.6,0,-3.2,0,0,5912,38313
closing_signoff,closing_signoff.rst,sign-off (clean checkout of 8a9e44c),34.3,0,16.1,0,0,5910,38292
base_views,views.rst,hand-off views (8a9e44c),29.5,0,16.1,0,0,5910,38292
closing_record,closing_signoff.rst,sign-off with --record (8a9e44c),34.3,0,16.1,0,0,5910,38292
ir_analysis,ir_analysis.rst,static IR drop (8a9e44c),,,,,,5910,38292
release_1_0,release_1_0.rst,release (clean checkout of 310bb31),34.3,0,16.1,0,0,5910,38292
spares_place_trial,spares_signoff.rst,placement (spares unpowered: place check failed),,,,,,,
spares_signoff,spares_signoff.rst,sign-off (clean checkout of 5c57fa6; views and checks of e3a6553),41.1,0,14.2,0,0,5983,38839
spares_record,spares_signoff.rst,sign-off with --record (731cecf on the same build),41.1,0,14.2,0,0,5983,38839
eco_trial,eco_trial.rst,metal-only ECO trial to sign-off (scratch copy of 786e537 stage; 21 checks pass),41.2,0,14.3,0,0,5983,38839
release_1_1_candidate,release_1_1.rst,release run (clean checkout of e0681c9),41.1,0,14.2,0,0,5983,38839
release_1_1,release_1_1.rst,release (clean checkout of 786e537),41.1,0,14.2,0,0,5983,38839
eco_route_held,release_1_2.rst,ECO routing of the 57 changed nets with every other wire held (corner spacing faults 19 / 16 / 27 in three rounds; stopped),,,,,19,,
eco_route_obstructions,release_1_2.rst,ECO routing round 2 with obstructions over the faults (4 to 6 router violations for 50 iterations; stopped),,,,,,,
eco_route_neighbours,release_1_2.rst,ECO routing with the neighbours of faults left regular (faults 19 / 4 / 6; stopped),,,,,6,,
eco_route_in_place,release_1_2.rst,ECO routing of the changed nets with every other wire in place (DRT-1231 twice on unchanged pins; stopped),,,,,,,
eco_release_dev,release_1_2.rst,metal-only ECO of release 1.1 to sign-off with --record (every signal net routed again; SIGNOFF PASS),39.8,0,13.4,0,0,5983,38839
release_1_2,release_1_2.rst,release (clean checkout of 097fe43 moved to 49cb32f before sign-off; SIGNOFF PASS with the release bars),39.8,0,13.4,0,0,5983,38839
grade_timing,grade_timing.rst,timing only: the routed database of release 1.2 at 800 ps (12 failing endpoints),-69.3,-432.1,13.4,,,,
grade_norm,grade_timing.rst,global route of the unchanged RTL at 800 ps on the grid of 1.2,-14.9,-44.0,20.1,0,,6010,40462
grade_first,release_2_0.rst,sign-off of the first build at 800 ps (frozen failed: 152 pins spread from the floorplan moved),37.1,0,11.1,0,0,5946,38462
grade_pins,release_2_0.rst,sign-off of the build with the pins of 1.0 (electrical failed: 19 pins of one select net 0.3319 ns at FF against 0.32),21.4,0,15.1,0,0,5950,38506
grade_dev,release_2_0.rst,sign-off of the development build at 800 ps with --record (SIGNOFF PASS; own checks and damage tests pass),26.1,0,16.7,0,0,5963,38677
release_2_0,release_2_0.rst,release (clean clone of 0a3de34; SIGNOFF PASS with the release bars; its own report read: 102 of 103 figures equal to grade_dev; only the RTL simulation time differs),26.1,0,16.7,0,0,5963,38677
power_t1,power_2_0.rst,global route from 2.0's placement with the clock tree of 2.1 (73.375 to 70.639 mW in the breakdown),,,,0,,,
power_t2,power_2_0.rst,global route from 2.0's placement with the tree and the scan path gates and the recovery (69.891 mW in the breakdown),,,,0,,,
power_root,release_2_1.rst,sign-off of the first build of 2.1 (30 passed; record failed as expected; 69.99 mW; mean arrival of clk 16.5 ps late at SS; build folder lost with the machine),15.6,0,11.2,0,0,5895,37667
power_first,release_2_1.rst,sign-off with the first root buffer beside the pin (30 passed; record failed as expected; 69.98 mW; mean arrival 16.1 ps late at SS; update path +72.2 ps),24.7,0,13.3,0,0,5895,37657
power_slew,release_2_1.rst,sign-off with BUFx16f root buffers and the update's cone kept out of the recovery (electrical failed: 12 pins of net1810 at 325.1 ps at FF),24.1,0,11.3,0,0,5895,37663
power_fanout,release_2_1.rst,sign-off with nets of more than 64 loads split after global route (electrical failed: 65 pins behind a new BUFx2 at 363.2 ps at SS),35.2,0,11.6,0,0,5896,37671
power_dev,release_2_1.rst,sign-off of the development build of 2.1 with --record (SIGNOFF PASS; 69.99 mW; own checks pass),30.9,0,12.7,0,0,5897,37674
eco_trial_first,eco_trial_2_1.rst,trial ECO of tests/eco/trial on the routed base power_first (frozen and every layout and timing check pass; bench and coverage and mutants and gatesim fail as the trial changes STATUS; faults and record fail as for any trial),18.7,0,8.0,0,0,5895,37657
eco_trial_slew,eco_trial_2_1.rst,trial ECO of tests/eco/trial on the routed base power_slew (the same checks pass and fail),19.3,0,9.0,0,0,5895,37663
eco_trial_2_1,eco_trial_2_1.rst,trial ECO of tests/eco/trial on the routed base power_dev (24 passed; frozen and equiv and every layout and timing check pass; 14 spare gates and 1 spare flop; M1 to M7 and V1 to V6 changed; V7 to M9 unchanged),31.1,0,8.6,0,0,5897,37674
release_2_1,release_2_1.rst,release (clean clone of 406a1dc; SIGNOFF PASS with the release bars; its own report read: 102 of 103 figures equal to power_dev and the same 6_final.odb; only the RTL simulation time differs; lock not applicable without the locked limits beside the clone),30.9,0,12.7,0,0,5897,37674
compact_floorplan,release_3_0.rst,global route of the compact derivative; first trial (no overflow after 5 extra iterations; M2 46.2%; wire 279.5 mm; 65.97 mW at SS with 2.1 activity; drop 2.32% VDD; detailed route stopped after its review),0.8,0,,0,,7177,
compact_density,release_3_0.rst,global route of the compact derivative; second trial with placement density 0.68 and a clk pin buffer (no overflow after 2 extra iterations; M2 43.5%; wire 260.1 mm; 65.94 mW at SS; drop 2.30% VDD),4.8,0,,0,,7175,
base_rebuild,release_3_0.rst,clean clone of 1c9ca80 built to GDS on 8 threads; make base-hash PASS (6_final.odb SHA-1 84dc75e4 equal to release 2.1's),30.9,0,12.7,0,0,5897,37674
compact_dev,release_3_0.rst,development build of the compact derivative (commit c325018 rebuilt to the same database); SIGNOFF FAIL on goals (power 70.07 mW against 70.05) and record (no figures yet); frozen; views; scan shift and capture; update path +159.9 ps and drop 2.30% pass,24.6,0,14.1,0,0,5901,37732
compact_hold,release_3_0.rst,trial of the compact derivative with a hold margin of 15 ps; 69.96 mW; SIGNOFF FAIL on clocks (slew 68.3 ps at TT over 60) and record; setup +15.1 ps; hold +8.6 ps; not taken,15.1,0,8.6,0,0,5721,35595
eco_trial_3_0,eco_trial_3_0.rst,trial ECO of tests/eco/trial on the routed compact derivative compact_dev (24 passed; frozen; equiv; timing; routing; DRC and LVS pass; 15 spare gates and 1 spare flop; M1 to M7 and V1 to V6 changed; V7 to M9 unchanged; bench checks fail on the changed STATUS; scan capture cannot map the used spare flop),27.6,0,13.9,0,0,5901,37737
compact_macro,release_3_0.rst,trial of the compact derivative with each macro clock buffer one stage up the tree; SIGNOFF PASS (31 passed; record within 2% of compact_dev); 70.00 mW; own checks not run,24.8,0,15.1,0,0,5896,37691
function_repair,reset_repair.rst,RTL checks of the compute reset repair (commit a26c27d): design and bench and coverage (100% lines; 99.3% branches) and mutants (100% and 95%; survivor 108) and faults pass; reset_compute with its 256-trial sweep fails on the RTL of 330e22e,,,,,,,
repair_base,reset_repair.rst,base laid out again from a26c27d on 8 threads; SIGNOFF PASS (31 passed; record within tolerance of power_dev; then --record); 70.04 mW; own checks pass; update path +132.7 ps; drop 2.20%,34.1,0,10.7,0,0,5906,37731
repair_compact,reset_repair.rst,compact derivative laid out again from a26c27d on 7 threads; SIGNOFF PASS (31 passed; record within tolerance of compact_dev; then --record); 70.04 mW; own checks pass; setup +9.5 ps misses the derivative's +15 ps margin,9.5,0,10.7,0,0,5916,37839
goal_before,crossing_margin.rst,sign-off timing and goals only on the compact layout of a26c27d with the new setup goal; goals fails on setup_slack_ns 0.00952 against at least 0.015 (other goals not measured under --only),9.5,0,10.7,,,,
crossing_compact,crossing_margin.rst,compact derivative laid out from 22ec71d on 7 threads with the register port crossing repaired again at global route; SIGNOFF PASS (31 passed after --record; goal setup_slack_ns met); 70.04 mW; own checks pass; update path +129.8 ps; drop 2.30%,26.3,0,10.4,0,0,5916,37839
