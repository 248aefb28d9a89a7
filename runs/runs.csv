run,commit,stage,cells_logic,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,utilization_pct
run1_first_synthesis,3cbc536,detailed placement (repair_design only),54535,-7.078,-4848.5,-0.673,congestion 1.21 (placer estimate),,1241184,57.2
run1_first_synthesis,3cbc536,detailed placement + setup repair (by hand),54535,-0.12,-0.12,,global route stopped with overflow,,1241184,57.2
run2_timing_fixes,0765cd7+,detailed placement + setup repair,56158,-0.030,-0.121,-0.673,congestion 1.19 (placer estimate),,1298820,51.3
run2_timing_fixes,0765cd7+,trial global route (by hand),56158,,,,79 tracks on 69 GCells,,1298820,51.3
run3_clock_tree_trial,5cc4fcf,clock tree and repair (unstitched placement of run 2 style),54553,-0.38,,-0.00,,,,
run3_clock_tree_trial,203b22c,detailed placement + setup repair (stitched),55074,-0.026,-0.042,-0.735,congestion (placer estimate),,,50.82
run3_clock_tree_trial,203b22c,clock tree and repair,55074,-0.07,,0.05,,,,
run3_clock_tree_trial,203b22c,global route (stopped),55074,,,,291 tracks on 212 GCells,,,
run4_first_full_pass,6f4ad16,detailed placement + setup repair,55074,-0.013,-0.013,-0.736,congestion (placer estimate),,,50.82
run4_first_full_pass,6f4ad16,clock tree and repair,55074,-0.06,,0.05,,,,
run4_first_full_pass,6f4ad16,global route,55074,,,,9 tracks,,,
run6_routed,1d0f8f7,detailed placement + setup repair,55074,-0.012,-0.019,-0.736,congestion (placer estimate),,,50.82
run6_routed,1d0f8f7,clock tree and repair,55074,0.01,,0.05,,,,
run6_routed,1d0f8f7,global route,55074,,,,1 track,,,
run6_routed,a4eb549,detailed route (antenna repair off),55074,,,,,0,1482673,54.52
run6_routed,a4eb549,sign-off timing (routed and extracted),55074,-4.594,-735.5,-0.229,,0,1482673,54.52
run7_matched_estimates,47ac95c,detailed placement (matched wire estimates),55074,-5.326,-2275.7,-0.721,,,,49.22
run7_matched_estimates,ddaa7cc,clock tree and repair,55074,-0.48,,0.04,,,,
run7_matched_estimates,f652974,global route,55074,,,,1092 tracks,,,
run7_matched_estimates,81fbbbf,global route again (route's own layer adjustments),55074,,,,2 tracks,,,
run7_matched_estimates,81fbbbf,detailed route (variant grtexp; no antenna repair),55074,,,,,0,,
run7_matched_estimates,81fbbbf,routed timing (flow's extraction; slow corner),55074,-0.14,-0.14,-0.27,,0,,
run7_matched_estimates,137ba4c,sign-off of variant grtexp (no antenna repair or ECO; every mode and corner),55074,-0.940,-1.049,-3.027,,3024,1560183,52.21
run7_matched_estimates,213f120,ECO on the sign-off's parasitics (variant grtexp_eco; estimated after repair),55074,0.055,0,0.030,,0,,
run7_matched_estimates,13a98a1,sign-off timing of the ECO's database (every mode and corner),55074,0.628,0,0.005,,0,,53.47
run8_new_grid,3248cb8,detailed placement,55074,-4.688,-2692.3,-0.709,,,,49.21
run8_new_grid,3248cb8,clock tree and repair (leaves moved beside their registers),55074,-0.17,,-0.05,,,,
run8_new_grid,3248cb8,global route with antenna repair,55074,,,,0 tracks,,,
run8_new_grid,6cd2006,detailed placement (restart from a clean checkout),55074,-4.688,-2692.3,-0.709,,,,49.21
run8_new_grid,6cd2006,detailed route,55074,,,,0 tracks,0,,
run8_new_grid,eb95139,sign-off of the first ECO round (every mode and corner),55074,-1.635,-10.33,0.008,,M2Fil.h 2,1562227,
run8_new_grid,9bf1f40,sign-off timing of the second ECO round (every mode and corner),55074,0.021,0,0.028,,,,53.33
run8_new_grid,b75200f,whole sign-off of the second ECO round (SIGNOFF OPEN: antenna 4 nets and M2Fil.h 2 windows),55074,0.021,0,0.028,,M2Fil.h 2,1563102,53.33
run9_closure,42380a4,placement (checks pass),55096,-4.571,-2376.966,-0.705,,,,47.87
run9_closure,42380a4,clock tree and repair (flow's estimate),55096,-0.92,,-0.01,,,,
run9_closure,42380a4,global route,55096,,,,0 tracks,,,
run9_closure,42380a4,detailed route,55096,,,,,0,,
run9_closure,9a54369,whole sign-off of the second ECO round (SIGNOFF FAIL: drc M5.b 2; slack; clocks),55096,-0.741,-0.741,-0.032,,M5.b 2,1619249,52.78
run9_closure,88cf3fa,sign-off timing of the same database with the scan data pin bound,55096,0.428,0,-0.032,,,,52.78
run10,7528fa0,detailed placement,55096,-4.571,-2376.966,-0.705,,,,47.87
run10,7528fa0,detailed route,55096,,,,0,0,,
run10,b29b13a,whole sign-off of the second ECO round (SIGNOFF OPEN: slack),55096,-0.148,,0.065,0,clean,,
run10,406aa69,whole sign-off of the third ECO round (SIGNOFF PASS),55096,0.404,0,0.093,0,clean,1615210,52.72
run11,5abdd27,detailed placement (repeat of run 10 from a clean checkout),55096,-4.571,-2376.966,-0.705,,,,47.87
run11,5abdd27,detailed route,55096,,,,0,0,,
run12,5deb08c,detailed placement (release run from a clean checkout),55096,-4.571,-2376.966,-0.705,,,,47.87
run12,5deb08c,detailed route,55096,,,,0,0,,
run12,5deb08c,whole sign-off of the third ECO round (SIGNOFF PASS),55096,0.404,0,0.093,0,clean,1615210,52.72
run13,17151ae,clock tree (TREE_STEP_FIXES=1),55096,-0.58,,0.05,,,,
run13,17151ae,detailed route,55096,,,,0,0,,
run13,17151ae,whole sign-off of the third ECO round (SIGNOFF FAIL: electrical 1 pin; own floorplan check FAIL),55096,0.211,0,0.094,0,clean,1658900,53.43
run14,18e6c47,clock tree on run 13's placement (branch buffers),55096,0.01,,0.05,,,1588304,
run14,18e6c47,detailed route from that tree,55096,,,,0,0,,
run14,18e6c47,partial sign-off of the third ECO round (slack electrical antenna clocks pass; not a whole sign-off),55096,0.233,0,0.088,0,0,1625949,52.89
run14,18e6c47,whole sign-off of run 13's second round with the new third round (FAIL: record only),55096,0.211,0,0.094,0,clean,1658913,
run15,e76d6c1,clock tree,55096,0.01,,0.05,,,1588304,
run15,e76d6c1,detailed route,55096,,,,0,0,,
run15,e76d6c1,whole sign-off of the third ECO round (SIGNOFF FAIL: routing min-area and Metal2 spacing and drc M2.b from patches dropped by the round's extraction; own checks pass),55096,0.233,0,0.088,0,4 M2.b,1625949,52.89
run16,e471e5a,clock tree,55096,0.01,,0.05,,,,
run16,e471e5a,detailed route,55096,,,,0,0,,
run16,e471e5a,whole sign-off of the third ECO round (SIGNOFF FAIL: routing and drc clean but three stale pending rows from run 15; own checks pass),55096,0.233,0,0.088,0,clean,1625949,52.89
run16,f1b05d5,whole sign-off again on run 16's database without run 15's stale pending rows (SIGNOFF PASS: 28 passed),55096,0.233,0,0.088,0,clean,1625949,52.89
run17,82ece97,clock tree,55170,-0.02,,0.05,,,,
run17,82ece97,detailed route,55170,,,,0,0,,
run17,a54760e,whole sign-off of the third ECO round (SIGNOFF FAIL: clocks port skew 0.516 ns on core_clk; own checks pass),55170,0.032,0,0.100,0,clean,1626114,52.89
run17,6faaaee,fourth ECO round (port register clocks) on base_eco3: own extraction x1.2,55170,-0.307,-1.258,0.061,0,0,,
run17,f35f96a,whole sign-off of the fourth ECO round (SIGNOFF PASS: 28 passed; own checks pass),55170,0.023,0,0.100,0,clean,1626180,52.90
run17,6f895dc,BIST window on base_eco4 (power and ir only): 155.31 mW; IR 0.421%; current density 35.1%,55170,,,,,,,
run19,b82db0c,detailed placement (placement checks: func),,-0.714,-3.751,-0.708,,,,47.99
run19,b82db0c,global route (own OpenSTA on the guides),,-1.669,-91.7,,0,,,
run19,b82db0c,detailed route (sign-off parasitics at the first ECO round's start),,-2.922,-15.941,-0.408,0,0,,
run18,93bc235,detailed placement (placement checks: func),55170,-4.482,-2277.817,-0.708,,,,47.94
run18,93bc235,global route (own OpenSTA on the guides),55170,-1.849,-127.0,,0,,,
run18,93bc235,finished GDS (make signoff from a clean clone; base_eco4 6_final.odb equal to run 17's; sign-off stopped),55170,,,,0,0,,
run19,b82db0c,third ECO round (sign-off parasitics in: +0.153 / hold +0.028; own extraction x1.2 out),,-0.079,,0.080,0,0,,
run19,b82db0c,fourth ECO round (sign-off parasitics in: +0.153 / hold +0.102; own extraction x1.2 out; no GDS or sign-off recorded),,-0.079,,0.079,0,0,,
run22,094419f,detailed route before ECO (finished GDS; sign-off drc with the own wide-line deck: 0 markers; M5.e notches filled),,,,,,0,,
run22,094419f,second ECO round (GDS streamed and finished apart from the run; own wide-line deck alone: 0 markers; kit decks not run),,,,,,,,
run23,bf44963,fourth ECO round of run 22's routed database; finished GDS; sign-off PASS (28 passed; own wide-line deck 0 markers),55170,0.154,0,0.102,0,0,1626417,52.90
