run,level,stage reached,TAPS,cells,cell area um2,utilization %,WNS ps,TNS ps,hold ps,overflow,DRC,record
tile_place_1,ffe_tile,detailed placement,10,"22,900",2987,58.7,-86.6,-39876,-8.2,,,tile_place_1.rst
tile_place_2,ffe_tile,detailed placement,10,"22,076",2906,58.5,-82.9,-32616,-4.0,,,tile_place_1.rst
lane_grt_1,ffe_lane,global route,10,"7,961 own",1308 own,20.7 own,-1067,-24933,,0,,lane_grt_1.rst
lane_grt_2,ffe_lane,global route,10,"7,961 own",1308 own,20.7 own,-49.75,-1650,-8.2,0,,lane_grt_1.rst
tile_place_3,ffe_tile,detailed placement,11,"23,001",3056,57.6,0.0,0,-3.9,,,tile_place_2.rst
lane_grt_taps11,ffe_lane,global route,11,"10,105 own",1674 own,26.7 own,-17.6,-31.7,-6.7,0,,tile_place_2.rst
tile_route_1,ffe_tile,sign-off run,11,"24,310",3191,60.1,14.0,0,1.1,0,0,tile_route_1.rst
tile_route_2,ffe_tile,sign-off run,11,"24,479",3232,60.9,-8.6,-39.4,0.2,0,0,tile_route_2.rst
lane_route_1,ffe_lane,sign-off run,11,"15,183 own",2092 own,34.8 own,-22.2,-82.4,-30.2,0,0,lane_route_1.rst
own_checks_1,both,"own checks on tile_route_2 and lane_route_1: flat timing (func/SS setup -73.1 ps, func/FF hold -41.0 ps), top utilization 34.8% and partial-load power 92.6% (estimate) fail",11,"211,015",,34.8 own,-73.1 flat,-1572.0,-41.0 flat,,,own_checks_1.rst
tile_route_3,ffe_tile,sign-off run,11,"24,854",3282,61.3,0.9,0,11.0,0,0,tile_route_3.rst
lane_cts_trial,ffe_lane,clock tree (trial on lane_route_1 placement),11,,,,-70.0,-70.0,,,,lane_cts_trial.rst
lane_route_2,ffe_lane,sign-off run,11,"13,794 own",1984 own,32.8 own,-63.3,-88.1,-10.6,0,0,lane_route_2.rst
own_checks_2,both,"own checks on tile_route_3 and lane_route_2: flat timing (func/SS setup -176.2 ps), top utilization 32.8% and partial-load power 91.3% fail",11,"212,626",,32.8 own,-176.2 flat,-154133.5,-43.4 flat,,,own_checks_2.rst
eco_1,both,"ECO round on tile_route_3 (nothing to repair) and lane_route_2 (stopped in detailed route, 165,776 violations at 50%)",11,,,,-25.9 before routing,,,,,eco_1.rst
clock_tree_3,ffe_tile,clock tree,11,,,,36.5,0,12.0,,,clock_tree_3.rst
clock_tree_3,ffe_lane,clock tree,11,,,,-28.3,-28.3,8.1,,,clock_tree_3.rst
lane_floorplan_3,ffe_lane,global route (floorplan trial),11,,1721 own placed,44.1 own placed,-672.9,-30436,,598,,lane_floorplan_3.rst
lane_floorplan_4,ffe_lane,global route (floorplan trial),11,,1736 own placed,43.4 own placed,-14.0,-14,,0,,lane_floorplan_4.rst
lane_route_3,ffe_lane,detailed route (not signed),11,,,,-140.4 at global route,-996,20.0 at global route,0,0,lane_route_3.rst
lane_route_4,ffe_lane,sign-off run,11,"16,673",2219,55.0,-81.1,-290,-31.2,0,0,lane_route_4.rst
eco_2,ffe_lane,ECO on the routed top (stopped),11,,,,-81.1 before,,-31.2 before,,,eco_2.rst
own_checks_3,both,own checks,11,,,,-81.1 flat,-437,-42.4 flat,,,own_checks_3.rst
handoff_2,both,hand-off views (from tile_route_4 and lane_route_4),11,,,,,,,,,handoff_2.rst
tile_grt_4,ffe_tile,global route (RTL revision),11,,3102 synth,,16.0,0,12.0,0,,tile_grt_4.rst
tile_route_4,ffe_tile,sign-off run,11,"24,431",3232,60.5,22.0,0,6.2,0,0,tile_route_4.rst
handoff_1,ffe_lane,hand-off views (from lane_route_2),11,,,,,,,,,handoff_1.rst
lane_route_5,ffe_lane,global route (stopped: GRT-0116 after the slew repair),11,,,,-4.3,,20.0,,,lane_route_5.rst
lane_route_6,ffe_lane,sign-off run,11,"16,691",2214,54.9,-9.9,-9.9,-23.7,0,0,lane_route_6.rst
eco_3,ffe_lane,ECO round on lane_route_4 (not signed off),11,,,,-85.8,,8.5,,0,eco_3.rst
lane_route_7,ffe_lane,global route (stopped: incremental route congested after the repair),11,,,,27.5,,-150.5,,,lane_route_7.rst
lane_route_8,ffe_lane,tree stage (stopped in global route),11,,,,24.1,,-197.0,,,lane_route_8.rst
eco_4,ffe_lane,ECO round on lane_route_6 (stopped: DRT-1231 in the third pass),11,,,,,,,,,eco_4.rst
handoff_3,both,hand-off views (from tile_route_4 and lane_route_6),11,,,,,,,,,handoff_3.rst
own_checks_4,both,own checks (on tile_route_4 and lane_route_6),11,,,,,,,,,own_checks_4.rst
handoff_4,both,hand-off views (from tile_route_4 and lane_route_6),11,,,,,,,,,handoff_4.rst
own_checks_5,both,flat timing in func mode (on tile_route_4 and lane_route_6),11,,,,-9.9 flat,-9.9,-23.7 flat,,,own_checks_5.rst
lane_route_9,ffe_lane,sign-off run,11,"16,475",2201,54.5,10.1,0,1.5,0,0,lane_route_9.rst
handoff_5,both,hand-off views (from tile_route_4 and lane_route_9),11,,,,,,,,,handoff_5.rst
own_checks_6,both,own checks (on tile_route_4 and lane_route_9),11,,,,10.1 flat,0,1.5 flat,,,own_checks_6.rst
lane_grt_3,ffe_lane,global route trial (blockage of M2 to M6 over the tile row; not in the flow),11,,,,,,,,,lane_grt_3.rst
ring_tree_trials,ffe_lane,tree stage trials on lane_route_8's placement (ring tree pitch 50 and 120 um; BUFx2 delay cells),11,,,,,,,,,lane_route_9.rst
mutants_1,both,mutant checks with the tile bench (tile 28 of 30 and 15 of 20; top 26 of 30 and 15 of 20),11,,,,,,,,,mutants_1.rst
tile_route_4_rejudged,ffe_tile,sign-off run again at bd3e4c8 with the tile bench (SIGNOFF PASS),11,"24,431",3232,60.5,22.0,0,6.2,0,0,lane_route_9.rst
eco_5,ffe_lane,ECO round 1 on lane_route_9 (7 slew pins; hold -7.9 at sign-off),11,,,,26.1,,1.5,,0,lane_route_9.rst
eco_6,ffe_lane,ECO round 2 on lane_route_9 (stopped in detailed route),11,,,,,,,,,lane_route_9.rst
eco_7,ffe_lane,ECO round 3 on lane_route_9 (2 slew pins),11,,,,19.9,,1.5,,0,lane_route_9.rst
eco_8,ffe_lane,ECO round 4 on lane_route_9 (4 slew pins; the final database),11,,,,10.1,,1.5,,0,lane_route_9.rst
lane_grt_4,ffe_lane,global route (M2 to M6 blocked over the tile row; one crossing buffer legalized 115 um away),11,,,,13.1,0,20.0,0,,lane_grt_4.rst
lane_grt_5,ffe_lane,global route (blockage; crossing nets 16x-driven and held from the stage's repairs),11,,,,20.6,0,19.7,0,,lane_grt_4.rst
tile_release_1,ffe_tile,sign-off with the release bars at 75e53b4 (SIGNOFF PASS),11,"24,431",3232,60.5,22.0,0,6.2,0,0,tile_release_1.rst
lane_route_10,ffe_lane,"detailed route (slack before the ECO round; the round stopped twice on DRT-1231, then its fresh route on 12 threads at 43 GB with 2 violations)",11,,,,2.9,0,-7.0,0,,lane_route_10.rst
tile_release_2,ffe_tile,rebuilt from synthesis at 8c129ff (database equal to that of tile_route_4); sign-off recorded and with the release bars (SIGNOFF PASS),11,"24,431",3232,60.5,22.0,0,6.2,0,0,tile_release_2.rst
lane_route_11,ffe_lane,"sign-off (SIGNOFF OPEN: 2 slew pins, 0.3595 ns); rebuilt from synthesis at 8c129ff, ECO round with the crossing nets held at 85b1a14",11,"16,498",2200,54.5,8.0,0,1.1,0,0,lane_route_11.rst
own_checks_7,both,"own checks on the rebuilt tile and lane_route_11: flat timing func/SS -19.5 ps and partial-load power 70.09% fail, the rest pass",11,"211,946",,54.5,-19.5,-56.9,1.1,,,own_checks_7.rst
lane_route_12,ffe_lane,"sign-off (SIGNOFF FAIL: hold -0.2 ps at FF on one endpoint; 0 slew pins); global route with M7 over the tiles",11,,,,4.3,0,-0.2,0,0,lane_route_12.rst
lane_route_13,ffe_lane,"ECO with the hold mend on lane_route_12's route in a second checkout at 5f8f147 (one LVT to RVT swap, hold -0.2 to +7.7 ps); sign-off there FAIL on a stale pending row and on the checkout's missing tile run",11,,,,4.3,0,7.7,0,0,lane_route_13.rst
lane_route_14,ffe_lane,"sign-off (SIGNOFF PASS); rebuilt from synthesis on derated tile views at 3b36a7e, hold mend with nothing to mend",11,"16,686",2217,54.9,10.3,0,8.9,0,0,lane_route_14.rst
handoff_6,both,"hand-off views of tile_route_4 and lane_route_14 at 4086a4c, read-back checks PASS",11,,,,,,,,,handoff_6.rst
own_checks_8,both,"own checks on tile_route_4 and lane_route_14: 8 of 9 pass; flat timing passes in all four cases (func/SS setup +4.1 ps); partial-load power 70.12% at TT fails",11,"212,134",,54.9,4.1,0,8.9,,,own_checks_8.rst
release_1,both,"signoff run --release on both levels at 9609ece: SIGNOFF PASS (tile 28, top 30)",11,,,,,,,,0,release_1.rst
lane_route_15,ffe_lane,"rebuild of lane_route_14 from synthesis in a fresh checkout of 4086a4c: databases and netlist identical, GDS equal but for its date fields",11,"16,686",2217,54.9,10.3,0,8.9,0,0,lane_route_15.rst
ring_tree_trials_2,ffe_lane,"tree stage trials on lane_route_14's placement (target at the latest branch; BUFx2 and BUFx4 RVT delay cells): 213 to 305 delay cells, partial-load ratio estimated at 69.97% at best",11,,,,,,,,,ring_tree_trials_2.rst
full_build_1,both,"make signoff NUM_CORES=8 in a clean checkout of 9acd37f (213 min): both databases equal tile_route_4 and lane_route_14 by sha256, SIGNOFF PASS on both levels (27 and 29, lock not applicable outside the project folder), own checks 8 of 9 (partial-load power 70.12%); hand-off views at 61e9fa9 read back PASS",11,"212,134",,54.9,4.1,0,8.9,0,0,full_build_1.rst
lane_power_trial_1,ffe_lane,"routed trial from lane_route_14's placement with TILE_CLOCK_LEAD=40 and BUFx2_ASAP7_75t_R delay cells (not in the flow): ECO setup +21.8 ps, hold +11.9 ps, 2 route violations; partial-load ratio 69.97% at TT; its sign-off run failed routing on 1 M3 spacing, timing passed",11,,,,21.8,0,11.9,0,2,lane_power_trial_1.rst
tile_tree_trials_1,ffe_tile,"tree stage trials on tile_route_4's placement: no dummy loads and clock gates clustered up to 8 on a leaf buffer give 24 leaf and trunk buffers and 8 delay buffers above the gates in place of 35 and 12, and no dummy loads in place of 108; setup skew 214.5 ps against 209.1 ps (SS, placement estimates)",11,,,,,,,,,tile_tree_trials_1.rst
full_build_2,both,"clean checkout of cc3b8a0 built to GDS in 86 minutes (tile tree without dummy loads and gates clustered up to 8; ring tree 40 ps offset, BUFx2_ASAP7_75t_R delay lines, 238 cells); ECO setup mend added at 0d7a9d2 (-29.7 to +10.4 ps on a clock gate enable) and ECO and final run again; SIGNOFF PASS on both levels (27 and 29, recorded at ab47397)",11,"210,556",,53.7,10.4,0,11.9,0,0,full_build_2.rst
own_checks_9,both,"own checks on full_build_2: 9 of 9 pass; partial-load power 69.73% at TT (71.9% at SS, open); flat setup +10.4 ps at SS, hold +5.6 ps at FF (+1.1 ps in shift)",11,"210,556",,53.7,10.4,0,5.6,,,own_checks_9.rst
release_2,both,"signoff run --release on both levels on full_build_2's databases at ab47397: SIGNOFF PASS (tile 28, top 30)",11,,,,,,,,0,release_2.rst
handoff_7,both,"hand-off views of full_build_2 at a53892f, read-back checks PASS",11,,,,,,,,,handoff_7.rst
full_build_3,both,"make signoff NUM_CORES=8 in a clean checkout of ab47397 (flow of v1.1): both databases and netlists equal full_build_2's by sha256, GDS equal but for header times, in 91 minutes to GDS; the tile's sign-off PASS (27), the top's cut off after its LVS check by a machine stop, no own checks",11,"210,556",,53.7,10.4,0,11.9,0,0,full_build_3.rst
full_build_4,both,"make signoff NUM_CORES=8 in a clean checkout of 8905df6 on a new machine, uninterrupted, exit 0 in 184 minutes: databases and netlists equal full_build_2's by sha256; SIGNOFF PASS tile 27, top 29; own checks 9 of 9",11,"210,556",,53.7,10.4,0,11.9,0,0,full_build_4.rst
leakage_1,both,"threshold-flavour swaps on copies of full_build_4's databases, not in the flow (tile 6,785 cells, top 2,467): setup and hold no worse; partial-load ratio 70.5% at SS (71.9% before), 69.73% at TT (unchanged); SS workload 77.846 to 70.395 mW",11,,,,,,,,,leakage_1.rst
handoff_8,both,"make -j 3 handoff and make handoff-check in full_build_4's clean checkout after its make signoff: read-back checks PASS",11,,,,,,,,,handoff_8.rst
power_ss_1,both,"slow-corner power of own_checks_9 run again on full_build_4's equal databases and activity: same totals (workload 77.846, idle 9.594, partial 55.985 mW; partial 71.9%, FAIL), with the idle and partial cases split by class",11,,,,,,,,,power_ss_1.rst
clock_plan_1,ffe_lane,"measurements of full_build_2's tree-stage and final top against the clock plan: clk registers over 117.4 ps at SS at the tree stage, 4,625 hold buffers (2,071 to scan inputs alone, 2,379 to logic, 170 to memory pins, 5 to tile pins)",11,"16,172",2167,53.7,,,,,,clock_plan_1.rst
clock_plan_2,ffe_lane,"tree-stage trials of the clock plan on full_build_2's placement (split gates, memories on feeding lines, tap cells, scan order, delay cell): clk registers within 23.7 ps at SS and 44.4 ps at FF with BUFx2_ASAP7_75t_L lines, 1,744 hold buffers at the tree stage",11,,,,,,,,,clock_plan_2.rst
lane_route_16,ffe_lane,"make lane-final NUM_CORES=6 at 51bd02f with the bounded clock plan: routed with 0 violations, setup +0.3 ps at SS and hold +8.3 ps at FF before the ECO round (flow extraction), 1,786 hold buffers (4,625), rows 48.5% (own check floor 49%); ECO clean-up rounds left 2 to 6 violations, final stage, sign-off and flat timing not reached",11,"13,292",1948,48.5,0.3,0,8.3,0,,lane_route_16.rst
tile_threshold_1,ffe_tile,"ECO and final stages on full_build_2's routed tile with the threshold step (4,970 cells a tile to slower flavours, 385 of them flops); sign-off timing PASS; with release 1.1's top: partial-load ratio 69.01% at TT and 69.95% at SS (69.73% and 71.92% before), workload 87.378 mW at TT and 72.711 mW at SS; SLVT 11.1% of the tile",11,"24,298",3213.7,60.9,22.7,0,6.2,,,tile_threshold_1.rst
window_hold_1,ffe_tile,"tree to final stage in a separate work folder: gates of input registers drive them without a tree (25 gates, 75 tree buffers), window hold buffers 181 to 1 a tile, hold buffers 836 to 673; with the threshold step and release 1.1's top: partial 68.94% at TT and 69.81% at SS, workload 85.509 and 71.194 mW; sign-off timing FAIL on clock slew at TT (81.7 ps on 6 readback-select pins, limit 60)",11,"24,060",,,25.1,0,9.3,,,window_hold_1.rst
tile_threshold_2,ffe_tile,"ECO, final and view stages on full_build_2's routed tile with the threshold step taking every cell with 25 ps of room (7,184 cells a tile, 465 of them flops); sign-off timing PASS; with release 1.1's top: partial-load ratio 69.58% at TT and 70.42% at SS (FAIL), workload 86.325 mW at TT and 70.273 mW at SS; SLVT 3.8% of the tile",11,"24,298",3213.7,60.9,22.7,0,6.3,,,tile_threshold_2.rst
lane_route_17,ffe_lane,"ECO and final stages of lane_route_16 again with the round on 8 threads: clean-up routes 2, 4, 6 and 8 violations (not converging); sign-off timing PASS (setup +11.0 ps SS, hold +7.4 ps FF, port skew 36.7 ps, clock slew 50.2 ps TT); 1,786 hold buffers; flat timing of the clk registers 378.9 to 425.6 ps at SS and 215.2 to 258.0 ps at FF; utilization 48.6%",11,"13,355",1954.1,48.6,11.0,0,7.4,0,8,lane_route_17.rst
power_combined_1,both,"power ratios of lane_route_17's top with tile_threshold_2's tile (trial, the top's route ends with 8 violations): partial-load ratio 69.74% at TT and 70.39% at SS (FAIL), idle 5.8% and 8.2%; workload 86.024 mW at TT and 70.146 mW at SS",11,"207,739",,,,,,,,power_combined_1.rst
tile_route_5,ffe_tile,"synthesis to views in the work folder with the shift mode's scan_en free and the threshold step: route clean after 13 passes (49 minutes); ECO kept the routed database and swapped 7,224 cells to slower flavours; sign-off PASS 27 (record), setup +22.0 ps SS, hold +6.3 ps FF, 9,506 endpoints timed",11,"24,302",3214.0,60.9,22.0,0,6.3,,0,tile_route_5.rst
lane_route_18,ffe_lane,"synthesis to GDS against tile_route_5 with the mended ring slice: tree stage range 25.5 ps at SS, 1,417 hold buffers; route clean in 6 passes; first ECO round failed sign-off (12 slew pins to 324.5 ps, scan_en port unbuffered); second round with the port buffer and slew repair clean (fresh route 5 passes), setup +12.4 ps SS, hold +5.8 ps FF; 1,839 hold buffers",11,"13,431",1950.7,48.5,12.4,0,5.8,0,0,lane_route_18.rst
release_3,both,"signoff run --release on tile_route_5 and lane_route_18: SIGNOFF PASS (tile 28, top 30)",11,,,,,,,,0,release_3.rst
handoff_9,both,"make -j 3 handoff and make handoff-check on tile_route_5 and lane_route_18, the views with scan_en's checks: read-back checks PASS",11,,,,,,,,,handoff_9.rst
own_checks_10,both,"own checks on tile_route_5 and lane_route_18: 7 of 9 pass; top utilization 48.5% and flat clk range 61.0 ps at SS (bound 50) fail; partial-load power 69.73% at TT, 70.50% at SS (power_slow_2, open); flat setup +12.4 ps at SS, hold +5.8 ps at FF in both modes; scan_en to 18,048 SE pins",11,"207,847",,48.5,12.4,0,5.8,,,own_checks_10.rst
power_slow_2,both,"scripts/power_ratios.sh at the slow corner on own_checks_10's activity: partial 70.50% (FAIL), idle 8.2%; workload 69.881 mW",11,"207,847",,,,,,,,own_checks_10.rst
full_build_5,both,"make signoff NUM_CORES=8 in a clean checkout of 3f81ca6, fast-forwarded to each flow mend as it landed: databases equal tile_route_5's and lane_route_18's by sha256; SIGNOFF PASS tile 28, top 30; own checks (run again at 9ed9ec2) 7 of 9, as own_checks_10",11,"207,847",,48.5,12.4,0,5.8,0,0,full_build_5.rst
