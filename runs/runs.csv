run,commit,level,netlist,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
r01,uncommitted,mtp_sector,development RTL,power grid (failed),,,,,,846490,14661,PDN-0179 with Metal5 straps over the logic
r02,3df2a67,mtp_sector,development RTL,placement,-0.667,-1.926,-0.743,0.099,,299539,16829,Metal5 straps in the bank grid only
r03,3df2a67,mtp_sector,development RTL,placement (failed),,,,0.099,,,,check_setup: scan_in and scan_out ends unconstrained under the func constraints
r04,aaf59ec,mtp_sector,development RTL,placement,-0.715,-2.497,-0.841,0.099,,301655,17091,func constraints with scan port delays added in a local copy
r05,cd4a3eb,mtp_sector,RTL fcd4665,synthesis,,,,,,866708,16310,2714 registers; area with the four banks
r05,cd4a3eb,mtp_sector,RTL fcd4665,placement,0.466,0.000,-0.435,0.0995,,320788,18907,ideal clocks; 55.3 % utilization; floorplan check and equivalence pass
r05,cd4a3eb,mtp_top,RTL f6f78ad,floorplan,,,,,,389246,4580,1171 registers; area with the two readout buffers; sector as a black box
r06,f98d46c,mtp_sector,RTL of f98d46c,synthesis,,,,,,865255,16304,2714 registers; constraints of 7c5bf38 (result outputs 6.0 ns)
r06,f98d46c,mtp_sector,RTL of f98d46c,placement,0.442,0.000,-0.443,0.0984,,321795,18975,ideal clocks; 55.3 % utilization; bank read +0.61 ns; grant +4.90 ns
r06,f98d46c,mtp_top,RTL of f98d46c,floorplan,,,,,,391491,4858,1171 registers; 3067.20 x 2918.16 um
r10,f570eb1,mtp_sector,RTL of f98d46c,clock tree,0.341,0.000,0.101,,,333490,,bank lead 0.675-0.706 ns at slow; placement estimates; 259 hold buffers
r11,e2b51b5,mtp_sector,RTL of f98d46c,routed (sign-off),0.988,0.000,0.087,0,0,339082,20179,first route; sign-off fails electrical (23 unbuffered ports) and gatesim
r12,0126bad,mtp_sector,RTL of f98d46c,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,port buffers; tie cells; mode-tree slew repair; OPEN on gatesim only
r13,53be84e,mtp_sector,RTL of f98d46c,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,SIGNOFF PASS with testbench 3cbffa8; recorded
r14,85ed73b,mtp_sector,RTL of f98d46c,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,clean clone rebuilt from RTL to GDS and views by make (29 s) then a whole sign-off run: SIGNOFF PASS; same figures as r13
r50,e830787,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,make signoff in a clean clone: rebuilt from RTL to GDS; SIGNOFF PASS (28 passed); RTL freeze
r50,e830787,mtp_top,RTL of a612ac6,routed (sign-off),0.496,0.000,0.110,0,0,149142,10151,make signoff in a clean clone: SIGNOFF PASS (30 passed) and all 8 project checks pass; 27 min 22 s in all
r51,0582808,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,whole run with --record; power over the sustained run alone (41.2 mW); SIGNOFF PASS (29 passed)
r51,0582808,mtp_top,RTL of a612ac6,routed (sign-off),0.450,0.000,0.104,0,2,143566,9584,whole run with --record; TopMetal2 tap pins; FAIL on Slt.c.TM2 (pin merged with a strap 32.96 um wide); fixed by 28 um pins at ecaeb7c
r52,3456ac8,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,make signoff in a clean clone: SIGNOFF PASS (29 passed)
r52,3456ac8,mtp_top,RTL of a612ac6,routed (sign-off),0.450,0.000,0.104,0,0,143566,9584,make signoff in a clean clone: SIGNOFF PASS (30 passed); 10 project checks and the reports pass; 29 min 43 s
r53,3456ac8,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,release run in the r52 clone: SIGNOFF PASS (29 passed); extra DRC rules left out above 10000 cells
r53,3456ac8,mtp_top,RTL of a612ac6,routed (sign-off),0.450,0.000,0.104,0,0,143566,9584,release run in the r52 clone: SIGNOFF PASS (30 passed)
r54,82e09c7,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,release 1.0: make signoff in a clean clone: SIGNOFF PASS (29 passed)
r54,82e09c7,mtp_top,RTL of a612ac6,routed (sign-off),0.450,0.000,0.104,0,0,143566,9584,release 1.0: make signoff: SIGNOFF PASS (30 passed); 10 project checks and the reports pass; 31 min 16 s; make handoff 26 files
r55,82e09c7,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,release 1.0: release run in the r54 clone: SIGNOFF PASS (29 passed); extra DRC rules left out above 10000 cells; 4 min 28 s
r55,82e09c7,mtp_top,RTL of a612ac6,routed (sign-off),0.450,0.000,0.104,0,0,143566,9584,release 1.0: release run in the r54 clone: SIGNOFF PASS (30 passed) with the extra DRC rules; 9 min 25 s
r56,3914331,mtp_sector_eco1,patched RTL of 3914331,routed (sign-off),1.008,0.000,0.096,0,0,339955,20164,first whole run of the ECO sector: SIGNOFF PASS (31 passed); its figures recorded in runs/signoff.csv with --record
r56,3914331,mtp_top_eco1,patched RTL of 3914331,routed (sign-off),0.405,0.000,0.104,0,0,143566,9584,first whole run of the ECO top: SIGNOFF PASS (32 passed); its figures recorded in runs/signoff.csv with --record
r57,264cc38,mtp_sector_eco1,patched RTL of 3914331,routed (sign-off),1.008,0.000,0.096,0,0,339955,20164,make signoff in a clean clone: all four configurations SIGNOFF PASS; 25 of 26 steps passed: release 1.1's power reports failed on a run that records two DEF files; 53 min 28 s
r57,264cc38,mtp_top_eco1,patched RTL of 3914331,routed (sign-off),0.405,0.000,0.104,0,0,143566,9584,make signoff in a clean clone: SIGNOFF PASS (32 passed); figures equal to r58
r58,6397824,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,release 1.1's make signoff: release 1.0 rebuilt: SIGNOFF PASS (30 passed); figures equal to r54
r58,6397824,mtp_top,RTL of a612ac6,routed (sign-off),0.450,0.000,0.104,0,0,143566,9584,release 1.1's make signoff: release 1.0 rebuilt: SIGNOFF PASS (31 passed); figures equal to r54
r58,6397824,mtp_sector_eco1,patched RTL of 3914331,routed (sign-off),1.008,0.000,0.096,0,0,339955,20164,release 1.1: make signoff in a clean clone: SIGNOFF PASS (31 passed); frozen and goals pass; 26 of 26 steps passed; 56 min 58 s
r58,6397824,mtp_top_eco1,patched RTL of 3914331,routed (sign-off),0.405,0.000,0.104,0,0,143566,9584,release 1.1: make signoff: SIGNOFF PASS (32 passed); flat setup +0.414 ns; make handoff 26 files for each release
r59,6397824,mtp_sector_eco1,patched RTL of 3914331,routed (sign-off),1.008,0.000,0.096,0,0,339955,20164,release 1.1: release run in the r58 clone: SIGNOFF PASS (31 passed); extra DRC rules left out above 10000 cells; 4 min 30 s
r59,6397824,mtp_top_eco1,patched RTL of 3914331,routed (sign-off),0.405,0.000,0.104,0,0,143566,9584,release 1.1: release run in the r58 clone: SIGNOFF PASS (32 passed) with the extra DRC rules; 9 min 25 s
r60,uncommitted,mtp_sector_spares,patched RTL of 3914331,routed (sign-off),0.993,0.000,0.096,0,0,345616,20684,first whole run of the spare sector on the working build: SIGNOFF FAIL on goals (cells_added 494 against 520 set from 20 cells a group; the figure counts no diodes) and on the frozen clock tree before the spare flops were listed; figures recorded with --record
r60,uncommitted,mtp_top_spares,patched RTL of 3914331,routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,first whole run of the spare top: SIGNOFF FAIL on goals (cells_added 513 against 540) and levels (the sector's report of r60 said FAIL); figures recorded with --record
r61,c8df0f1,mtp_sector,RTL of a612ac6,routed (sign-off),1.056,0.000,0.094,0,0,339024,20062,release 1.2's make signoff: release 1.0 rebuilt: SIGNOFF PASS (30 passed); figures equal to r54
r61,c8df0f1,mtp_top,RTL of a612ac6,routed (sign-off),0.450,0.000,0.104,0,0,143566,9584,release 1.2's make signoff: release 1.0 rebuilt: SIGNOFF PASS (31 passed); figures equal to r54
r61,c8df0f1,mtp_sector_eco1,patched RTL of 3914331,routed (sign-off),1.008,0.000,0.096,0,0,339955,20164,release 1.2's make signoff: release 1.1 rebuilt: SIGNOFF PASS (31 passed); figures equal to r58
r61,c8df0f1,mtp_top_eco1,patched RTL of 3914331,routed (sign-off),0.405,0.000,0.104,0,0,143566,9584,release 1.2's make signoff: release 1.1 rebuilt: SIGNOFF PASS (32 passed); figures equal to r58
r61,c8df0f1,mtp_sector_spares,patched RTL of 3914331,routed (sign-off),0.993,0.000,0.096,0,0,345616,20684,"release 1.2: make signoff in a clean clone: SIGNOFF PASS (31 passed); frozen and goals pass; 26 groups, 520 spare cells, worst distance 226.97 um; 41 of 41 steps passed; 1 h 42 min"
r61,c8df0f1,mtp_top_spares,patched RTL of 3914331,routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,"release 1.2: make signoff: SIGNOFF PASS (32 passed); 27 groups, 540 spare cells, worst distance 222.68 um; flat setup +0.413 ns; make handoff 26 files for each release"
r62,c8df0f1,mtp_sector_spares,patched RTL of 3914331,routed (sign-off),0.993,0.000,0.096,0,0,345616,20684,release 1.2: release run in the r61 clone: SIGNOFF PASS; 6 min 11 s; extra DRC rules left out above 10000 cells
r62,c8df0f1,mtp_top_spares,patched RTL of 3914331,routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,release 1.2: release run in the r61 clone: SIGNOFF PASS; 8 min 32 s; extra DRC rules left out above 10000 cells (10124 with the spares)
r63,f8fb6ae,mtp_sector_eco2,doubly patched RTL of eco/empty_veto.patch,routed (sign-off),0.985,0.000,0.096,0,0,345616,20684,release 1.3: make signoff in a clean clone: SIGNOFF FAIL on size; equiv; gatesim; record (the build missed the doubly patched synthesis); 56 of 58 steps passed; every project check of four releases passed; 2 h 15 min
r63,f8fb6ae,mtp_top_eco2,patched RTL (top unchanged),routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,release 1.3: make signoff: SIGNOFF FAIL on levels (the sector's report); frozen and goals open on tool rows; flat setup +0.413 ns
r64,50ccd9b,mtp_sector_eco2,doubly patched RTL of eco/empty_veto.patch,routed (sign-off),0.985,0.000,0.096,0,0,345616,20684,release 1.3: whole run again in the r63 clone at the release commit: SIGNOFF PASS (31 passed); frozen base layers and goals pass; 93 nets rerouted; 16 min 41 s
r64,50ccd9b,mtp_top_eco2,patched RTL (top unchanged),routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,release 1.3: whole run again: SIGNOFF OPEN (30 passed); frozen and goals open on tool rows (top DEF equal to release 1.2's); 13 min 13 s
r65,50ccd9b,mtp_sector_eco2,doubly patched RTL of eco/empty_veto.patch,routed (sign-off),0.985,0.000,0.096,0,0,345616,20684,release 1.3: release run: SIGNOFF PASS; 8 min 13 s
r65,50ccd9b,mtp_top_eco2,patched RTL (top unchanged),routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,release 1.3: release run: SIGNOFF FAIL on frozen and goals (tool rows); 11 min 22 s
r66,8a2ba7a,all release 1 levels,as released,routed (sign-off),,,,,,,,release 1.3 whole run stopped: lock failed on every configuration (release 2.0's limits were not yet copied into signoff/)
r69,facb875,mtp_sector_rev2,triply patched RTL,routed (power only),0.300,0.000,0.098,4,0,339211,20040,release 2.0 attempt 1: gates copied per cluster of eight and recovery at 0.40 ns: 40.41 mW; clock network 3.97 mW; flow figures for timing
r70,facb875,mtp_sector_rev2,triply patched RTL,routed (power only),0.081,0.000,0.103,,0,342105,20584,release 2.0 attempt 2: gates whole at their registers' centre: 39.31 mW; clock network 2.82 mW; flow figures for timing
r71,facb875,mtp_sector_rev2,triply patched RTL,routed (power only),0.077,0.000,0.139,,0,342085,,release 2.0 attempt 3: gates whole and recovery at 0.80 ns: 39.22 mW; a margin of 1.20 ns also left +0.083 ns (flow only)
r72,facb875,mtp_sector_rev2,triply patched RTL,routed (power only),0.362,0.000,0.102,,0,339848,,release 2.0: gates whole and no recovery: 39.17 mW; chosen (commit 2e12b0b)
r67,0233466,mtp_sector_eco2,doubly patched RTL of eco/empty_veto.patch,routed (sign-off),0.985,0.000,0.096,0,0,345616,20684,release 1.3 whole run in a clean clone with the lock beside it: 57 of 58 steps; all release 1.0 to 1.2 configurations and mtp_sector_eco2 SIGNOFF PASS; 2 h 26 min
r67,0233466,mtp_top_eco2,patched RTL (top unchanged),routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,"release 1.3 whole run: SIGNOFF OPEN on its two tool rows (frozen and goals, tried again); flat setup +0.413 ns; power 180.73 mW"
r68,0233466,mtp_sector_eco2,doubly patched RTL of eco/empty_veto.patch,routed (sign-off),0.985,0.000,0.096,0,0,345616,20684,release 1.3 release run: SIGNOFF PASS
r68,0233466,mtp_top_eco2,patched RTL (top unchanged),routed (sign-off),0.404,0.000,0.104,0,0,149445,10124,release 1.3 release run: SIGNOFF FAIL on frozen and goals (tool rows)
r73,4f914d0,mtp_sector_rev2,triply patched RTL,routed (sign-off),0.282,0.000,0.101,,0,339848,20474,release 2.0 first sign-off: SIGNOFF FAIL on rtl (tool) mutants (tool) and goals; 39.17 mW; project checks: reset-outputs and flat timing (hold -0.082 ns at slow) failed
r73,4f914d0,mtp_top_rev2,triply patched RTL,routed (sign-off),0.513,0.000,0.101,,0,,9985,release 2.0 first sign-off: SIGNOFF FAIL on levels and goals; 171.16 mW
r74,4f914d0,all release 2.0 levels,triply patched RTL,sign-off (stopped),,,,,,,,clean-clone make signoff stopped during the sector's DRC once r73's checks had failed
r76,316bb9c,mtp_sector_rev2,triply patched RTL,routed (sign-off),1.047,0.000,0.100,,0,342408,20563,"release 2.0 after the chain-end fix: SIGNOFF OPEN (mutants and rtl on tool rows, power goal); 39.23 mW"
r76,316bb9c,mtp_top_rev2,triply patched RTL,routed (sign-off),0.599,0.000,0.110,,0,,,"release 2.0 after the top tree fix: SIGNOFF OPEN (levels, power goal); 171.64 mW; flat setup +0.599 ns and hold +0.178 ns at slow"
r77,fbf6d3f,mtp_sector_rev2,triply patched RTL,routed (sign-off),1.047,0.000,0.100,,0,342408,20563,release 2.0 make signoff in a clean clone with the lock beside it: SIGNOFF OPEN (mutants and rtl on tool rows; power goal 39.23 mW); 13 project checks pass; 43 min 29 s
r77,fbf6d3f,mtp_top_rev2,triply patched RTL,routed (sign-off),0.599,0.000,0.110,,0,,,release 2.0 make signoff: SIGNOFF OPEN (levels and power goal 171.64 mW); figures equal r76's
r78,316bb9c,mtp_sector_rev2,triply patched RTL,routed (sign-off),1.047,0.000,0.100,,0,342408,20563,release 2.0 release run on the working build: SIGNOFF FAIL on mutants rtl and goals (pending rows)
r78,316bb9c,mtp_top_rev2,triply patched RTL,routed (sign-off),0.599,0.000,0.110,,0,,,release 2.0 release run on the working build: SIGNOFF FAIL on levels and goals (pending rows)
r79,a828c8a (working tree),mtp_sector_rev2,release 2.1 RTL,RTL (sign-off rtl only),,,,,,,,release 2.1: counters as registers of each lane's scope; sign-off's rtl check reads the gated sector: PASS 7 of 7
r80,631e1ac (working tree),mtp_sector_rev2,release 2.1 RTL,routed (flow),,,,0,,,,both rev2 levels laid out again by make in about 2 min; check stages and frozen pins pass
r81,631e1ac (working tree),mtp_sector_rev2,release 2.1 RTL,routed (sign-off mutants),,,,,,,,mutants 27 of 30 (90 %) and control 18 of 20 (90 %); survivors 3 and 23 of release 2.0 proved equivalent
r82,e3f720f (working tree),mtp_sector_rev2,release 2.1 RTL,routed (sign-off),0.147,0.000,0.101,,0,,,whole run: SIGNOFF FAIL on record (release 2.0's figures) with the power goal open
r83,e3f720f (working tree),mtp_top_rev2,release 2.1 RTL,routed (sign-off),0.594,0.000,0.109,,0,156601,,whole run: SIGNOFF FAIL on record; flat timing hold at fast -0.047 ns (ttc_accept to u_readout.pending)
r84,e3f720f (working tree),mtp_top_rev2,release 2.0 bench,RTL (bench with buffer pins dumped),,,,,,,,fault 26: 5010 writes and 5010 reads of each buffer in 15030 edges; sign-off weights MEN WEN REN as independent pins (3.48 mW against 5.97 mW counted)
r85,e3f720f (working tree),mtp_top,releases 1.2 1.3 2.0,routed (own grid solves),,,,,,,,make buffer-current: corrected top 185.5 185.7 176.6 mW; VDD rail sum at 1.25 times 1.060 1.060 1.035 %; own solves equal sign-off's to 0.00 %
r86,e3f720f (working tree),mtp_top,bad inputs,,,,,,,,,make buffer-current-bad: eight broken inputs refused with their own messages
r87,631e1ac (working tree),mtp_top_deep,trial netlist,routed (flow),0.829,0.000,0.337,0,,,,release 3.0 top on release 1.3's synthesis with the 1024x64: read registers placed at the pins
r88,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,check (failed),0.847,0.000,0.319,0,,,,buffer lead 1.06 ns after routing against 0.80 +/- 0.20
r89,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,check (failed),0.784,0.000,0.319,0,,,,tree built short of the lead: lead still 1.01 ns; trim after the repair
r90,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off slack),0.526,0.000,0.104,0,,,,lead trimmed in the ECO stage; sector pins 1.59 ns ahead against 1.38 in release 1.3
r91,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,ECO (failed),,,,0,,,,a delay cell per sector trim step swings the pins 0.33 to 0.42 ns; trim by buffers one way
r92,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off slack),0.532,0.000,0.024,0,,,,sector trim by sg13g2_buf_2; hold repaired again after it
r93,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off slack),0.531,0.000,0.081,0,,,,repair after the trim
r94,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off slack),0.531,0.000,0.056,0,,,,repair by OpenROAD's commands at a hold margin of 0.10 ns
r95,631e1ac (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off slack),0.531,0.000,0.104,0,,10247,,hold margin 0.15 ns after the trim; 128 repair buffers still on the read paths
r96,e3f720f (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off slack),0.348,0.000,0.081,0,,150684,10187,repair buffers taken off the read paths; worst setup now the sector acknowledge into the register file
r97,3bd2aae (working tree),mtp_top_rev2,release 2.1 RTL,routed (slack only),0.584,0.000,0.113,,0,160772,11262,sector pins trimmed to the sector's 1.232 ns insertion then repaired on every path: 619 buffers; repair made conditional
r98,09fba82 (working tree),mtp_sector_rev2,release 2.1 RTL,routed (sign-off),0.147,0.000,0.101,,0,338986,20450,release 2.1 sector: SIGNOFF OPEN (power goal 39.16 mW); figures recorded
r99,09fba82 (working tree),mtp_top_rev2,release 2.1 RTL,routed (sign-off),0.594,0.000,0.074,,0,156673,10798,release 2.1 top with each sector pin trimmed by two buffers: SIGNOFF OPEN (levels and power goal 171.68 mW); flat hold at fast +0.099 ns; every project check passes
r100,bd42058 (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off),0.348,0.000,0.081,0,0,150684,10187,whole run: SIGNOFF FAIL on design alone (512x64 missing from the macros; 15 bench runs against 12); DRC LVS equiv rtl frozen levels goals pass; 183.32 mW
r101,3bd2aae (working tree),mtp_top_deep,release 3.0 RTL,RTL (sign-off bench),,,,,,,,design bench coverage mutants with twelve runs: pass; coverage 99.52 %; mutants 96.7 % and 90 %
r102,3bd2aae (working tree),mtp_top_deep,release 3.0 RTL,routed (own grid solves),,,,,,,,make buffer-current: 190.21 mW corrected; VDD rail sum 1.062 %; current density 29.0 %
r103,07adbac (working tree),mtp_top_rev2,release 2.1 RTL,routed (own grid solves),,,,,,,,make buffer-current on runs r98 r99: 176.65 mW corrected; VDD rail sum 1.053 %
r104,07adbac (working tree),mtp_top_deep,release 3.0 RTL,routed (sign-off),0.348,0.000,0.081,0,0,150684,10187,whole run with full_queue among the twelve bench runs: SIGNOFF PASS (31 passed); figures recorded
r106,f73c0fd,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME: ci: every step passed; 1160 s while make signoff ran beside it
r105,f73c0fd,mtp_top_deep,release 3.0 RTL,routed (sign-off),0.348,0.000,0.081,0,0,150684,10187,make signoff in a clean clone with the lock beside it (74 min 54 s): SIGNOFF PASS with r104's figures; release 1.3's sector PASS; 16 project steps pass on release 3.0
r105,f73c0fd,mtp_sector_rev2,release 2.1 RTL,routed (sign-off),0.147,0.000,0.101,,0,338986,20450,make signoff: SIGNOFF OPEN (power goal) with r98's figures
r105,f73c0fd,mtp_top_rev2,release 2.1 RTL,routed (sign-off),0.594,0.000,0.074,,0,156673,10798,make signoff: SIGNOFF OPEN (levels and power goal) with r99's figures; 14 project steps pass on release 2.1
r105,f73c0fd,mtp_top_deep,release 3.0 RTL,routed (sign-off --release),0.348,0.000,0.081,0,0,150684,10187,release run in the same clean clone: SIGNOFF PASS (32 passed; 553 s); make handoff PASS with 26 files
r107,fa2d40c,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME on the final documents: ci: every step passed; 1066 s
r108,d5578d2,mtp_top (release 1.3 RTL),release 1.3 RTL,simulation (lane fill),,,,,,,,make lane-fill seed 1: 6000 mixes in 1795565 core edges; lane 0 full 0 edges; lane 1 full 191 edges; lane-fill-bad: bank held 12 edges fills lane 0 in every sector
r109,d5578d2,mtp_sector_rev2,release 2.1 RTL,simulation (bench),,,,,,,,release 2.1 bench with full_queue after the gate monitors: 21 runs pass in both simulators; rev2-full-queue-bad fails on a stuck FULL1 counter
r110,d5578d2,mtp_top_deep,release 3.0 RTL,GDS (strict antenna deck),,,,,,,,strict antenna deck on release 3.0's top GDS: 0 markers over 200 (638 s); worst metal ratio 199.96 from the half-limit run
r111,0dc5828 to abe9953,mtp_sector_speed,release 1.3 RTL at 7.5606 ns,routed (flow),0.492,0.000,0.097,81,0,347735,21301,release 4.0 sector: five placements judged at global route (placer alone +0.571; lane regions of 800 um with read registers at their pins +0.786 chosen); final flow figures after the hold padding of the candidate inputs the region removal and the diode
r112,9eb8e77 (working tree),mtp_sector_speed,release 1.3 RTL at 7.5606 ns,routed (sign-off),0.706,0.000,0.091,,0,,,first sector sign-off: FAIL on parasitics (spare_g11_tie2 open in extraction) and bench (veto_all aim at a core edge); second pass FAIL on the record check alone
r113,ba8b594 (working tree),mtp_top_speed,release 1.3 RTL at 7.5606 ns,routed (flow),0.737,0.000,0.117,,0,150305,10148,release 4.0 top: spare group 05 without room in the port strip (34 hold cells) until the sector padded its candidate inputs; trim by sg13g2_buf_1 within 0.15 ns; regions removed after placement
r114,1ba41e4,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME: ci: every step passed in 21 min 56 s with a sign-off beside it (over the 20 min aim)
r115,abe9953 (working tree),mtp_sector_speed,release 1.3 RTL at 7.5606 ns,routed (sign-off),0.341,0.000,0.106,,0,347735,21301,release 4.0 sector sign-off --record: SIGNOFF PASS 30 passed; 46.21 mW; drop 0.21/0.18 %; mutants 93.3 and 95 %
r116,abe9953 (working tree),mtp_top_speed,release 1.3 RTL at 7.5606 ns,routed (sign-off),0.532,0.000,0.110,,0,150305,10148,release 4.0 top sign-off --record: SIGNOFF PASS 31 passed; 202.88 mW (208.34 counted); drop 0.57/0.71 %; mutants 96.7 and 90 %
r117,8640c9e (working tree),mtp_top_speed,release 1.3 RTL at 7.5606 ns,routed (project checks),0.341,0.000,0.110,,,,,release 4.0 project checks on the working build: all pass; flat +0.341/+0.110 ns; rail sums 1.265/1.110 % with counted buffer power; density 49.4 % at 1.25 times; lead report PASS at both levels
r119,8640c9e,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME beside make signoff (r118): ci: every step passed in 22 min 24 s with the groups in sequence
r120,484bb39,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME beside make signoff (r118): ci: every step passed in 17 min 58 s with the groups two at a time
r118,8640c9e,all release 4.0 3.0 and 2.1 levels,clean clone (empty build),sign-off (make signoff),,,,,,,,"make signoff RUN=r118 in a clean clone with an empty build and the lock beside it: 2 h 29 min; SIGNOFF PASS on both release 4.0 levels and on release 3.0; release 2.1 OPEN on its pending rows; 50 passed 3 failed (release 2.1 buffer-current could not run: rev2-src not built, now in the build list); --release PASS on both speed levels; make handoff RELEASE=4.0 PASS 26 files"
r121,944dc4d,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME alone: ci: every step passed in 15 min 36 s with the groups two at a time
r122,c7ebc08,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME after the disk was freed: ci: every step passed in 15 min 38 s; the submission's CI before it had failed after 819 s on a full /tmp
r123,d210902,mtp_top_eco2,release 1.3 RTL,lane-fill search,,,,,,,,make lane-fill in the four-state simulator on two threads: seed 1 6000 mixes 1795565 edges lane 0 never full lane 1 full at 191 edges (run r108's lines) in 6 s; lane-fill-bad every bad case fails
r124,c7ebc08,mtp_top_eco2,release 1.3 layouts,sign-off (--only frozen),,,,,,,,frozen tool row tried again with sign-off 1.6d: same stop (frozen.start is the final layout itself)
r125,uncommitted,mtp_sector_speed and mtp_top_speed,release 1.3 RTL at 7.5606 ns,sign-off (--only bench coverage mutants),,,,,,,,full_queue appended to the design files: design check fails (13 runs at most 12); sector mutants 29/30 and 20/20 (survivor 16)
r126,76075e1,mtp_sector_speed and mtp_top_speed,release 1.3 RTL at 7.5606 ns,sign-off (--only bench coverage mutants),,,,,,,,full_queue as an extra bench: PASS; sector coverage 100/100 % mutants 96.7/100 % (survivor 16); top 99.76/99.73 % and 96.7/90 % (survivors 20 96 109)
r127,76075e1,mtp_top_speed,release 1.3 RTL at 7.5606 ns,four-state probes (not committed),,,,,,,,mutant 109: clear's performing edge open within 18-19 core edges; no full event at a clear's edge over 600 clears; no port-level test can show it
r128,e093311,mtp_sector_speed,release 1.3 RTL at 7.5606 ns,sign-off (whole),0.341,0.000,0.106,,,,,SIGNOFF PASS 31 passed with the full_queue extra bench in 761 s; 46.21 mW
r128,e093311,mtp_top_speed,release 1.3 RTL at 7.5606 ns,sign-off (whole),0.532,0.000,0.110,,,,,SIGNOFF PASS 32 passed with the full_queue extra bench in 630 s; 202.88 mW
r130,8ac756b (working tree),mtp_sector_rev2 and mtp_top_rev2,release 2.1 RTL,sign-off (--only bench coverage mutants),,,,,,,,full_queue from release 1.3's bench as an extra bench: sector mutants 28/30 and 18/20 (14 caught; survivors 7 16 93 97) coverage 100/97.24 %; top 29/30 and 20/20 (survivor 20)
r131,44173ed,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME beside make signoff (r129): ci: every step passed in 11 min 43 s with five groups three at a time and release 2.1's extra bench
r129,e093311,all release 4.0 3.0 and 2.1 levels,clean clone (empty build),sign-off (make signoff),,,,,,,,"make signoff RUN=r129 in a clean clone with an empty build and the lock beside it: 2 h 28 min; 51 passed 2 failed (release 2.1 OPEN on its pending rows); SIGNOFF PASS on both release 4.0 levels and release 3.0; --release PASS on both speed levels (326 s, 502 s); make handoff RELEASE=4.0 PASS 26 files; release 4.0 layouts equal the working build's"
r132,d279a1e,all,clean clone,CI (make ci),,,,,,,,.ci/run in a clean clone with an empty HOME alone: ci: every step passed in 10 min 8 s with five groups three at a time
r133,77898f6 (working tree),mtp_top_speed,release 1.3 RTL with the top repair (first TAP version),routed (flow),-2.995,,,,,,,"first repaired top: the fail flags taken without synchronizers under the synchronized done; placement timed u_tap.held_fail D as a core-to-tck path (-0.98 ns) and the check stage stopped at -2.995 ns slow; that version was dropped"
r134,77898f6,mtp_top_speed and mtp_top_deep,release 4.0 and 3.0 RTL with the top repair,routed (flow),0.626,0.000,0.080,,0,154014,10426,"repaired tops with the status filter: 4.0 +0.626/+0.080 ns, 10,426 cells; 3.0 +0.709/+0.135 ns, 10,067 cells, 151,034 um2; pins frozen PASS on both; crossings 12 of 12 on both; scan check FAIL with 40 TAP flops off the chains until listed (ad2117c)"
r135,c5f84c1,all release 4.0 and 3.0 bench runs,release 4.0 and 3.0 RTL with the top repair,bench,,,,,,,,"benches with the repair tests: 4.0 21 of 21 and 3.0 25 of 25 in both simulators; every new test fails on the unrepaired RTL; tap-status-crossing pass on both, tap-status-crossing-bad fails on release 1.3 with captures d3c1e f3b58 eb269 eb5ec"
r136,c5f84c1,mtp_sector_speed,release 1.3 RTL at 7.5606 ns with the top repair in its bench,routed (sign-off),0.341,0.000,0.106,,0,347735,21301,"whole sign-off --record on a rebuilt machine: SIGNOFF PASS 30 passed; figures unchanged; 46.21 mW; coverage 100/100; mutants 29 of 30 and 20 of 20 (survivor 16); 2100 s beside other runs"
r137,c5f84c1,mtp_top_speed,release 4.0 RTL with the top repair,routed (sign-off),0.366,0.000,0.067,,0,154014,10426,"whole sign-off --record: SIGNOFF PASS 31 passed; 202.87 mW; worst setup sector 0 ctl_ack into u_reg_file.access_rdata; worst hold scan_in[12] in func; coverage 99.76/99.74; mutants 96.7 and 90 % (survivors 21 96 109)"
r138,c5f84c1,mtp_top_deep,release 3.0 RTL with the top repair,routed (sign-off),0.335,0.000,0.110,,0,151034,10067,"whole sign-off --record: SIGNOFF PASS 31 passed; 183.25 mW; coverage 99.77/99.74; mutants 96.7 and 90 % (survivors 21 96 109); 1795 s"
r139,c5f84c1 (working tree),mtp_top_speed,release 4.0 RTL with the top repair,routed (project checks),0.341,0.000,0.090,,,,,"release 4.0 project checks on the working build: all 18 pass; flat +0.341/+0.090 ns; rail sums 1.311/1.110 % with counted buffer power; density 36.4 % sign-off 44.8 % counted 56.0 % at 1.25 times (VSS Metal1 at 2650.01 2283.12); buffers lead 0.700/0.699 ns; strict antenna PASS"
r140,b341139 (working tree),mtp_top_deep,release 3.0 RTL with the top repair,routed (project checks),0.345,0.000,0.113,,,,,"release 3.0 project checks on the working build: all 16 pass; flat +0.345/+0.113 ns; buffers lead 0.840/0.833 ns at slow, read path +0.750 ns; rail sums 1.062/0.932 % with counted buffer power; density 30.9 % sign-off, 38.2 % at 1.25 times; MBIST 20,480 march cycles"
r141,b341139 (working tree),mtp_sector_eco2 and mtp_sector_rev2,release 1.3 and 2.1 sectors,routed (sign-off),0.985,0.000,0.096,,0,,,"whole sign-off on the rebuilt machine: mtp_sector_eco2 SIGNOFF PASS 31 passed (16 min); mtp_sector_rev2 SIGNOFF OPEN 30 passed on its power goal row (15 min)"
r142,bd7416d,all,clean clone,CI (make ci),,,,,,,,".ci/run in a clean clone with an empty HOME beside three sign-off runs and two bench builds: ci: every step passed in 31 min 45 s"
r145,b341139 (working tree),mtp_sector_speed and mtp_top_speed,release 4.0 RTL with the top repair,routed (sign-off --release),0.366,0.000,0.067,,0,,,"signoff run --release on the working build: mtp_sector_speed SIGNOFF PASS 31 passed (coverage 99.49/99.26 %; mutants 93.3 and 95 %, survivors 13 16 108; 1343 s); mtp_top_speed SIGNOFF PASS 32 passed (99.53/99.47 %; 96.7 and 90 %, survivors 21 96 109; 1226 s); mtp_top_deep --release stopped to leave the machine to make signoff"
r144,4c0159f,all,clean clone,CI (make ci),,,,,,,,".ci/run in a clean clone with an empty HOME beside make signoff (r143): ci: every step passed in 32 min 3 s"
r143,b341139,all release 4.0 3.0 and 2.1 levels,clean clone (empty build),sign-off (make signoff),,,,,,,,"make signoff RUN=r143 in a clean clone with an empty build and the lock beside it: layouts equal the working build's byte for byte; SIGNOFF PASS on mtp_sector_speed (31) mtp_top_speed (32) mtp_sector_eco2 (31) mtp_top_deep (32); SIGNOFF OPEN on release 2.1's levels as before; first 15 release 4.0 project steps passed; the rest had not finished when recorded"
