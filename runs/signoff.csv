name,figure,value
dentil_cgra,bench_cycles,3611
dentil_cgra,bench_macs_per_cycle,20
dentil_cgra,bench_steady_end_ns,22378.3
dentil_cgra,bench_steady_start_ns,20062.7
dentil_cgra,cell_area_um2,416586
dentil_cgra,core_area_um2,5.4856e+06
dentil_cgra,die_area_um2,5.54554e+06
dentil_cgra,excepted_endpoints,4016
dentil_cgra,exceptions,14
dentil_cgra,hold_slack_ns,0.059997
dentil_cgra,max_delays_ns,6.45
dentil_cgra,period_ns,6.45
dentil_cgra,power_mw,185.089
dentil_cgra,setup_slack_ns,0.186065
dentil_cgra,synth_cells,9590
dentil_cgra,timed_endpoints,33639
dentil_cgra,wire_length_um,3.04068e+06
dentil_tile,bench_cycles,3611
dentil_tile,bench_macs_per_cycle,20
dentil_tile,bench_steady_end_ns,22378.3
dentil_tile,bench_steady_start_ns,20062.7
dentil_tile,cell_area_um2,367937
dentil_tile,core_area_um2,537701
dentil_tile,die_area_um2,537701
dentil_tile,excepted_endpoints,0
dentil_tile,exceptions,7
dentil_tile,hold_slack_ns,0.054751
dentil_tile,period_ns,6.45
dentil_tile,power_mw,24.7653
dentil_tile,setup_slack_ns,0.109386
dentil_tile,synth_cells,20364
dentil_tile,timed_endpoints,22415
dentil_tile,wire_length_um,1.53804e+06
