run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
r01,floorplan (failed),,,,,,19235,53.0,r01_floorplan_edge.rst
r02,global placement (failed),,,,,,19682,53.0,r02_place_constraints.rst
r03,detailed placement (failed),,,,,,13150,52.9,r03_partial_blockage.rst
r04,detailed placement,-0.441,-157.200,-0.012,,,16207,53.2,r04_channel_pockets.rst
r05,detailed placement,-0.357,-22.053,-0.013,,,16682,53.2,r05_pipelined_paths.rst
r06,detailed placement,-0.454,-106.293,-0.013,,,16180,53.2,r06_placed.rst
r07,checks on faulty inputs,,,,,,,,r07_checks_on_faults.rst
r08,detailed placement (CI),,,,,,,,r08_runtime.rst
r09,detailed placement with setup repair,0.000,0.000,0.011,,,16504,53.0,r09_place_repair.rst
r10,clock tree with setup and hold repair,0.000,0.000,-0.103,,,18918,57.1,r10_first_tree.rst
r11,clock tree with HB hold buffers,0.000,0.000,-0.030,,,18513,,r11_hold_cells.rst
r12,global route (repair stalled; rerun without it),,,,0,,18513,,r12_global_route.rst
r13,detailed route (stopped after the first pass),,,,,30886,18513,,r13_detailed_route.rst
r14,routed GDS and the whole sign-off run,-0.062,-2.501,-0.038,0,1,18739,56.5,r14_routed.rst
r15,clock tree trials on r14's placement,,,,,,,,r15_tree_trials.rst
r16,grid and bump sites on r14's layout (placed and routed copies),,,,0,,,,r16_grid.rst
r17,routed-database repair on a copy of r14 (changed nets unrouted),0.0001,0.000,-0.007,,,,,r17_timing.rst
r18,global route of the changed flow (flow timing after the tree),0.00004,,-0.053,0,,,,r18_new_tree.rst
r19,scan enable tree on r14's placement,,,,,,,,r19_scan_enable.rst
r20,global route of the rebuilt flow and of M2 at 0.50 (flow timing),-0.0645,,-0.031,0,,,,r20_rebuild_m2.rst
r21,detailed route of the changed flow and whole sign-off (router's layout unrepaired),-0.0935,-2.745,-0.0445,0,60865 unjudged in 129 windows,,,r21_routed.rst
r22,tree and global route with the port pass reading nearest pins (flow timing),-0.0629,-3.612,-0.0301,0,,,,r22_port_pass.rst
r23,repair stage on r21's routed database (trials; detailed route not finished),,,,,5599 / 1418 after passes 0 / 1,,,r23_repair_routed.rst
r23,repair on r21's routed database with every net routed again; whole sign-off,-0.0822,-2.377,-0.0108,0,1 router marker; 60655 unjudged in 129 windows,,,r23_repair_routed.rst
r24,repair on global routes in the flow; r22 tree (flow timing),0.0067,0.000,0.0081,0,,,,r24_grt_repair.rst
r25,detailed route of r22 tree after the repair on global routes; whole sign-off,-0.0422,-0.655,-0.0095,0,1 router marker; 60836 unjudged in 129 windows,18571.9,56.58,r25_routed.rst
r26,repair on r25 routed database with changed nets estimated (flow timing; detailed route stopped in pass 2 by the session end),0.0009,0.000,0.0055,0,,,,r26_routed_repair.rst
r27,tree and repair on global routes with SLVT in the setup repair (flow timing after hold patch round 1; stage stopped by a crash; no detailed route),0.0267,0.000,-0.0095,0,,,,r27_slvt_grt.rst
r28,detailed route of the SLVT flow (acb9ed9) after the repair on global routes; whole sign-off (SIGNOFF OPEN with the new pending list),-0.0357,-0.070,-0.0072,0,0 router markers; 62370 unjudged in 129 windows,19063.7,57.02,r28_routed.rst
r29,trial: every register clock gate balanced to the core mean at the tree (r27 placement; tree stage and global routes without repair; not adopted),-0.0756,-5.379,-0.0515,0,,,,r29_gate_balance.rst
r30,late change (make eco) on r28 layout: patch 5 added 13 removed; ECO detailed route at 4 threads stopped in pass 1,,,,,1209 after pass 0,,,r30_eco_on_r28.rst
r31,repair on the routed database (make repair MSP_ROUTE_ECO=1) on r28 layout; whole block routed again; whole sign-off (SIGNOFF FAIL on stale hold rows; OPEN classes slack and electrical),-0.0270,-0.034,0.0026,0,0 router markers; 61792 unjudged in 129 windows,19067.2,57.40,r31_routed_repair.rst
r32,late change (make eco) on r31 layout: patch 5 added 13 removed; whole block routed again from guides; whole msp_eco sign-off (SIGNOFF OPEN),-0.0208,-0.025,0.0023,0,0 router markers,,,r32_eco_on_r31.rst
r33,repair on the routed database with the long clock net split (flow/clock_split.tcl) and a 15% slew margin on r28 layout; whole block routed again; whole sign-off (SIGNOFF FAIL on stale rows; open class electrical: slew at SS),0.0019,0.000,0.0039,0,0 router markers; 61629 unjudged in 129 windows,19089.5,57.43,r33_clock_split.rst
r34,late change (make eco) on r33 layout: patch 5 added 13 removed; whole block routed again from guides; whole msp_eco sign-off (SIGNOFF FAIL on stale rows; open class electrical: slew at SS),0.0033,0.000,0.0047,0,0 router markers; 61901 unjudged in 129 windows,,57.43,r34_eco_on_r33.rst
r35,changed RTL; route stage then repair on the routed database with the clock edits (flow/route_clock.tcl); fix stage not applied (MSP_ROUTE_FIX=0: its route left two M2 shorts and then unrouted nets); whole sign-off (SIGNOFF FAIL: setup at SS; electrical: slew at SS and one output capacitance),-0.0160,-0.097,0.0000,0,0 router markers; 60942 unjudged in 129 windows,18943.5,57.19,r35_rtl_change.rst
r36,fix stage on r35's repaired database (slew buffers and setup and hold repair; kept nets over new cells routed again); whole sign-off (SIGNOFF FAIL: one output capacitance; rtl check failed under load; stale pending rows),0.0003,0.000,0.0032,0,0 router markers,18945,57.2,r36_fix_stage.rst
r37,fix stage with capacitance pins within 2% of their limit; flow extraction only (setup -2.8 ps at SS; no slew or capacitance pin over); no sign-off run,-0.0028,,0.0036,0,0 router markers,,57.2,r36_fix_stage.rst
r38,r37 then threshold swaps on the fix stage's extraction (flow/route_swap.tcl; 14 cells); whole sign-off four times (second and third SIGNOFF FAIL on record alone: runs/signoff.csv held r35 figures; fourth with --record: SIGNOFF PASS),0.0111,0.000,0.0037,0,0 router markers; 60995 unjudged in 129 windows,18945,57.2,r36_fix_stage.rst
r39,late change (make eco) on r38 layout: patch 5 added 12 removed; only the 25 changed nets routed with every other wire FIXED; whole msp_eco sign-off with --record (SIGNOFF FAIL on r34's stale slew rows alone; rows removed),0.0111,0.000,0.0032,0,0 router markers; 61007 unjudged in 129 windows,18944.8,57.19,r39_eco_on_r38.rst
