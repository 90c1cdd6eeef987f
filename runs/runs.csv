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
