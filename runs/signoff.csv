name,figure,value
lane,bench_mask_path_cycles,6
lane,bench_uops_per_cycle,1
lane,cell_area_um2,5037.78
lane,core_area_um2,9961.57
lane,die_area_um2,10010.8
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.0055
lane,period_ns,1.111
lane,power_mw,28.5341
lane,setup_slack_ns,0.061245
lane,synth_cells,24896
lane,timed_endpoints,28968
lane,wire_length_um,206919
vxu,bench_mask_path_cycles,6
vxu,bench_uops_per_cycle,1
vxu,cell_area_um2,2591.04
vxu,core_area_um2,14162
vxu,die_area_um2,61013.2
vxu,excepted_endpoints,32
vxu,exceptions,10
vxu,hold_slack_ns,0.008272
vxu,max_delays_ns,13.333
vxu,period_ns,1.111
vxu,power_mw,142.554
vxu,setup_slack_ns,0.079115
vxu,synth_cells,10393
vxu,timed_endpoints,15742
vxu,wire_length_um,198110
