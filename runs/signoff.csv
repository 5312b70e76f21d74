name,figure,value
dentil_tile,bench_cycles,3611
dentil_tile,bench_macs_per_cycle,20
dentil_tile,bench_steady_end_ns,22378.3
dentil_tile,bench_steady_start_ns,20062.7
dentil_tile,cell_area_um2,364241
dentil_tile,core_area_um2,537701
dentil_tile,die_area_um2,537701
dentil_tile,excepted_endpoints,0
dentil_tile,exceptions,7
dentil_tile,hold_slack_ns,0.053396
dentil_tile,period_ns,6.45
dentil_tile,power_mw,24.7397
dentil_tile,setup_slack_ns,0.110058
dentil_tile,synth_cells,20364
dentil_tile,timed_endpoints,22415
dentil_tile,wire_length_um,1.53993e+06
