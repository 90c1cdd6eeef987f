name,figure,value
lane,bench_mask_path_cycles,6
lane,bench_uops_per_cycle,1
lane,cell_area_um2,4890.54
lane,core_area_um2,9961.57
lane,die_area_um2,10010.8
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.01613
lane,period_ns,1.111
lane,power_mw,25.5641
lane,setup_slack_ns,0.056257
lane,synth_cells,24622
lane,timed_endpoints,28980
lane,wire_length_um,234119
lane-1ghz,bench_mask_path_cycles,6
lane-1ghz,bench_uops_per_cycle,1
lane-1ghz,cell_area_um2,4978.46
lane-1ghz,core_area_um2,9961.57
lane-1ghz,die_area_um2,10010.8
lane-1ghz,excepted_endpoints,0
lane-1ghz,exceptions,2
lane-1ghz,hold_slack_ns,0.015701
lane-1ghz,period_ns,1
lane-1ghz,power_mw,28.084
lane-1ghz,setup_slack_ns,0.03658
lane-1ghz,synth_cells,25209
lane-1ghz,timed_endpoints,28980
lane-1ghz,wire_length_um,252019
vxu,bench_mask_path_cycles,6
vxu,bench_uops_per_cycle,1
vxu,cell_area_um2,2454.13
vxu,core_area_um2,14162
vxu,die_area_um2,61013.2
vxu,excepted_endpoints,32
vxu,exceptions,10
vxu,hold_slack_ns,0.010332
vxu,max_delays_ns,13.333
vxu,period_ns,1.111
vxu,power_mw,129.255
vxu,setup_slack_ns,0.069735
vxu,synth_cells,10831
vxu,timed_endpoints,15760
vxu,wire_length_um,191238
vxu-1ghz,bench_mask_path_cycles,6
vxu-1ghz,bench_uops_per_cycle,1
vxu-1ghz,cell_area_um2,2486.76
vxu-1ghz,core_area_um2,14162
vxu-1ghz,die_area_um2,61013.2
vxu-1ghz,excepted_endpoints,32
vxu-1ghz,exceptions,10
vxu-1ghz,hold_slack_ns,0.011594
vxu-1ghz,max_delays_ns,13
vxu-1ghz,period_ns,1
vxu-1ghz,power_mw,141.64
vxu-1ghz,setup_slack_ns,0.028491
vxu-1ghz,synth_cells,11005
vxu-1ghz,timed_endpoints,15760
vxu-1ghz,wire_length_um,188635
