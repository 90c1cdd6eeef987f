name,figure,value
lane,bench_mask_path_cycles,6
lane,bench_uops_per_cycle,1
lane,cell_area_um2,4980.99
lane,core_area_um2,9961.57
lane,die_area_um2,10010.8
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.01224
lane,period_ns,1.111
lane,power_mw,28.1603
lane,setup_slack_ns,0.047758
lane,synth_cells,24896
lane,timed_endpoints,28968
lane,wire_length_um,207257
lane-1ghz,bench_mask_path_cycles,6
lane-1ghz,bench_uops_per_cycle,1
lane-1ghz,cell_area_um2,5050.5
lane-1ghz,core_area_um2,9961.57
lane-1ghz,die_area_um2,10010.8
lane-1ghz,excepted_endpoints,0
lane-1ghz,exceptions,2
lane-1ghz,hold_slack_ns,0.007289
lane-1ghz,period_ns,1
lane-1ghz,power_mw,30.9584
lane-1ghz,setup_slack_ns,0.042579
lane-1ghz,synth_cells,25143
lane-1ghz,timed_endpoints,28968
lane-1ghz,wire_length_um,211183
vxu,bench_mask_path_cycles,6
vxu,bench_uops_per_cycle,1
vxu,cell_area_um2,2432.88
vxu,core_area_um2,14162
vxu,die_area_um2,61013.2
vxu,excepted_endpoints,32
vxu,exceptions,10
vxu,hold_slack_ns,0.010404
vxu,max_delays_ns,13.333
vxu,period_ns,1.111
vxu,power_mw,140.614
vxu,setup_slack_ns,0.069779
vxu,synth_cells,10386
vxu,timed_endpoints,15742
vxu,wire_length_um,186769
vxu-1ghz,bench_mask_path_cycles,6
vxu-1ghz,bench_uops_per_cycle,1
vxu-1ghz,cell_area_um2,2492.47
vxu-1ghz,core_area_um2,14162
vxu-1ghz,die_area_um2,61013.2
vxu-1ghz,excepted_endpoints,32
vxu-1ghz,exceptions,10
vxu-1ghz,hold_slack_ns,0.011965
vxu-1ghz,max_delays_ns,13
vxu-1ghz,period_ns,1
vxu-1ghz,power_mw,154.562
vxu-1ghz,setup_slack_ns,0.005855
vxu-1ghz,synth_cells,10847
vxu-1ghz,timed_endpoints,15742
vxu-1ghz,wire_length_um,192493
