run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,notes
synth-01,c36df48,synthesis,-197,-14151,,,,,,16 lanes; 50220 cells flat; wire load by fanout before repair; layout estimate +11 ps
place-01,d8ca98b,detailed placement,-48.4,-1074,-8.0,2161,,,46.9,16 lanes; 378.0 x 191.2 um die; before repair; trial global route overflow in tracks
synth-02,523398f,synthesis,-42.8,-2808,,,,28639,,14 lanes; 48557 cells flat; SLVT 4.7%; wire load by fanout before repair; equivalence proved
bench-01,523398f,bench coverage mutants,,,,,,,,12 runs pass; 600 and 599.9 Mpps; latency 10 and 20; lines 100%; branches 99.0%; mutants 90% and 95% control with 4 survivors
checks-01,523398f,placed netlist checks,,,,,,,,gatesim 24 of 24 on synthesized and placed netlists; crossings 8 of 8; structure found ahb_htrans[0] unread (listed since)
cts-01,a04734d,clock tree,-102.7,-9510.5,-97.1,,,,49.4,16 macros; memory clocks hung on new buffers; hold repair stopped at its buffer limit
route-01,a04734d,global route,,,,4312,,,50,density 0.35; channel mouths open; adjustment 0.25
route-02,a04734d,global route,,,,20,,,50,density 0.35; channel mouths blocked; M4-M7 adjustment 0.10
route-03,a04734d,sign-off slack electrical,46.2,0,-2.0,100,3,10366,49,density 0.45; hold margin 4; M4 spacing between back-to-back macros
route-04,a04734d,final,40.9,0,1.4,100,0,,49,1 um gap between back-to-back macros; flow figures on extracted wires
route-05,a04734d,final,29.1,0,4.1,4,0,10333,49,density 0.40; hold margin 8; M2-M3 adjustment 0.15; flow figures on extracted wires
bench-02,884c9f9,bench mutants,,,,,,,,mutants 30 of 30 and 20 of 20 control caught; bench 16 of 16
route-06,a04734d,sign-off slack electrical,36.8,0,1.3,4,0,10333,49,run 3 at sign-off; hold 1.3 ps at FF and 9.0 at TT; setup 36.8 at SS
checks-02,a420e16,routed netlist own checks,,,,,,,,run route-05 layout: SLVT 10.7% of 73978 cells; start utilization 44.05%; scan shift 16 of 16 chains; four-state reset passed; outline dumped
route-07,a04734d,sign-off placement macros routing,,,,4,0,10333,49,run 3; no router marker; no open or short; wire 1.24e6 um
route-08,a04734d,sign-off clocks,,,,,,,,run 3; port registers within 28.6 ps of the mean; skew 46.6 ps; clock slew 35.3 ps; latency 349 ps at SS
eq-01,a04734d,routed netlist equivalence,,,,,,,,run route-05 netlist with scan chains proved equal to the RTL in functional mode (scan_en and scan_mode 0)
signoff-01,a04734d,whole sign-off,36.8,0,1.3,4,16461,10333,49,27 checks pass; drc fails in the grid vias (M7.W.2 17; V6.S 16444); record had no row; IR 1.23% and 1.21%; 146 mW
route-09,0635e2f,final,37.8,0,0.4,,0,,49,M7 straps join M6 to the M8 mesh; V6 and V7 at 0.34 by 0.08 um; flow figures on extracted wires
checks-03,0635e2f,routed netlist own checks,,,,,,,,run route-09 layout: SLVT 18.4% of 74081 cells; start utilization 44.05%; scan shift 16 of 16; four-state reset passed; outline dumped
eq-02,0635e2f,routed netlist equivalence,,,,,,,,run route-09 netlist with scan chains proved equal to the RTL in functional mode (scan_en and scan_mode 0)
signoff-02,0635e2f,whole sign-off,41.5,0,2.2,4,0,10333,49,SIGNOFF PASS; 28 checks; IR 1.40% and 1.42%; 146 mW; recorded in runs/signoff.csv
route-10,47d5b64,final,37.8,0,0.4,11,0,,49,fixed outline 368.123 x 186.222 um; 74096 cells; global route overflow 11 gcells on M6 at three north pin faces
route-11,47d5b64,global route,,,,6,,,,trial: cells 3 um off each north pin face; wire 1667410 um (+19%); rejected
route-12,47d5b64,global route,,,,11,,,,trial: M6 reserve 0.05; no change
route-13,47d5b64,global route,,,,11,,,,trial: 100 rip-up iterations; no change
route-14,47d5b64,global route,,,,15986,,,,trial: lane compare logic held in the channels of its value memories; wire 2407209 um; rejected
synth-03,8584039,synthesis,-86.0,,,,,,,final revision; 50768 cells; SLVT 9.1%; S7 worst +22.6 ps (base +3.4)
final-01,8584039,final,29.6,0,3.1,43,0,,50,final revision from the base floorplan; 77564 cells; hold margin 8
slack-01,47d5b64,sign-off slack,,,,,,,,route-10 layout; stopped before its summary; route-10 equals route-09 of signoff-02
slack-02,8584039,sign-off slack frozen,36.8,0,1.5,,,,,final-01 layout; frozen pins pin_order outline pass
route-15,b4978fb,final,37.7,0,7.2,11,0,,49,hold margin 14; 77840 cells; SLVT 16.3%
final-02,b4978fb,final,39.1,0,5.7,38,0,,50,hold margin 14; 80197 cells; SLVT 17.4%; start utilization 44.42%
slack-03,b4978fb,sign-off slack,43.2,0,8.4,,,,,route-15 layout; hold TT +17.1 SS +25.3
slack-04,b4978fb,sign-off slack,46.6,0,5.2,,,,,final-02 layout; hold TT +12.9 SS +21.7
signoff-03,0e60078,whole sign-off both revisions,43.2,0,8.4,11,0,10670,44.05,clean make signoff --record; SIGNOFF PASS tdf (28) and tdf-final (29); final setup +46.6 hold +5.2; IR 1.42/1.47% and 1.43/1.35%; 147.2 and 150.1 mW; own checks stopped at a missing log folder
paths-01,0e60078,worst paths,,,,,,,,three worst setup and hold paths of each mode from signoff-03
checks-04,1916be7,routed own checks both revisions,,,,,,,,signoff-03 layouts: SLVT 16.3% and 17.4%; start utilization 44.05% and 44.42%; scan shift 16 of 16 each; four-state reset passed each; outlines and pins identical
bench-03,d818601,bench,,,,,,,,random mix of one to three passes in the mixed run: 565.0 Mpps (slot model 565.1); other runs unchanged
bench-04,ec3a2c7,bench both revisions,,,,,,,,directed code-3 lanes in the config run; 12 runs pass on both revisions; < at the upper bound and a signed lower bound caught
signoff-04,8416065,release sign-off both revisions,43.2,0,8.4,11,0,10670,44.05,clean make signoff --release at 8416065 (release 1.0); SIGNOFF PASS tdf (29) and tdf-final (30) with record; same figures as signoff-03; own checks all pass
fast-01,80a86fd,global route,-25.5,,14.0,67,,,,1.3 GHz grade trial: final netlist at 769 ps in the release floorplan; class report at SS; overflow 45 after repair
fast-02,80a86fd,global route,18.9,,14.0,25,,,,grade netlist synthesized at 769 ps; north row re-planned with the control memory west; overflow 14 after repair
fast-03,80a86fd,global route,,,,30,,,,trial setting not committed: fast-02 with 8 um keep-out at the FIFO pin faces; overflow 27 after repair; dropped
fast-04,80a86fd,post-route repair,23.8,0,12.6,55,0,,44.44,port delays 375/415/335 ps; netlist 50922 cells; overflow 52 after repair; repair added 3426 hold buffers; SLVT 22.1% of 86907
fast-05,8dec024,post-route repair,6.6,0,13.2,29,0,,,control memory in the middle of the value memories; overflow 18 after repair; repair resized 3 cells for setup and added 3381 hold buffers
fast-06,8dec024,global route,,,,58,,,,trial arrangement not committed: value memories west above the lane logic; overflow 42 after repair; dropped
signoff-05,92b831f,whole sign-off grade,,,,,,,,clean make signoff-fast --record with the control memory west; SIGNOFF FAIL: power and drop named the workload run without its clock; the four checks of the func SS timing audit timed out after 60 minutes; slack passed
signoff-06,8dec024,whole sign-off grade,11.1,0,13.0,29,0,11223,44.44,clean make signoff-fast --record; SIGNOFF FAIL only on the four audit checks (time-out); 25 passed; IR 1.57/1.58%; 160.2 mW; own checks pass; record written
signoff-07,23b7568,whole sign-off grade,,,,,,,,clean make signoff-fast with --record and --release together; refused by the sign-off command (record in a run of its own); stopped
equiv-fast,b0da72d,equivalence grade,,,,,,,,grade netlist (50922 cells with macros) proved equal to its RTL: EQUIVALENT (exit 0) with scan_en and scan_mode held at 0
signoff-08,23b7568,release sign-off base and final,43.2,0,8.4,11,0,10670,44.05,clean make signoff --release; SIGNOFF PASS tdf (29) with record; tdf-final stopped by the out-of-memory killer after 20 checks passed (slack +46.6 and +5.2 ps as released); own checks of both pass
signoff-09,29d361a,release sign-off grade,11.1,0,13.0,29,0,11223,44.44,clean make signoff-fast --release; 29 of 30 checks pass; record fails on four audit figures that signoff-06 did not write; the 17 recorded figures equal; own checks pass
signoff-10,76fe10c,whole sign-off grade,11.1,0,13.0,29,0,11223,44.44,clean make signoff-fast --record with the doubled time-outs; all 21 figures written (four audit figures added; the other 17 equal to the last digit); 29 passed and record failed only on the pending row tdf-fast:record that nothing failed under (removed); own checks pass; 1 h 43 min; pair peak 43.9 GB
signoff-11,76fe10c,release sign-off final,46.6,0,5.2,38,0,10939,44.42,clean make layouts then signoff --release of tdf-final beside signoff-10; SIGNOFF PASS 30 with record; release 1.0 figures to the last digit; own checks pass; 1 h 44 min
ci-03,76fe10c,CI dry run,,,,,,,,fresh clone with the three-lane scripts/ci.sh as root with an empty HOME; 21 of 21 steps in 603 s beside the end of signoff-10
fast-channels,76fe10c,channel report grade,,,,,,,,make channel-report on the grade's placement of signoff-10: three north channels without rows (base rows kept in the start DEF); about 5260 um2 less room
signoff-12,6e1818d,release sign-off grade,,,,,,,,clean make signoff-fast --release; stopped when the machine was shut down before the sign-off ended; counted neither as passed nor as failed
fast-rows-base,11bdb91,global route grade trial,-25.3,-25.3,14.0,18,,,,fresh clone; make fast-global-route unchanged as the reference of fast-rows: 283 setup endpoints at -92.3 ps before repair; 2997 hold endpoints and 6324 hold buffers; 10.1% of the die above capacity
fast-rows,11bdb91,global route grade trial,9.9,0,14.0,16,,,,fresh clone with runs/fast-rows.patch and TDF_REMAKE_ROWS=1 (rows made anew over the core before cut_rows); not a release input: 154 setup endpoints at -86.3 ps before repair; 2513 hold endpoints and 5419 hold buffers; 8.8% of the die above capacity
fast-rows-route,11bdb91,routed grade trial,26.2,0,12.2,,0,,,fresh clone with runs/fast-rows.patch: TDF_REMAKE_ROWS=1 make fast-layout then signoff run --only slack (36 of 36 items; other checks not run; not signed off); post-route repair 2858 hold buffers and 250 resized cells for 10 endpoints; released grade +11.056 and +13.026 ps
signoff-13,6e1818d,release sign-off grade,11.1,0,13.0,29,0,11223,44.44,clean make signoff-fast --release (repeat of the stopped signoff-12); SIGNOFF PASS 30 with record 23 of 23; figures equal to the record to the last digit; own checks pass; 1 h 35 min; largest process 10.2 GB; machine peak 28.8 GB beside the fast-rows trials
ci-04,7de3ea6,CI dry run,,,,,,,,fresh clone of main as root with an empty HOME: .ci/run passed 21 of 21 steps in 891 s (14 min 51 s) on an idle machine
cells-01,6e1818d,added cells grade,,,,,,,,make cells-report on a rebuild of signoff-13's layout: 85091 routed standard cells; hold buffers 10631 at CTS and 6324 at global route and 3381 after routing (1024 resized); 8641 taps and end caps
hold-01,6e1818d,hold classes grade,,,,,,,,make hold-report at CTS and global route: scan links the largest class (5272 and 2538 endpoints); 4732 of the 5272 join flops behind different clock gates; skew of routed clock wires makes nine tenths of the rise from CTS to global route
corr-02,6e1818d,post-route repair and correlation grade,,,,,,,,post-route repair padded 2827 ends for 20 under its 10 ps margin; with missed ends only 23 buffers and 57 nets; sign-off minus flow setup SS at least +4.5 ps and hold FF -2.3 to +2.1 ps; routing took at most 3.2 ps from ends at the margin
fast-07,f7cc7bb,post-route repair grade trial,24.2,0,11.2,29,0,,,rows made anew and chains stitched by clock net (11460 of 11947 links on one clock net) with release 1.1 margins; hold buffers 6607 at CTS and 5113 at global route; post-route repair 1775 cells and 3344 nets; sign-off --only slack setup +24.2 hold FF +11.2
fast-08,f7cc7bb,global route grade trial,,,,57,,,,hold margin 10 ps at CTS and global route without padding only missed ends: hold buffers 5892 and 3891
fast-08b,f7cc7bb,post-route repair grade trial,,,,29,0,,,CTS 6 and global route 10 ps without padding only missed ends: hold buffers 5880 and 3932; routed setup -19.4 ps before post-route repair; repair 2330 cells and 4333 nets
fast-09a,f7cc7bb,global route grade trial,-29.8,,12.1,22,,,,missed ends only at every hold repair; CTS 14 and global route 12 ps with delay cells: hold buffers 6454 and 1793; worst setup from scan_mode to a clock gate enable (flow constraint only)
fast-09b,f7cc7bb,post-route repair grade trial,0.9,0,11.9,30,0,,,as fast-09a with CTS 6 ps: hold buffers 4260 and 3543; post-route repair 22 cells and 44 nets at 8 and 6 ps margins
fast-09c,f7cc7bb,global route grade trial,-29.2,,10.1,28,,,,as fast-09a with global route 10 ps: hold buffers 6454 and 1474
fast-10,f7cc7bb,post-route repair grade,24.5,0,3.1,31,0,,,fast-09b at eight threads (same figures); sign-off --only slack setup SS +24.5 hold FF +3.1 TT +8.0 SS +17.2 with a 6 ps post-route hold margin; at 8 ps (b6a160a) the repair padded 91 ends (92 cells) and rerouted 182 nets; 71092 routed standard cells; SLVT 25.1%
fast-11,f7cc7bb,global route grade trial,-17.9,,12.0,69,,,,overflow attempt: one site of padding at each side of every cell in global placement; dropped
fast-12,f7cc7bb,post-route repair grade trial,9.5,0,8.1,6,0,,,overflow attempt: placement density 0.30; 16 hold ends under 0 after routing; post-route repair 217 cells and 434 nets (153 and 318 with a 14 ps margin at global route); not taken
fast-13,f7cc7bb,global route grade trial,-21.4,,12.0,22,,,,overflow attempt: placement density 0.25; hold buffers at CTS 6163; dropped
fast-14,b6a160a,global route grade trial,,,,30,,,,global route with 100 congestion iterations in place of 30 on fast-10's clock tree database: 41 edges at first and 30 after repair as before
signoff-14,b6a160a,whole sign-off grade,24.5,0,5.0,31,0,10237,44.44,clean make signoff-fast --record: SIGNOFF PASS 28 (lock not applicable outside the folder of the locked files; record written); 156.8 mW; IR 1.67/1.62%; own checks pass (SLVT 25.1% of 71092; 16 of 16 chains; channel check); 1 h 32 min; 11.5 GB; machine peak 27.7 GB
layouts-02,b6a160a,base and final layouts compared,,,,,,,,make layouts at b6a160a against 6e1818d: routed DEFs and netlists of both revisions identical byte for byte; GDS identical by strmcmp (only library and cell time stamps differ)
ci-05,ced6c3a,CI dry run,,,,,,,,fresh clone of ced6c3a as root with an empty HOME: .ci/run passed 21 of 21 steps in 823 s (13 min 43 s) beside the release run signoff-15's flow
fast-seeds,11bdb91,global route grade study,,,,,,,,overflow on the rows trial's databases with six placement seeds: unchanged 8 to 33 edges; no M6 reserve 0 to 7 (1 0 3 from placement on); g_fifo[2] moved west 12 to 29; both 0 to 2; M5 straps at twice the pitch 10 to 25; two detailed routes without M6 reserve had no violation
fast-15,ced6c3a,post-route repair grade trial,,,8.2,4,0,,,release 1.2 flow with no M6 capacity reserve from the floorplan on (FASTROUTE_TCL override; not a release input): 38 edges at first and 4 after repair (router's count); hold buffers 5577 at CTS and 4701 at global route; post-route repair 95 cells and 206 nets; 73284 routed standard cells; SLVT 21.5%
fast-16,ced6c3a,post-route repair grade trial,15.9,0,4.0,2,0,,,release 1.2 flow with no M6 capacity reserve at global route only, on fast-10's clock tree database (not a release input): 40 edges at first and 2 after repair (router's count); hold buffers at global route 3918; post-route repair 33 cells and 66 nets; 71617 routed standard cells; SLVT 25.2%; sign-off --only slack setup +15.9 hold +4.0 (other checks not run)
signoff-15,ced6c3a,release sign-off grade,24.5,0,5.0,31,0,10237,44.44,clean make signoff-fast --release from a fresh clone beside the locked files: SIGNOFF PASS 30 with lock 3 of 3 and record 23 of 23; figures equal to signoff-14 to the last digit; own checks pass; 1 h 35 min; largest process 10.6 GB; machine peak 24.8 GB; a first start at 19:28 stopped after two minutes (picture target started on its build folder)
ci-06,fec14a2,CI dry run,,,,,,,,fresh clone of main after the release records as root with an empty HOME on an idle machine: .ci/run passed 21 of 21 steps in 808 s (13 min 28 s)
final-ovf-1,94979be,global route final trial,,,,7,,,,final revision with its first spare insertion (62 clusters) and no global-route reserve on M6 (working copy before 94979be): 56 edges at the first route (M4 43 M2 12 M3 1) and 7 after repair from 38 and 24 in release 1.2; detailed route no violation
final-ovf-2,94979be,global route final trial,,,,1,,,,no reserve on M4 and M6: 1 edge at the first route and 1 after repair (M2 at x 202 um above the third FIFO memory); the setting of the release
final-ovf-3,94979be,global route final trial,,,,1,,,,as final-ovf-2 and M2 reserve 10% instead of 15%: 2 edges at the first route (M2 1 M3 1) and 1 after repair; not taken
layouts-03,219ca16,base and grade layouts compared,,,,,,,,working copy holding the release 1.3 changes to flow/config.mk tools/synth.tcl and tools/tools.mk at 4 threads: base and grade routed DEFs and netlists (before and after the grade's repair) identical byte for byte to release 1.2's builds
ci-07,eb3b00e,CI dry run,,,,,,,,fresh clone as root with an empty HOME beside the first 18 minutes of signoff-16: .ci/run passed 25 of 25 steps in 18 min 1 s
signoff-16,eb3b00e,record sign-off final with spares and revision 3,26.2,0,6.3,2,0,11303,44.72,clean make signoff-metal --record: tdf-metal SIGNOFF PASS 29 and 20 figures written; tdf-final 25 passed and clocks sdc constrained exceptions ended in errors (timing audit past its hour); 101 spare clusters 1919 cells 24.20 um; metal change 32 spares 80 nets rerouted 0 cells added removed resized moved; mask list M2-M7 V1-V6; own checks pass; 1 h 53 min; largest process 12.3 GB; machine peak 39.0 GB
ci-08,84c5a67,CI dry run,,,,,,,,fresh clone as root with an empty HOME beside the flows of signoff-17 and signoff-18: .ci/run passed 25 of 25 steps in 14 min 50 s
signoff-17,84c5a67,record sign-off final with spares,26.2,0,6.3,2,0,11303,44.72,clean make signoff-final-spares --record from a fresh clone beside the locked files with doubled time-outs beside signoff-18: SIGNOFF PASS 29 (lock 2 of 2) and 20 figures written (equal to signoff-16's 16 and the 4 audit figures); timing audit 4440 s; own checks pass (SLVT 12.2% utilization 44.72% 16 of 16 chains reset outline 1328 lines spare report 24.20 um); 1 h 25 min; largest process 10.5 GB; a first start at 01:26 stopped when the disk filled
signoff-18,84c5a67,release sign-off revision 3,26.2,0,6.3,,0,11303,44.72,clean make signoff-revision-3 --release from a fresh clone beside the locked files with doubled time-outs beside signoff-17: SIGNOFF PASS 30 with lock 2 of 2 and record 22 of 22; timing audit 4531 s; own checks pass; spare report 32 used; mask list M2-M7 V1-V6 only routing layers differ; 1 h 28 min; largest process 15.0 GB; machine peak 42.8 GB with signoff-17 and ci-08; a first start at 01:26 stopped when the disk filled
signoff-19,5a2fb65,release sign-off final with spares,26.2,0,6.3,2,0,11303,44.72,clean make signoff-final-spares --release from a fresh clone beside the whole lock (9 of 9 files) under /usr/bin/time -v: SIGNOFF PASS 30 with lock 2 of 2 and record 22 of 22; figures equal to signoff-17; own checks pass (SLVT 12.2% utilization 44.72% 16 of 16 chains reset outline 1328 lines spare report 24.20 um); 1 h 48 min 33 s; largest process 11.0 GB; release 1.3 is 5a2fb65
compact-01,32d8140,global route compact plan,11.7,0,12.0,1,,,56.1,working tree before 49a5af6 (plan floorplan: FIFO row packed; north channels by face; density 0.40; mouths 12 um): first routes 51676 tracks over; 1 edge after repair on M2; first passes hot on the flanks of the mouth of value memories 4 and 5; M2-M7 usage 30.9% (2.27 of 7.34 million); wire 1.493 m; 73 spare clusters 1387 cells
compact-02,32d8140,global route compact flanks,-32.3,-59.8,12.0,1,,,56.1,as compact-01 with the mouths' flanks 8 um at 25% density: 1 edge; flank columns gone; wire 1.583 m
compact-03,49a5af6,route compact flanks and deeper mouths,47.7,0,8.1,1,0,,56.10,as compact-02 with 16 um mouths: global route +19.8/+12.0 ps 1 edge; routed wire 1.340 m 0 violations; post-route repair 96 cells 192 nets; SLVT 27.5% of 74522; 4 and 8 threads gave the same global route
compact-04,9dc7d76,route compact density 0.60,25.6,0,8.1,4,0,,56.10,as compact-03 with placement density 0.60: global route +4.2/+7.6 ps 4 edges vertical inside the channel of value memories 4 and 5; routed wire 1.237 m 0 violations; post-route repair 50 cells 98 nets; SLVT 22.2% of 72429; taken
compact-05,49a5af6,global route compact density 0.50,-68.0,-145.2,12.0,6,,,56.1,as compact-03 with placement density 0.50: wire 1.645 m
compact-06,49a5af6,global route compact channel cap,1.5,0,11.8,25,,,56.1,as compact-04 with the north channels above their mouths held at 45% cell density: cells pushed into the band below; not taken and the setting removed
signoff-20,9dc7d76,record sign-off compact derivative,29.2,0,3.3,4,0,10399,56.10,clean make signoff-compact --record from a fresh clone beside the whole lock: SIGNOFF PASS 28 and 21 figures written (7d48360); IR 2.30/2.11%; 148.2 mW; wire 1.237 m; die 54705.5 um2 aspect 1.577; own checks pass (SLVT 22.2% utilization 56.10% 16 of 16 chains reset pin order and layers 1293 pins post-route repair 50 cells spare report 73 clusters 1387 cells 2.73% 21.17 um); 1 h 30 min 33 s; largest process 8.9 GB
layouts-04,6b94b16,released layouts after the compact changes,,,,,,,,fresh clones of 6b94b16 and 5a2fb65 at 4 threads: base fast fast_eco final and final_metal routed DEFs and netlists identical byte for byte to the clone of 5a2fb65 and to the release builds of signoff-19 and signoff-18
ci-09,f5deeee,CI dry run,,,,,,,,fresh clone as root with an empty HOME beside signoff-21: .ci/run 24 of 25 steps; the floorplan check read flow/config.mk as text and took the compact derivative's outline for the base; fixed in 065ea6e
ci-10,065ea6e,CI dry run,,,,,,,,fresh clone as root with an empty HOME beside signoff-21's sign-off: .ci/run passed 25 of 25 steps in 811 s
signoff-21,7d48360,release sign-off compact derivative,29.2,0,3.3,4,0,10399,56.10,clean make signoff-compact --release from a fresh clone beside the whole lock under /usr/bin/time -v: SIGNOFF PASS 29 with lock 3 of 3 and record 23 of 23; figures equal to signoff-20; own checks pass; 1 h 12 min 37 s; largest process 10.5 GB; release 1.4 is 7d48360
handoff-01,3b859ee,hand-off views of every level,,,,,,,,fresh clones at 8 threads: make handoff stopped at its first step at 7d48360 (no rule for the base netlist) and passed with make synth first (22 min 30 s); at 77e1bce make handoff passed in 21 min 51 s (largest process 2.6 GB); routed DEFs and netlists and all views identical byte for byte between the two, GDS contents identical (time stamps differ); views check 14 of 14 on each of the five levels at 3b859ee
ci-11,cbdf50f,CI dry run,,,,,,,,fresh clone as root with an empty HOME beside handoff-01's builds: .ci/run passed 25 of 25 steps in 12 min 34 s
ci-12,3b859ee,CI dry run,,,,,,,,fresh clone as root with an empty HOME: .ci/run passed 26 of 26 steps (views check cases added) in 12 min 12 s
tracks-01,c8ec4bf,macro track check on routed layouts,,,,,,,,make macro-tracks on the routed DEFs of handoff-01's clone of 77e1bce: base final fast_eco final_metal and compact_eco each 15 of 15 macros with all 5275 M4 signal pin shapes on tracks; the failing case (value memory 0 moved 24 nm north) fails with 267 shapes off
ci-13,fe886ca,CI dry run,,,,,,,,fresh clone as root with an empty HOME: .ci/run passed 28 of 28 steps (macro track check and its case added) in 14 min 34 s
ci-14,b26b5c9,CI dry run,,,,,,,,fresh clone as root with an empty HOME: .ci/run passed 30 of 30 steps in 12 min 56 s; the grade's layout in CI (345 s) gave a routed DEF identical to handoff-01's; scan shift 16 of 16 chains; channel check passed
ci-15,ef641da,CI dry run,,,,,,,,fresh clone as root with an empty HOME of the last commit before the stop: .ci/run passed 30 of 30 steps in 11 min 25 s
metal-02,9397f1f,revision 3 on the fewest masks,20.9,0,6.9,,0,,,make metal-eco on the working build: trials on M2 and M3 left 3 to 5 rule faults (3 at verdict bit 24's D pin each time); on M2 to M4 none; 213 wires and vias cut and 1111 added on M2 to M4 and V1 to V3 for 65 of 77 touched nets; moved pins setup 112.4 to 42.2 ps and hold 27.6 to 47.3 ps on fresh extractions; mask list M2 to M4 and V1 to V3 only; 9 dead-end wiring faults
layouts-05,5974db8,released layouts after the new metal stage,,,,,,,,fresh clones of 7d48360 (4 threads) and 5974db8 (3 threads) running make synth and make handoff: base fast fast_eco final and compact_eco routed DEFs and netlists identical byte for byte; final_metal differs as intended
ci-16,82bac0d,CI dry run,,,,,,,,fresh clone as root with an empty HOME: all 31 steps passed in 17 min 16 s but make ci failed since it still expected 30 steps; fixed in ad5e236
signoff-22,9397f1f,record sign-off revision 3 of release 1.5,26.2,0,6.3,,0,11303,44.72,clean make signoff-revision-3 --record from a fresh clone beside the locked files: SIGNOFF OPEN with 28 passed and frozen open on its pending item layer/M1 (70 V1 vias on cell pins counted as M1 changes) and 20 figures written; frozen: 0 cells added removed moved or resized and 77 nets rerouted for 77 touched; other held layers unchanged; hold FF TT SS 6.3 9.8 14.2 ps; shift setup 248.0 ps; IR 1.49 and 1.67%; own checks pass (SLVT 12.2% of 84128 utilization 44.72% 16 of 16 chains reset outline 1328 lines spare report mask list M2 to M4 and V1 to V3); 1 h 11 min; largest process 12.3 GB; a first record attempt at 5b084a8 failed parasitics on 4 nets and was stopped
ci-17,a28c13a,CI dry run,,,,,,,,fresh clone as root with an empty HOME beside the release run signoff-23: .ci/run passed 31 of 31 steps (metal wire case added) in 15 min 53 s
signoff-23,a28c13a,release sign-off revision 3 of release 1.5,26.2,0,6.3,,0,11303,44.72,clean make signoff-revision-3 --release from a fresh clone beside the whole lock under /usr/bin/time -v beside ci-17: SIGNOFF FAIL with 29 passed (lock 2 of 2 and record 22 of 22 included) and frozen failed on its pending item layer/M1 alone (70 V1 vias on cell pins counted as M1 changes; mask unchanged); routed DEF identical to signoff-22's; own checks pass (SLVT 12.2% utilization 44.72% 16 of 16 chains reset outline 1328 lines spare report mask list M2 to M4 and V1 to V3 only); 1 h 28 min; largest process 12.3 GB; release 1.5 is a28c13a
ci-eqplace,fc04f93,placed netlist equivalence in CI,,,,,,,,base 3_place.v after the scan swap and stitch proved equal to the RTL with scan_en and scan_mode 0 in 42 s at 4 threads (budget 2400 s; 113 to 145 s at budgets of 1500 s and less); verdict bit 5 on bit 4's data input found unequal at verdict_data[5] in 29 s; CI expects 33 steps; no whole CI run made
signoff-24,ae6042b,record sign-off final revision of release 1.6,20.5,0,1.1,5,0,11040,44.70,"fresh clone beside the locked files: make signoff-metal --record built the base floorplan, the final revision and revision 3's change, which failed its rule check (metal-03), so signoff run signoff/tdf-final.toml --record and make final-spare-checks ran on the final revision alone: SIGNOFF PASS 29 and 16 figures written; hold FF TT SS 1.1 8.7 15.1 ps; shift setup 279.8 ps; IR 1.37 and 1.52%; 149.5 mW; wire 1.289 m; own checks pass (SLVT 13.7% of 81646 utilization 44.70% 16 of 16 chains reset outline 1328 lines spare report); 1 h 28 min; largest process 10.5 GB; overflow is the first global route's 5 gcell edges"
signoff-25,95b5dc4,record sign-off 1.3 GHz grade of release 1.6,9.4,0,2.3,45,0,10500,44.42,"clean make signoff-fast --record from a fresh clone beside the locked files: SIGNOFF PASS 29 and 17 figures written; hold FF TT SS 2.3 10.8 14.0 ps; shift setup 291.9 ps; IR 1.40 and 1.45%; 158.5 mW; wire 1.330 m; own checks pass (SLVT 22.3% of 74291 utilization 44.42% 16 of 16 chains reset channel check outline 1328 lines); 1 h 49 min with the layout; largest process 12.1 GB; overflow is the first global route's 45 gcell edges"
signoff-26,c82775a,record sign-off revision 3 of release 1.6 (stopped),,,,,,,,"clean make signoff-revision-3 --record from a fresh clone: the metal stage passed (metal-03, third run); electrical failed with 9 input pins of the second flag gate's loads at 0.352 ns against 0.32 at SS in func and shift, frozen open on its pending M1 item (80 changes), 19 other checks passed; stopped before its end, and the stage was mended in e27fbef"
signoff-27,c82775a,record sign-off compact derivative of release 1.6,24.4,0,5.2,10,0,10311,56.12,"clean make signoff-compact --record from a fresh clone beside the locked files: SIGNOFF PASS 28 and figures written; hold FF TT SS 5.2 13.4 18.9 ps; shift setup 216.8 ps; IR 2.16 and 2.09%; 148.2 mW against the final revision's 149.5; cell area 10311 and wire 1.248 m against the final revision's 11040 and 1.289 m; own checks pass (SLVT 17.1% of 71651 utilization 56.12% 16 of 16 chains reset post-route repair 2 cells pin order and layers 1293 pins spare report); 1 h 49 min with the layout; largest process 8.0 GB; overflow is the first global route's 10 gcell edges"
signoff-28,3fb0069,record sign-off base revision of release 1.6,47.8,0,3.9,18,0,10830,44.07,"fresh clone beside the locked files: make synth route-def route-netlist then signoff run signoff/tdf.toml --record then make routed-checks and make revision-compare: SIGNOFF PASS 28 and figures written; hold FF TT SS 3.9 12.8 18.4 ps; shift setup 356.0 ps; IR 1.45 and 1.40%; 148.2 mW; wire 1.223 m; own checks pass (SLVT 11.8% of 79512 utilization 44.07% 16 of 16 chains reset); base and final revision outlines match (1328 lines); overflow is the first global route's 18 gcell edges"
signoff-29,d0d74e6,record sign-off revision 3 of release 1.6 (killed),,,,,,,,"clean make signoff-revision-3 --record from a fresh clone: the metal stage passed as in metal-03's fourth run (32 spares 79 nets 232 wires and vias cut 1367 added 8 dead ends moved pins 18.3 and 38.9 ps); frozen open on its pending M1 item alone (79 changes); the run was killed by the kernel's out-of-memory killer (11.7 GB process) 36 min in when three sign-off runs met at a machine peak of 46.2 GB; make metal-views then wrote revision 3's views and the views check passed 18 of 18"
ci-18,d66744c,CI dry run,,,,,,,,"fresh clone as root with an empty HOME beside the base and revision 3 sign-off runs: .ci/run passed 33 of 33 steps (placed-netlist proof and its case included) in 19 min 25 s"
signoff-30,d0d74e6,record sign-off revision 3 of release 1.6 (not finished),,,,,,,,"signoff run signoff/tdf-metal.toml --record on signoff-29's build alone at 12 threads; it was still running when the session stopped, so revision 3 of release 1.6 has no sign-off verdict"
signoff-31,d5b3493,record sign-off revision 3 of release 1.6,20.5,0,1.1,,0,11040,44.70,"clean make signoff-revision-3 --record from a fresh clone beside the locked files, alone on the machine at 6 sign-off threads: the metal stage passed as in metal-03 (32 spares 79 nets 232 wires and vias cut 8 dead ends check_drc 0); SIGNOFF OPEN with 28 passed and frozen open on its pending M1 item alone (79 V1 vias on cell pins counted as M1 changes; 0 cells added removed moved or resized and 79 nets rerouted); 20 figures written; hold FF TT SS 1.1 7.9 15.2 ps; setup TT FF 162.0 216.6 ps; shift setup 279.7 ps; IR 1.37 and 1.52%; 149.5 mW; wire 1.292 m; coverage 100% and 99.01%; mutants 100%; own checks pass (SLVT 13.7% of 81646 utilization 44.70% 16 of 16 chains reset outline 1328 lines spare report mask list M2 to M4 and V1 to V3 only); 44 min with the layouts; machine peak 22.5 GB"
signoff-32,e93e824,release sign-off base revision of release 1.6,47.8,0,3.9,18,0,10830,44.07,"clean make signoff --release from a fresh clone beside the whole lock under /usr/bin/time -v, beside signoff-34 and then signoff-35: SIGNOFF PASS 29 with lock 3 of 3 and record 22 of 22; bench with the checks of bench-05; figures equal to signoff-28 (hold FF TT SS 3.9 12.8 18.4 ps; setup TT FF 165.4 213.6 ps; shift setup 356.0 ps; IR 1.45 and 1.40%; 148.2 mW; wire 1.223 m; branches 98.98%); own checks pass (SLVT 11.8% of 79512 utilization 44.07% 16 of 16 chains reset); base and final revision outlines match (1328 lines); make eco-route-image and make doc-images on its build drew the base pictures"
signoff-33,e93e824,release sign-off final revision of release 1.6,20.5,0,1.1,5,0,11040,44.70,"the final revision's run of the same make signoff --release as signoff-32, 60 s after it: SIGNOFF PASS 30 with lock 2 of 2 and record 22 of 22; figures equal to signoff-24 (hold FF TT SS 1.1 8.7 15.1 ps; shift setup 279.8 ps; IR 1.37 and 1.52%; 149.5 mW; wire 1.289 m; branches 98.99%); own checks pass (SLVT 13.7% of 81646 utilization 44.70% 16 of 16 chains reset); 54 min 28 s for both levels with the layouts; largest process 13.8 GB"
signoff-34,e93e824,release sign-off compact derivative of release 1.6,24.4,0,5.2,10,0,10311,56.12,"clean make signoff-compact --release from a fresh clone beside the whole lock under /usr/bin/time -v, beside signoff-32 and signoff-33: SIGNOFF PASS 29 with lock 3 of 3 and record 23 of 23; figures equal to signoff-27 but branch coverage 99.01% (99.02% there, before the checks of bench-05); own checks pass (SLVT 17.1% of 71651 utilization 56.12% 16 of 16 chains reset post-route repair 2 cells pin order and layers 1293 pins spare report); 46 min 41 s; largest process 8.2 GB; machine peak 44.3 GB with 4.1 GB of swap while three runs met; make compact-eco-route-image and make compact-doc-images on its build drew the compact pictures"
signoff-35,e93e824,release sign-off revision 3 of release 1.6,20.5,0,1.1,,0,11040,44.70,"clean make signoff-revision-3 --release from a fresh clone beside the whole lock under /usr/bin/time -v, beside signoff-32 signoff-33 and signoff-36: SIGNOFF FAIL with 29 passed (lock 2 of 2 and record 22 of 22 included) and frozen failed on its pending M1 item alone (79 V1 vias on cell pins counted as M1 changes; 0 cells added removed moved or resized; 79 nets rerouted), which a release run cannot leave open; figures equal to signoff-31; own checks pass (SLVT 13.7% of 81646 utilization 44.70% 16 of 16 chains reset outline 1328 lines spare report mask list M2 to M4 and V1 to V3 only); metal stage 32 spares 79 nets 8 wiring faults check_drc 0; 55 min 19 s; largest process 12.0 GB; make spare-images on its build drew the spare and metal change pictures"
signoff-36,e93e824,release sign-off 1.3 GHz grade of release 1.6,9.4,0,2.3,45,0,10500,44.42,"clean make signoff-fast --release from a fresh clone beside the whole lock under /usr/bin/time -v, beside signoff-33 and signoff-35: SIGNOFF PASS 30 with lock 3 of 3 and record 23 of 23; bench with the checks of bench-05; figures equal to signoff-25 (hold FF TT SS 2.3 10.8 14.0 ps; setup TT FF 111.8 166.4 ps; shift setup 291.9 ps; IR 1.40 and 1.45%; 158.5 mW; wire 1.330 m); own checks pass (SLVT 22.3% of 74291 16 of 16 chains reset channel check outline 1328 lines); 1 h 1 min 45 s with the layout; largest process 10.4 GB; make fast-doc-images on its build drew the grade's pictures"
ci-19,c5750ad,CI dry run,,,,,,,,"fresh clone of main after the release 1.6 records as root with an empty HOME, alone on the machine: .ci/run passed 33 of 33 steps in 7 min 50 s"
