run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
lane_place_0,2026-12-20,lane,global route trial,56.3,0.0,-9.1,0,not run,4589.2,55.8,20 queue entries; core 82.026 x 115.560 um
vxu_place_0,2026-12-20,vxu,global route trial,121.2,0.0,-19.2,36784,not run,2123.4,55.4,turned macros (MYR90) in a 15.39 um strip; overflow over the macros and between lanes 0 and 1
strip_trial_1,2026-12-20,vxu,pin access (window),,,,,not routed,,,turned macro 2 nm off the M4 tracks; 98 pins without access
strip_trial_2,2026-12-20,vxu,detailed route (window),,,,,168,,,turned macro on the M4 and M5 grid; all violations at the pin row
lane_place_1,2026-12-20,lane,global route trial,57.2,0.0,-9.8,0,not run,4838.9,53.9,21 queue entries; core 92.340 x 111.240 um; select +114.4 ps; EX +118.8 ps
vxu_place_1,2026-12-20,vxu,global route trial,61.9,0.0,6.3,0,not run,2035.8,19.5,upright macros in a 38.07 um strip; utilization target of 52 % missed
lane_route_1,2026-12-20,lane,GDS and views,57.5,0.0,7.2,0,0,5050.0,57.7,20 queue entries; copy B 0.080 um under copy A; insertion 202.5 to 221.4 ps and skew 19.0 ps at SS; sign-off setup 69.2 ps and FF hold 7.0 ps
vxu_route_0,2026-12-20,vxu,detailed route,,,,0,423,,,channels of 2.16 um; shorts at the scalar copy's pins and on M6 beside the low and scalar copies
vxu_route_1,2026-12-20,vxu,GDS,106.2,0.0,8.0,0,0,2249.6,21.2,channels of 4.32 um; scalar copy on the M5 phase of the high copy; a fifth of the tracks held back; own sinks -5.0 to +14.5 ps from the lanes' mean
vxu_ir_1,2026-12-20,vxu,GDS,92.5,0.0,9.2,0,0,2310.8,21.6,static drop 1.44 % VDD and 1.03 % VSS in the top with the lanes at 28.56 mW; lane 0.75 % and 0.78 %; M5 every 4.32 um but 10.8 over the macros; M8 and M9 every 10.8 um; lane macro straps every 2.16 um
vxu_clock_1,2026-12-20,vxu,GDS,91.2,0.0,0.8,0,0,2257.8,21.2,tree skew bound 20 ps; own sinks -7.7 to +12.3 ps from the lanes' mean at SS (check); trunk 144 to 148 ps
lane_place_2,2026-12-20,lane,placement (clean checkout of 354e401),57.8,0.0,-10.6,,not run,4679.1,54.0,20 queue entries; core 91.098 x 109.350 um; select +108.3 ps; EX +82.4 ps; ideal clocks
vxu_place_2,2026-12-20,vxu,placement (clean checkout of 354e401),60.4,0.0,-6.7,,not run,2046.1,19.8,upright macros; ideal clocks; lanes by their views
signoff_1_lane,2026-12-20,lane,whole sign-off (clean checkout of 354e401),62.3,0.0,6.9,0,0,5048.3,54.0,FAIL on mutants alone (23 of 30); record in runs/signoff_1.rst
signoff_1_vxu,2026-12-20,vxu,whole sign-off (clean checkout of 354e401),88.9,0.0,8.6,0,0,2286.6,21.6,FAIL on mutants alone (23 of 30); levels open
signoff_2_lane,2026-12-20,lane,whole sign-off (clean checkout of a5ee8d9),62.3,0.0,6.9,0,0,5048.3,54.0,SIGNOFF PASS; record in runs/signoff_2.rst
signoff_2_vxu,2026-12-20,vxu,whole sign-off (clean checkout of a5ee8d9),83.6,0.0,9.1,0,0,2266.4,19.8,SIGNOFF PASS; top utilization a listed miss of the project's own check
strip_trial_3,2026-12-20,vxu,detailed route (window),,,,,348,,,turned macro with M4 pin escapes; pin-wide stubs break the deck (M4.W.5 M4.W.3 M4.AUX.3) and landing-wide stubs the LEF spacing at the stripe ends; the router removed all 210 stubs; record in runs/strip_trial_3.rst
rebudget_before,2026-12-20,vxu,flat timing (a5ee8d9 layouts),60.4,0.0,6.9,,,,,first lane budget against flat timing: 38 negative entries (output hold); record in runs/lane_rebudget.rst
vxu_clock_2a,2026-12-20,vxu,final (flow),90.7,0.0,8.2,0,0,,,new lane views; top registers +7.0 to +22.4 ps from the lanes' mean; record in runs/vxu_clock_2.rst
vxu_clock_2b,2026-12-20,vxu,final (flow),95.7,0.0,9.7,0,0,,,BUFx4 before each lane clock pin; top registers -32.3 to -15.2 ps
vxu_clock_2c,2026-12-20,vxu,global route,,,,overflow,,,,10 ps latency on lane pins as skew; repair buffered 3352 nets against crosstalk; GRT-0232
vxu_clock_2d,2026-12-20,vxu,final (flow),88.0,0.0,8.1,0,0,,,15 ps latency; top registers -18.3 to +7.0 ps
vxu_clock_2e,2026-12-20,vxu,final (flow),93.8,0.0,8.8,0,0,,,10 ps latency; repair by tables alone; top registers -9.1 to +11.9 ps; micro-op into lane 0 over its budget by 4.3 ps
vxu_clock_2f,2026-12-20,vxu,final (flow),73.0,0.0,10.3,0,0,2560.5,,10 ps latency and 80 ps data slew; top registers -2.4 to +16.6 ps; port budgets met
vxu_clock_2g,2026-12-20,vxu,final (flow),75.0,0.0,9.6,0,0,,,17 ps latency; top registers -25.9 to -2.4 ps
vxu_eco_1,2026-12-20,vxu,final (flow),73.1,0.0,10.3,0,0,2560.5,,leaf flavour ECO; top registers -8.6 to +10.4 ps (flow estimate)
signoff_3_lane,2026-12-20,lane,whole sign-off (clean checkout of 9a8620d),46.8,0.0,4.2,0,0,5045.3,54.0,SIGNOFF PASS; record in runs/signoff_3.rst
signoff_3_vxu,2026-12-20,vxu,whole sign-off (clean checkout of 9a8620d),74.1,0.0,10.0,0,0,2560.5,19.8,SIGNOFF FAIL on electrical (scan_en slew at lane 2 309 ps over 297); die area goal open
vxu_scan_tree_1,2026-12-20,vxu,final (flow),62.7,0.0,9.4,0,0,,,scan enable tree repaired with case analysis lifted; sign-off electrical passes (worst slew 181 ps)
record_1_lane,2026-12-20,lane,whole sign-off with --record (clean build of d89ed2f),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; figures written to runs/signoff.csv
record_1_vxu,2026-12-20,vxu,whole sign-off with --record (clean build of d89ed2f),66.7,0.0,9.2,0,0,2527.8,19.8,SIGNOFF OPEN; die area goal open; own checks: 3 lane port budget entries negative
release_1_lane,2026-12-20,lane,make signoff and signoff run --release (clean checkout of 5d0c9d5),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS in both; record in runs/release_1.rst
release_1_vxu,2026-12-20,vxu,make signoff and signoff run --release (clean checkout of 5d0c9d5),66.7,0.0,9.2,0,0,2527.8,19.8,SIGNOFF OPEN and release FAIL on the listed die area goal alone
vxu_budget_1,2026-12-21,vxu,final (flow),-200.7,,,0,,,,top against budget views of the lane; ideal view counted from 0 where the timer shifts the lane clock pin by its tree latency; stall counter path unrepaired; record runs/top_budget_views.rst
vxu_budget_2,2026-12-21,vxu,final (flow),-6.4,-11.0,9.6,0,0,2591.0,,ideal view shifted as the timer does; two lane credit returns under budget behind hold buffers from global route; flat: 2 of 272 budget entries negative
vxu_budget_3,2026-12-21,vxu,final (flow),7.2,0.0,9.6,0,0,2591.0,,threshold swaps of 14 buffers in the ECO stage; flat (flow extraction): 272 of 272 budget entries non-negative
record_2_lane,2026-12-21,lane,whole sign-off (working tree of 7256b2a),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; layout unchanged from release 1.0
record_2_vxu,2026-12-21,vxu,whole sign-off with --record (working tree of 7256b2a),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF OPEN on the listed die area goal alone; own checks pass but top utilization; budget table 272 of 272
clean_2_lane,2026-12-21,lane,make signoff (clean checkout of 27188f7),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; figures equal to the record
clean_2_vxu,2026-12-21,vxu,make signoff and hand-off (clean checkout of 27188f7),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF OPEN on the listed die area goal alone; own checks pass but top utilization; budget table 272 of 272; hand-off read-back passes
release_2_lane,2026-12-21,lane,signoff run --release (clean checkout of 27188f7),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS
release_2_vxu,2026-12-21,vxu,signoff run --release (clean checkout of 27188f7),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF FAIL on the listed die area goal alone
flat_coverage_1,2026-12-21,vxu,flat timing (layouts of record_2_lane and record_2_vxu),60.0,0.0,5.5,,,,,coverage added: 31600 clock pins all clocked in both modes; 0 unconstrained endpoints; 4 unread AXI4-Lite byte-offset inputs; damaged copy fails
clean_3_lane,2026-12-21,lane,make signoff (clean checkout of b3acb15),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; figures equal to the record
clean_3_vxu,2026-12-21,vxu,make signoff (clean checkout of b3acb15),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF OPEN on the listed die area goal alone; own checks pass but top utilization; flat timing 31600 clock pins timed and no unconstrained endpoint in both modes
unit_views_1,2026-12-21,vxu,abstract and timing views (layouts of clean_3),,,,,,,,unit LEF and Liberty per corner in the hand-off; read-back passes (885 pins; 422 outputs in order SS > TT > FF); damaged copy fails in the expected steps; view within 4.8 ps of flat timing at SS without OCV
clean_4_lane,2026-12-21,lane,make signoff (clean checkout of 9e64719),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; final DEF identical to clean_3
clean_4_vxu,2026-12-21,vxu,make signoff and hand-off (clean checkout of 9e64719),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF OPEN on the listed die area goal alone; own checks pass but top utilization; hand-off 33 views read back; damaged copy fails in the expected steps
release_3_lane,2026-12-21,lane,signoff run --release (clean checkout of 9e64719),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; release 1.1
release_3_vxu,2026-12-21,vxu,signoff run --release (clean checkout of 9e64719),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF FAIL on the listed die area goal alone; release 1.1
grade_lane_relnet,2026-12-21,lane,placement (release netlist at 1000 ps),54.6,0.0,-4.7,not run,not run,4792.5,55.2,1 GHz grade before any change: the release's lane netlist placed at 1000 ps; EX loop worst
grade_lane_slvt,2026-12-21,lane,final (1000 ps; SLVT allowed),29.2,0.0,5.4,0,0,5071.0,54.3,repair may swap to SLVT from placement on; 1.6% SLVT; placed +37.1; not kept
grade_lane_1,2026-12-21,lane,final (1000 ps; release settings),43.8,0.0,6.2,0,0,5086.5,54.5,placed +31.6 (write data into the multiplier's first stage); kept for the grade
grade_vxu_1,2026-12-21,vxu,final (1000 ps; release settings),15.3,0.0,8.9,0,0,2522.5,19.9,AXI stall counter path worst; flat timing +15.3 setup / +6.2 hold FF; budget table 272 of 272 met
grade_signoff_1_lane,2026-12-21,lane,signoff run lane-1ghz,52.2,0.0,6.1,0,0,5086.5,54.5,SIGNOFF FAIL on power and ir (workload name) and record (no row yet)
grade_signoff_2_lane,2026-12-21,lane,signoff run lane-1ghz --record,52.2,0.0,6.1,0,0,5086.5,54.5,SIGNOFF PASS; output lost to a later run into the same folder
grade_signoff_1_vxu,2026-12-21,vxu,signoff run vxu-1ghz --record,13.1,0.0,7.2,0,0,2522.5,19.9,SIGNOFF FAIL on goals (die area not listed for vxu-1ghz); hold at FF under the release's 8.3 ps
grade_vxu_2,2026-12-21,vxu,final (1000 ps; 13 ps hold margin),11.7,0.0,11.7,0,0,2512.8,19.9,flow figures; sign-off slack check +12.4 setup / +10.2 hold FF
grade_signoff_3_lane,2026-12-21,lane,signoff run lane-1ghz --record,52.2,0.0,6.1,0,0,5086.5,54.5,SIGNOFF PASS (28 checks); power 31.30 mW; IR 0.843%
grade_signoff_2_vxu,2026-12-21,vxu,signoff run vxu-1ghz --record,12.4,0.0,10.2,0,0,2512.8,19.9,SIGNOFF OPEN on the listed die area goal alone; power 156.24 mW; IR 1.533%; flat +12.3 setup / +6.1 hold FF and budgets 272 of 272 (worst +18.3) in clean_5_1ghz
clean_5_lane,2026-12-21,lane,make signoff (clean checkout of 9facd9f),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; final DEF identical to release 1.1
clean_5_vxu,2026-12-21,vxu,make signoff and hand-off (clean checkout of 9facd9f),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF OPEN on the listed die area goal alone; final DEF identical to release 1.1; own checks pass but top utilization; hand-off 33 views read back; damaged copy fails in the expected steps
clean_5_1ghz_lane,2026-12-21,lane,make GRADE=1ghz signoff (clean checkout of 9facd9f),52.2,0.0,6.1,0,0,5086.5,54.5,SIGNOFF PASS (29 checks); final DEF identical to grade_signoff_3_lane's layout
clean_5_1ghz_vxu,2026-12-21,vxu,make GRADE=1ghz signoff and hand-off (clean checkout of 9facd9f),12.4,0.0,10.2,0,0,2512.8,19.9,SIGNOFF OPEN on the listed die area goal alone; own checks pass but top utilization; flat +12.3 setup / +15.1 and +6.1 hold; budgets 272 of 272 (worst +18.3); hand-off 33 views read back; damaged copy fails in the expected steps
release_4_lane,2026-12-21,lane,signoff run --release (clean checkout of 9facd9f),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; release 1.2
release_4_vxu,2026-12-21,vxu,signoff run --release (clean checkout of 9facd9f),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF FAIL on the listed die area goal alone; release 1.2
release_4_1ghz_lane,2026-12-21,lane,signoff run --release lane-1ghz (clean checkout of 9facd9f),52.2,0.0,6.1,0,0,5086.5,54.5,SIGNOFF PASS; release 1.2
release_4_1ghz_vxu,2026-12-21,vxu,signoff run --release vxu-1ghz (clean checkout of 9facd9f),12.4,0.0,10.2,0,0,2512.8,19.9,SIGNOFF FAIL on the listed die area goal alone; release 1.2
clean_6_lane,2026-12-21,lane,make signoff (checkout of 422a9b8 on a replaced machine; empty build folder),61.2,0.0,5.5,0,0,5037.8,54.0,SIGNOFF PASS; record check passed (figures equal release 1.1's)
clean_6_vxu,2026-12-21,vxu,make signoff and hand-off (checkout of 422a9b8 on a replaced machine; empty build folder),79.1,0.0,8.3,0,0,2591.0,19.7,SIGNOFF OPEN on the listed die area goal alone; record check passed; own checks pass but top utilization; hand-off read back; damaged copy fails in the expected steps
clean_6_1ghz_lane,2026-12-21,lane,make GRADE=1ghz signoff (checkout of 422a9b8 on a replaced machine),52.2,0.0,6.1,0,0,5086.5,54.5,SIGNOFF PASS; record check passed
clean_6_1ghz_vxu,2026-12-21,vxu,make GRADE=1ghz signoff and hand-off (checkout of 422a9b8 on a replaced machine),12.4,0.0,10.2,0,0,2512.8,19.9,SIGNOFF OPEN on the listed die area goal alone; record check passed; own checks pass but top utilization; hand-off read back; damaged copy fails in the expected steps
power_0_lane,2026-12-21,lane,placement (trial),59.4,0.0,not read,not read,not run,4681.2,54.1,the router's own power pricing in placement with random inputs; flow's non-macro power at placement 8.269 against 8.203 mW; not kept
power_a_lane,2026-12-21,lane,repair after the tree (trial),29.8,0.0,4.3,not read,not run,not read,not read,every flop of release 1.2's repaired lane to RVT then setup repair by threshold swaps; 9.865 to 9.579 mW non-macro; registers to RVT kept as a measure
power_b_lane,2026-12-21,lane,repair after the tree (trial),46.6,0.0,5.2,not read,not run,5001.2,not read,the router's power recovery and slack spending on the repaired lane; no cell changed; not kept
power_1_lane,2026-12-21,lane,final,44.2,0.0,3.2,0,0,not read,not read,flops with 45 ps of slack to RVT before the tree; non-macro 9.569 mW; hold at FF under the release; swap moved after the tree
power_1_vxu,2026-12-21,vxu,final,21.8,0.0,4.6,0,0,not read,not read,the same and the top's 80 ps slew limit on the lane pins alone; non-macro 7.942 mW; hold at FF under the release
power_2_lane,2026-12-21,lane,final,41.2,0.0,7.6,0,0,not read,not read,swap after the tree before its setup and hold repair; power not read
power_2_vxu,2026-12-21,vxu,final,7.2,0.0,9.9,0,0,not read,not read,the same; hold buffers on lane output paths took the setup slack of RVT port flops; swap moved after the hold repair
power_3_lane,2026-12-21,lane,final,51.5,0.0,10.2,0,0,not read,not read,swap after the hold repair then setup and hold repaired again; non-macro 9.616 mW; kept
power_3_vxu,2026-12-21,vxu,final,20.0,0.0,4.2,0,0,not read,not read,the same; non-macro 8.005 mW; hold at FF short (scan input of the dispatch buffer)
power_c_lane,2026-12-21,lane,repair after the tree (trial),43.7,0.0,7.5,not read,not run,not read,not read,lane tree without BUFx12; non-macro 9.512 against 9.539 mW; not kept
power_4_lane,2026-12-21,lane,final,40.1,0.0,11.4,0,0,not read,not read,tree slew aim 75 ps at the flops; non-macro 9.532 mW; lane clock 7 ps later
power_4_vxu,2026-12-21,vxu,final,6.5,0.0,2.1,0,0,not read,not read,the same in the top; non-macro 7.766 mW; tree 1.84 mW; lane output paths lost 14 ps; not kept
power_h_vxu,2026-12-21,vxu,global route (trial),-6.5,not read,10.2,not read,not run,not read,not read,top hold repair with the kit's delay cells; hold cells 0.135 against 0.304 mW on global routes
power_6_lane,2026-12-21,lane,final,48.7,0.0,12.3,0,0,not read,not read,delay cells for hold; non-macro 9.439 mW
power_6_vxu,2026-12-21,vxu,global route,-516.5,not read,-25.5,6246,not run,not read,not read,delay cells and lane-path flops kept LVT; repair on global routes added 3739 buffers for slow edges into and over the lanes; overflow
power_7_vxu,2026-12-21,vxu,final,6.3,0.0,10.1,0,0,not read,not read,other nets at 118 ps; non-macro 8.049 mW; lane output paths at 6 ps; not kept
power_9_lane,2026-12-21,lane,final,33.3,0.0,12.5,0,0,not read,not read,lane tree back at the default slew aim; non-macro 9.514 mW; kept
power_9_vxu,2026-12-21,vxu,final,25.6,0.0,8.4,0,0,not read,not read,top hold repair without delay cells; non-macro 8.028 mW; kept for both grades
power_10_vxu,2026-12-21,vxu,final,6.1,0.0,8.5,0,0,not read,not read,top hold repair with the smallest delay cell alone; not kept
power_9_1ghz_lane,2026-12-21,lane,final (1 GHz),34.3,0.0,7.8,0,0,not read,not read,the kept measures in the 1 GHz grade
power_9_1ghz_vxu,2026-12-21,vxu,final (1 GHz),5.8,0.0,9.6,0,0,not read,not read,the kept measures in the 1 GHz grade; hold at FF under release 1.2's 10.2 ps in the flow
power_12_vxu,2026-12-21,vxu,final (both grades),7.8,0.0,7.0,0,0,not read,not read,top hold margin 2 ps more; 1 GHz -14.8 and +7.8 ps; not kept
power_13_vxu,2026-12-21,vxu,final (both grades),25.6,0.0,3.1,0,0,not read,not read,ECO hold swaps also to smaller buffers; 1 GHz hold +0.4 ps; not kept
power_14_vxu,2026-12-21,vxu,final (1 GHz),-28.3,not read,9.1,0,0,not read,not read,1 GHz top with 80 ps on every net; lane output paths -28 ps; not kept
power_15_vxu,2026-12-21,vxu,final (1 GHz),-16.2,not read,6.0,0,0,not read,not read,1 GHz top without the register swap; AXI4-Lite stall counter -16 ps; not kept
power_16_vxu,2026-12-21,vxu,global route (1 GHz),-374.9,not read,11.1,not read,not run,not read,not read,1 GHz top without the lane-pin slew limit in its views; stall counter -539 ps at placement; not kept
clean_7_lane,2026-12-21,lane,make SIGNOFF_FLAGS=--record signoff (clean checkout of c5504c0; empty build folder),47.8,0.0,12.2,0,0,4981.0,54.1,SIGNOFF OPEN on the listed power goal alone (28.16 mW against 27.55; 9.388 mW own); figures recorded; release 1.3
clean_7_vxu,2026-12-21,vxu,make SIGNOFF_FLAGS=--record signoff and hand-off (clean checkout of c5504c0),71.3,0.0,6.0,0,0,2432.9,19.8,SIGNOFF OPEN on the listed die area and power goals (140.67 mW against 137.8; 8.040 mW own) and the lane's verdict; hold at FF under release 1.2's 8.3 ps (listed); own checks pass but top utilization; hand-off read back; damaged copy fails in the expected steps; release 1.3
clean_7_1ghz_lane,2026-12-21,lane,make GRADE=1ghz SIGNOFF_FLAGS=--record signoff (clean checkout of c5504c0),42.6,0.0,7.3,0,0,5050.5,54.5,SIGNOFF PASS; 30.96 mW; figures recorded; release 1.3
clean_7_1ghz_vxu,2026-12-21,vxu,make GRADE=1ghz SIGNOFF_FLAGS=--record signoff and hand-off (clean checkout of c5504c0),6.2,0.0,9.7,0,0,2492.5,20.0,SIGNOFF OPEN on the listed die area goal alone; 154.65 mW; hold at FF under release 1.2's 10.2 ps (listed); own checks pass but top utilization; release 1.3
release_5_lane,2026-12-21,lane,signoff run --release lane (clean checkout of c5504c0),47.8,0.0,12.2,0,0,4981.0,54.1,SIGNOFF FAIL on the listed power goal alone; record check passed; release 1.3
release_5_vxu,2026-12-21,vxu,signoff run --release vxu (clean checkout of c5504c0),71.3,0.0,6.0,0,0,2432.9,19.8,SIGNOFF FAIL on the listed die area and power goals and the lane's verdict (levels); record check passed; release 1.3
release_5_1ghz_lane,2026-12-21,lane,signoff run --release lane-1ghz (clean checkout of c5504c0),42.6,0.0,7.3,0,0,5050.5,54.5,SIGNOFF PASS; record check passed; release 1.3
release_5_1ghz_vxu,2026-12-21,vxu,signoff run --release vxu-1ghz (clean checkout of c5504c0),6.2,0.0,9.7,0,0,2492.5,20.0,SIGNOFF FAIL on the listed die area goal alone; record check passed; release 1.3
input_hold_1,2026-12-21,vxu,final,5.7,0.0,8.4,0,not run,2474.8,not read,4 ps more hold margin on the clk inputs in both repairs and the ECO; 533 hold buffers on global routes in packed port blocks; lane-output setup -20 ps; not kept
input_hold_1_1ghz,2026-12-21,vxu,final (1 GHz),-16.8,not read,9.7,0,not run,2511.3,not read,as input_hold_1; setup missed; not kept
input_hold_2,2026-12-21,vxu,final,6.7,0.0,9.9,0,not run,2469.7,not read,4 ps more hold margin on the clk inputs in the repair after the tree alone; 462 hold buffers on global routes; not kept
input_hold_2_1ghz,2026-12-21,vxu,final (1 GHz),-17.8,not read,10.4,0,not run,2511.3,not read,as input_hold_2; setup missed; not kept
input_hold_3,2026-12-21,vxu,signoff --only timing,71.5,0.0,6.2,0,not run,2432.9,not read,57 input buffers to delay cells on global routes under 14 ps; sign-off hold +6.2 ps on ld_data[76] (not swapped); not kept
input_hold_3_1ghz,2026-12-21,vxu,signoff --only timing (1 GHz),4.1,0.0,11.8,0,not run,2492.5,not read,42 input buffers to delay cells under 17 ps
input_hold_4,2026-12-21,vxu,signoff --only timing,69.8,0.0,10.4,0,not run,2432.9,not read,440 input buffers to delay cells on global routes under 30 ps; flat hold +8.0 ps; budgets 272 of 272 non-negative; kept
input_hold_4_1ghz,2026-12-21,vxu,signoff --only timing (1 GHz),5.9,0.0,12.0,0,not run,2492.5,not read,457 input buffers to delay cells under 33 ps (3 refused for setup); flat hold +10.0 ps; budgets 272 of 272 non-negative; kept
clean_8_lane,2026-12-21,lane,make SIGNOFF_FLAGS=--record signoff (clean checkout of 1a9dd01; empty build folder),47.8,0.0,12.2,0,0,4981.0,54.1,SIGNOFF OPEN on the listed power goal alone (28.16 mW against 27.55; 9.388 mW own); lane identical to the first build's; release 1.3
clean_8_vxu,2026-12-21,vxu,make SIGNOFF_FLAGS=--record signoff and hand-off (clean checkout of 1a9dd01),69.8,0.0,10.4,0,0,2432.9,19.8,SIGNOFF OPEN on the listed die area and power goals (140.61 mW against 137.8; 7.983 mW own) and the lane's verdict; flat hold +9.2 ps; budgets 272 of 272 (worst +14.0 ps); own checks pass but top utilization; hand-off read back; release 1.3
clean_8_1ghz_lane,2026-12-21,lane,make GRADE=1ghz SIGNOFF_FLAGS=--record signoff (clean checkout of 1a9dd01),42.6,0.0,7.3,0,0,5050.5,54.5,SIGNOFF PASS; 30.96 mW; release 1.3
clean_8_1ghz_vxu,2026-12-21,vxu,make GRADE=1ghz SIGNOFF_FLAGS=--record signoff and hand-off (clean checkout of 1a9dd01),5.9,0.0,12.0,0,0,2492.5,20.0,SIGNOFF OPEN on the listed die area goal alone; 154.56 mW; flat hold +9.5 ps; budgets 272 of 272 (worst +11.8 ps); own checks pass but top utilization; release 1.3
release_6_lane,2026-12-22,lane,signoff run --release lane (clean checkout of 1a9dd01),47.8,0.0,12.2,0,0,4981.0,54.1,SIGNOFF FAIL on the listed power goal alone; record check passed; release 1.3
release_6_vxu,2026-12-22,vxu,signoff run --release vxu (clean checkout of 1a9dd01),69.8,0.0,10.4,0,0,2432.9,19.8,SIGNOFF FAIL on the listed die area and power goals and the lane's verdict (levels); record check passed; release 1.3
release_6_1ghz_lane,2026-12-22,lane,signoff run --release lane-1ghz (clean checkout of 1a9dd01),42.6,0.0,7.3,0,0,5050.5,54.5,SIGNOFF PASS; record check passed; release 1.3
release_6_1ghz_vxu,2026-12-22,vxu,signoff run --release vxu-1ghz (clean checkout of 1a9dd01),5.9,0.0,12.0,0,0,2492.5,20.0,SIGNOFF FAIL on the listed die area goal alone; record check passed; release 1.3
base_13_lane,2026-12-22,lane,make signoff (commit e680e57; release 1.3's design) for the flow's power of each stage,47.8,0.0,12.2,0,0,4981.0,54.1,before figures of record "Power at the RTL": flow power placed 8.211 / after tree 9.722 / final 9.502 mW non-macro; sign-off 28.16 mW as clean_8
base_13_vxu,2026-12-22,vxu,make signoff (commit e680e57; release 1.3's design) for the flow's power of each stage,69.8,0.0,10.4,0,0,2432.9,19.8,before figures of record "Power at the RTL": flow power final 8.171 mW non-macro; sign-off 140.61 mW as clean_8
rtl_lane_1,2026-12-22,lane,final (RTL 2.0 first draft with the store data gate),39.8,0.0,1.4,0,not run,4963.4,53.5,insertion 229.9 to 260.9 ps (release 1.3: 204.9 to 226.2); input hold at FF +1.4 ps on uop_masked; sign-off power of this netlist 25.431 mW (--only power)
rtl_lane_2,2026-12-22,lane,final (rtl_lane_1 with input hold swaps at 20 ps),39.8,0.0,1.4,0,not run,,,28 input buffers swapped on global routes; the worst input paths have no buffer; not kept
rtl_lane_3,2026-12-22,lane,final (rtl_lane_1 with 16 ps hold margin),46.7,0.0,10.7,0,not run,,,kept: input hold at FF +10.7 ps; 32145 cells
rtl_lane_4,2026-12-22,lane,final (scan chains by clock net),38.3,0.0,16.4,0,not run,,,kept: 28780 cells; insertion to 256.8 ps and skew 36.8 ps at SS
rtl_lane_5,2026-12-22,lane,final (store data gate dropped),44.9,0.0,16.2,0,not run,,,kept: insertion to 240.3 ps and skew 22.5 ps at SS; the lane of release 2.0
rtl_lane_6,2026-12-22,lane,final (rtl_lane_5 with the tree's skew bound at 20 ps),49.7,0.0,16.3,0,not run,,,insertion to 244.3 ps and skew 18.9 ps; the top on it spread its registers -24.7 to +25.9 ps; not kept
rtl_signoff_lane,2026-12-22,lane,make signoff (rtl_lane_5),56.3,0.0,16.1,0,0,4890.5,56.5,lane 25.564 mW; SIGNOFF FAIL on the pending power row (goal met) and the record alone
rtl_vxu_1,2026-12-22,vxu,repair (RTL 2.0 first draft: store FIFO and mask registers behind one gate each),,,,,,,,trunks 184 to 188 ps at the tree; detailed placement 384 sites short in the port block regions
rtl_vxu_2,2026-12-22,vxu,repair (gates of at most 64 flops),,,,,,,,trunks 156 to 161 ps; 1832 hold endpoints after the tree (over 1000 scan inputs across gates); 76 sites short
rtl_vxu_3,2026-12-22,vxu,final (scan chains by clock net; lane pin offset 10 ps),6.4,0.0,10.4,0,not run,2565.9,,trunks 145.3 to 151.1 ps; top registers -5.0 to +40.0 ps from the lanes' mean; not kept
rtl_vxu_4,2026-12-22,vxu,final (lane pin offset 20 ps; store data gate),5.5,0.0,-1.8,0,not run,,,trunks 154.6 to 160.2 ps; window -10.0 to +23.1 ps; lane std_data paths +5.5 ps; not kept
rtl_vxu_5,2026-12-22,vxu,ECO (offset 20 ps; store data gate dropped),-4.4,,,0,not run,,,routed trunks 164.1 to 170.8 ps; no leaf flavours within 165 ps
rtl_vxu_6,2026-12-22,vxu,ECO (offset 15 ps),25.3,,,0,not run,,,routed trunks 155.1 to 165.2 ps; window -13.7 to +12.7 ps; no leaf flavours within 165 ps
rtl_vxu_7,2026-12-22,vxu,ECO (offset 13 ps),22.5,,,0,not run,,,routed trunks 174.2 to 181.1 ps
rtl_vxu_8,2026-12-22,vxu,final (offset 14 ps),2.6,0.0,8.2,0,not run,,,trunks 146.6 to 152.6 ps; window -15.0 to +14.5 ps; not kept once the counters changed
rtl_vxu_9,2026-12-22,vxu,final (offset 14 ps; store FIFO back to ungated; on rtl_lane_6),5.3,0.0,10.1,0,not run,,,skew 52.3 ps; window -24.7 to +25.9 ps
rtl_vxu_10,2026-12-22,vxu,ECO (offset 14 ps; AXI4-Lite counters pick their sums),22.4,,,0,not run,,,routed trunks 154.8 to 177.4 ps
rtl_vxu_11,2026-12-22,vxu,final (top gates of the mask unit alone; load-write registers isolated; offset 10 ps),15.8,0.0,30.7,0,not run,,,trunks 153.2 to 164.1 ps; window -10.3 to +10.2 ps; the top of release 2.0
rtl_1ghz_vxu_1,2026-12-22,vxu,ECO (1 GHz; all top gates; offset 14 ps),-100.1,,,0,not run,,,routed trunks 177.9 to 182.5 ps; window to +26.3 ps; AXI4-Lite stall counter -100.1 ps
rtl_1ghz_vxu_2,2026-12-22,vxu,routed (1 GHz; offset 10 ps),-113.6,,,0,not run,,,trunks 153.3 to 159.7 ps; window to +28.7 ps; stall counter after a ripple of 20 gates
rtl_1ghz_vxu_3,2026-12-22,vxu,ECO (1 GHz; counters pick their sums),-3.2,,,0,not run,,,routed trunks 175.1 to 189.0 ps; window to +38.6 ps; the stall counter path met
rtl_1ghz_vxu_4,2026-12-22,vxu,final (1 GHz; the top of release 2.0),26.3,0.0,30.6,0,not run,,,trunks 145.6 to 160.4 ps; window -11.4 to +9.3 ps
clean_9_lane,2026-12-22,lane,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 4f8ef50),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; 25.564 mW (own 6.809); release 2.0
clean_9_vxu,2026-12-22,vxu,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 4f8ef50),67.3,0.0,10.3,0,0,2454.1,20.0,SIGNOFF OPEN on the listed die area goal alone; 129.25 mW (top's own 7.004); flat setup +55.4 and hold +10.3 ps; budgets 272 of 272 (worst +17.4 ps); clock check fails the top registers' window at +20.0 ps (listed); release 2.0
clean_9_1ghz_lane,2026-12-22,lane,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 4f8ef50),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; 28.084 mW (own 7.702); release 2.0
clean_9_1ghz_vxu,2026-12-22,vxu,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 4f8ef50),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF OPEN on the listed die area goal alone; 141.64 mW (top's own 7.721); flat setup +26.6 and hold +11.6 ps; budgets 272 of 272 (worst +15.7 ps); own checks pass but top utilization; release 2.0
rtl_release_0,2026-12-22,vxu,make signoff (clean checkout of 56353e5),67.3,0.0,10.3,0,0,2454.1,20.0,first release build of RTL 2.0: lane SIGNOFF PASS and top OPEN on die area; clock check read three trunks at 166.4 to 170.1 ps where the ECO stage had kept them within 165 ps; superseded by 4f8ef50
release_7_lane,2026-12-22,lane,signoff run --release lane (clean checkout of 4f8ef50),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; record check passed; release 2.0
release_7_vxu,2026-12-22,vxu,signoff run --release vxu (clean checkout of 4f8ef50),67.3,0.0,10.3,0,0,2454.1,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record checks passed; release 2.0
release_7_1ghz_lane,2026-12-22,lane,signoff run --release lane-1ghz (clean checkout of 4f8ef50),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; record check passed; release 2.0
release_7_1ghz_vxu,2026-12-22,vxu,signoff run --release vxu-1ghz (clean checkout of 4f8ef50),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record checks passed; release 2.0
eco_probe_1,2026-12-22,vxu,ECO step of 7665bcf on a copy of clean_9's routed top; clock and flat checks on clean_9's sign-off parasitics,69.7,0.0,10.3,0,0,2454.1,20.0,three own branch heads BUFx4 LVT to SLVT; top registers -10.3 to +13.5 ps from the lanes' mean (was -4.9 to +20.0); flat setup +55.4 and hold +10.3 ps; budgets 272 of 272 (worst +15.9 ps); trunks unchanged
clean_10_lane,2026-12-22,lane,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; 25.564 mW (own 6.809); final DEF byte-identical to clean_9; release 2.0
clean_10_vxu,2026-12-22,vxu,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf),69.7,0.0,10.3,0,0,2454.1,20.0,SIGNOFF OPEN on the listed die area goal alone; 129.255 mW (top's own 7.007); flat setup +55.4 and hold +10.3 ps; budgets 272 of 272 (worst +15.9 ps); clock check passes: top registers -10.3 to +13.5 ps from the lanes' mean; own checks pass but top utilization; release 2.0
clean_10_1ghz_lane,2026-12-22,lane,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; 28.084 mW (own 7.702); final DEF byte-identical to clean_9_1ghz; release 2.0
clean_10_1ghz_vxu,2026-12-22,vxu,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF OPEN on the listed die area goal alone; 141.64 mW (top's own 7.721); final DEF byte-identical to clean_9_1ghz (ECO step not triggered); own checks pass but top utilization; release 2.0
release_8_lane,2026-12-22,lane,signoff run --release lane (clean checkout of 7665bcf),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; record check passed; release 2.0
release_8_vxu,2026-12-22,vxu,signoff run --release vxu (clean checkout of 7665bcf),69.7,0.0,10.3,0,0,2454.1,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record checks passed; release 2.0
release_8_1ghz_lane,2026-12-22,lane,signoff run --release lane-1ghz (clean checkout of 7665bcf),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; record check passed; release 2.0
release_8_1ghz_vxu,2026-12-22,vxu,signoff run --release vxu-1ghz (clean checkout of 7665bcf),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record checks passed; release 2.0
clean_11_lane,2026-12-22,lane,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf; replaced machine),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; runs/signoff.csv and budget tables equal to clean_10's; pictures byte-identical; release 2.0 rebuilt
clean_11_vxu,2026-12-22,vxu,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf; replaced machine),69.7,0.0,10.3,0,0,2454.1,20.0,SIGNOFF OPEN on the listed die area goal alone; figures equal to clean_10's; own checks pass but top utilization; release 2.0 rebuilt
clean_11_1ghz_lane,2026-12-22,lane,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf; replaced machine),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; figures and budget table equal to clean_10_1ghz's; release 2.0 rebuilt
clean_11_1ghz_vxu,2026-12-22,vxu,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of 7665bcf; replaced machine),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF OPEN on the listed die area goal alone; figures equal to clean_10_1ghz's; own checks pass but top utilization; release 2.0 rebuilt
release_9_lane,2026-12-22,lane,signoff run --release lane (clean checkout of 7665bcf; replaced machine),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; record check 16 of 16; release 2.0 rebuilt
release_9_vxu,2026-12-22,vxu,signoff run --release vxu (clean checkout of 7665bcf; replaced machine),69.7,0.0,10.3,0,0,2454.1,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record (17 of 17) checks passed; release 2.0 rebuilt
release_9_1ghz_lane,2026-12-22,lane,signoff run --release lane-1ghz (clean checkout of 7665bcf; replaced machine),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; record check 16 of 16; release 2.0 rebuilt
release_9_1ghz_vxu,2026-12-22,vxu,signoff run --release vxu-1ghz (clean checkout of 7665bcf; replaced machine),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record (17 of 17) checks passed; release 2.0 rebuilt
port_rates_1,2026-12-22,vxu,RTL simulation (make port-rates; RTL of release 2.0),,,,,,,,"load: 40 beats in 48 cycles with ld_ready low in 8; store: 200 STOREs with st_ready high, last beat 459 cycles after the first offer (0.436 beats a cycle); record ""Load and store beat rates"""
derate_1_lane,2026-12-22,lane,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff (working tree of cab97e9 before its commit; 900 MHz),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; runs/signoff.csv unchanged; pictures byte-identical to release 2.0's; sdc check 20 of 20 with the shared macro derate
derate_1_vxu,2026-12-22,vxu,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff (working tree of cab97e9 before its commit; 900 MHz),69.7,0.0,10.3,0,0,2454.1,20.0,SIGNOFF OPEN on the listed die area goal alone; runs/signoff.csv unchanged; own checks pass but top utilization
derate_1_1ghz_lane,2026-12-22,lane,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 signoff (working tree of cab97e9 before its commit),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; runs/signoff.csv unchanged; pictures byte-identical to release 2.0's
derate_1_1ghz_vxu,2026-12-22,vxu,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 signoff (working tree of cab97e9 before its commit),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF OPEN on the listed die area goal alone; runs/signoff.csv unchanged; own checks pass but top utilization
flat_derate_before,2026-12-22,vxu,make flat-timing flat-path on derate_1 with the constraint files of 260cb1f (both grades),55.4,0.0,10.3,,,,,"900 MHz: setup SS +55.4 func / +5404.1 shift, hold SS +30.5, FF +10.3 both modes; 1 GHz: +26.6 / +5492.0, +31.8, +11.6; u_lane0 u_rf_a arc 228.9 ps SS / 207.1 ps FF, path slack +687.8 / +206.7 (900 MHz), +562.9 / +201.3 (1 GHz); budget tables equal to the committed ones; record ""Flat timing: the lane macros' 10% derate"""
flat_derate_after,2026-12-22,vxu,make flat-timing flat-path on derate_1 with the constraint files of cab97e9 (both grades),55.4,0.0,10.3,,,,,"all flat worst slacks equal to flat_derate_before; arc 239.8 ps SS / 196.2 ps FF, path slack +676.9 / +195.8 (900 MHz), +552.0 / +190.4 (1 GHz); budget tables byte-identical; no path fails, no ECO"
clean_12_lane,2026-12-23,lane,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of cab97e9),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; runs/signoff.csv and budget table unchanged; pictures byte-identical to release 2.0's; release 2.1
clean_12_vxu,2026-12-23,vxu,make SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of cab97e9),69.7,0.0,10.3,0,0,2454.1,20.0,SIGNOFF OPEN on the listed die area goal alone; flat +55.4 / +10.3 ps with every macro derated 10%; own checks pass but top utilization; hand-off read-back passes (34 views); release 2.1
clean_12_1ghz_lane,2026-12-23,lane,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of cab97e9),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; figures and budget table unchanged; pictures byte-identical; release 2.1
clean_12_1ghz_vxu,2026-12-23,vxu,make GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 signoff and hand-off (clean checkout of cab97e9),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF OPEN on the listed die area goal alone; flat +26.6 / +11.6 ps; own checks pass but top utilization; hand-off read-back passes; release 2.1
release_10_lane,2026-12-23,lane,signoff run --release lane (clean checkout of cab97e9),56.3,0.0,16.1,0,0,4890.5,53.5,SIGNOFF PASS; record check 16 of 16; release 2.1
release_10_vxu,2026-12-23,vxu,signoff run --release vxu (clean checkout of cab97e9),69.7,0.0,10.3,0,0,2454.1,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record (17 of 17) checks passed; release 2.1
release_10_1ghz_lane,2026-12-23,lane,signoff run --release lane-1ghz (clean checkout of cab97e9),36.6,0.0,15.7,0,0,4978.5,54.4,SIGNOFF PASS; record check 16 of 16; release 2.1
release_10_1ghz_vxu,2026-12-23,vxu,signoff run --release vxu-1ghz (clean checkout of cab97e9),28.5,0.0,11.6,0,0,2486.8,20.0,SIGNOFF FAIL on the listed die area goal alone; levels and record (17 of 17) checks passed; release 2.1
