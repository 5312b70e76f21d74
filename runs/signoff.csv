name,figure,value
dentil_cgra-1.0,bench_cycles,3611
dentil_cgra-1.0,bench_macs_per_cycle,20
dentil_cgra-1.0,bench_steady_end_ns,22378.3
dentil_cgra-1.0,bench_steady_start_ns,20062.7
dentil_cgra-1.0,cell_area_um2,416586
dentil_cgra-1.0,core_area_um2,5.4856e+06
dentil_cgra-1.0,die_area_um2,5.54554e+06
dentil_cgra-1.0,excepted_endpoints,4016
dentil_cgra-1.0,exceptions,14
dentil_cgra-1.0,hold_slack_ns,0.059997
dentil_cgra-1.0,max_delays_ns,6.45
dentil_cgra-1.0,period_ns,6.45
dentil_cgra-1.0,power_mw,185.089
dentil_cgra-1.0,setup_slack_ns,0.186065
dentil_cgra-1.0,synth_cells,9590
dentil_cgra-1.0,timed_endpoints,33639
dentil_cgra-1.0,wire_length_um,3.04068e+06
dentil_cgra-1.1,bench_cycles,3611
dentil_cgra-1.1,bench_macs_per_cycle,20
dentil_cgra-1.1,bench_steady_end_ns,22378.3
dentil_cgra-1.1,bench_steady_start_ns,20062.7
dentil_cgra-1.1,cell_area_um2,418357
dentil_cgra-1.1,core_area_um2,5.07181e+06
dentil_cgra-1.1,die_area_um2,5.12781e+06
dentil_cgra-1.1,excepted_endpoints,4016
dentil_cgra-1.1,exceptions,14
dentil_cgra-1.1,hold_slack_ns,0.004225
dentil_cgra-1.1,max_delays_ns,6.45
dentil_cgra-1.1,period_ns,6.45
dentil_cgra-1.1,power_mw,186.166
dentil_cgra-1.1,setup_slack_ns,0.167441
dentil_cgra-1.1,synth_cells,9600
dentil_cgra-1.1,timed_endpoints,33639
dentil_cgra-1.1,wire_length_um,3.17783e+06
dentil_cgra-1.2,bench_cycles,3611
dentil_cgra-1.2,bench_macs_per_cycle,20
dentil_cgra-1.2,bench_steady_end_ns,22378.3
dentil_cgra-1.2,bench_steady_start_ns,20062.7
dentil_cgra-1.2,cell_area_um2,418992
dentil_cgra-1.2,core_area_um2,5.03485e+06
dentil_cgra-1.2,die_area_um2,5.09088e+06
dentil_cgra-1.2,excepted_endpoints,4016
dentil_cgra-1.2,exceptions,14
dentil_cgra-1.2,hold_slack_ns,0.046059
dentil_cgra-1.2,max_delays_ns,6.45
dentil_cgra-1.2,period_ns,6.45
dentil_cgra-1.2,power_mw,186.289
dentil_cgra-1.2,setup_slack_ns,0.180126
dentil_cgra-1.2,synth_cells,9570
dentil_cgra-1.2,timed_endpoints,33639
dentil_cgra-1.2,wire_length_um,3.12698e+06
dentil_cgra-1.3,bench_cycles,3611
dentil_cgra-1.3,bench_macs_per_cycle,20
dentil_cgra-1.3,bench_steady_end_ns,22378.3
dentil_cgra-1.3,bench_steady_start_ns,20062.7
dentil_cgra-1.3,cell_area_um2,415441
dentil_cgra-1.3,core_area_um2,5.03485e+06
dentil_cgra-1.3,die_area_um2,5.09088e+06
dentil_cgra-1.3,excepted_endpoints,4030
dentil_cgra-1.3,exceptions,14
dentil_cgra-1.3,hold_slack_ns,0.061408
dentil_cgra-1.3,max_delays_ns,6.45
dentil_cgra-1.3,period_ns,6.45
dentil_cgra-1.3,power_mw,186.472
dentil_cgra-1.3,setup_slack_ns,0.15628
dentil_cgra-1.3,synth_cells,9577
dentil_cgra-1.3,timed_endpoints,33646
dentil_cgra-1.3,wire_length_um,2.99881e+06
dentil_cgra-1.4,bench_cycles,3630
dentil_cgra-1.4,bench_macs_per_cycle,20
dentil_cgra-1.4,bench_steady_end_ns,22494.4
dentil_cgra-1.4,bench_steady_start_ns,20178.8
dentil_cgra-1.4,cell_area_um2,419141
dentil_cgra-1.4,core_area_um2,5.03485e+06
dentil_cgra-1.4,die_area_um2,5.09088e+06
dentil_cgra-1.4,excepted_endpoints,4222
dentil_cgra-1.4,exceptions,14
dentil_cgra-1.4,hold_slack_ns,0.061408
dentil_cgra-1.4,max_delays_ns,6.45
dentil_cgra-1.4,period_ns,6.45
dentil_cgra-1.4,power_mw,186.716
dentil_cgra-1.4,setup_slack_ns,0.154345
dentil_cgra-1.4,synth_cells,9700
dentil_cgra-1.4,timed_endpoints,33862
dentil_cgra-1.4,wire_length_um,3.067e+06
dentil_cgra-1.5,bench_cycles,3977
dentil_cgra-1.5,bench_macs_per_cycle,20
dentil_cgra-1.5,bench_steady_end_ns,24674.5
dentil_cgra-1.5,bench_steady_start_ns,22358.9
dentil_cgra-1.5,cell_area_um2,408260
dentil_cgra-1.5,core_area_um2,5.03485e+06
dentil_cgra-1.5,die_area_um2,5.09088e+06
dentil_cgra-1.5,excepted_endpoints,3998
dentil_cgra-1.5,exceptions,14
dentil_cgra-1.5,hold_slack_ns,0.061562
dentil_cgra-1.5,max_delays_ns,6.45
dentil_cgra-1.5,period_ns,6.45
dentil_cgra-1.5,power_mw,186.082
dentil_cgra-1.5,setup_slack_ns,0.347944
dentil_cgra-1.5,synth_cells,9809
dentil_cgra-1.5,timed_endpoints,33558
dentil_cgra-1.5,wire_length_um,2.98668e+06
dentil_tile-1.0,bench_cycles,3611
dentil_tile-1.0,bench_macs_per_cycle,20
dentil_tile-1.0,bench_steady_end_ns,22378.3
dentil_tile-1.0,bench_steady_start_ns,20062.7
dentil_tile-1.0,cell_area_um2,367937
dentil_tile-1.0,core_area_um2,537701
dentil_tile-1.0,die_area_um2,537701
dentil_tile-1.0,excepted_endpoints,0
dentil_tile-1.0,exceptions,7
dentil_tile-1.0,hold_slack_ns,0.054751
dentil_tile-1.0,period_ns,6.45
dentil_tile-1.0,power_mw,24.7653
dentil_tile-1.0,setup_slack_ns,0.109386
dentil_tile-1.0,synth_cells,20364
dentil_tile-1.0,timed_endpoints,22415
dentil_tile-1.0,wire_length_um,1.53804e+06
dentil_tile-1.1,bench_cycles,3611
dentil_tile-1.1,bench_macs_per_cycle,20
dentil_tile-1.1,bench_steady_end_ns,22378.3
dentil_tile-1.1,bench_steady_start_ns,20062.7
dentil_tile-1.1,cell_area_um2,371667
dentil_tile-1.1,core_area_um2,537585
dentil_tile-1.1,die_area_um2,537585
dentil_tile-1.1,excepted_endpoints,0
dentil_tile-1.1,exceptions,7
dentil_tile-1.1,hold_slack_ns,0.071251
dentil_tile-1.1,period_ns,6.45
dentil_tile-1.1,power_mw,24.8971
dentil_tile-1.1,setup_slack_ns,0.008962
dentil_tile-1.1,synth_cells,20364
dentil_tile-1.1,timed_endpoints,22415
dentil_tile-1.1,wire_length_um,1.43547e+06
dentil_tile-1.2,bench_cycles,3611
dentil_tile-1.2,bench_macs_per_cycle,20
dentil_tile-1.2,bench_steady_end_ns,22378.3
dentil_tile-1.2,bench_steady_start_ns,20062.7
dentil_tile-1.2,cell_area_um2,367454
dentil_tile-1.2,core_area_um2,537788
dentil_tile-1.2,die_area_um2,537788
dentil_tile-1.2,excepted_endpoints,0
dentil_tile-1.2,exceptions,7
dentil_tile-1.2,hold_slack_ns,0.069838
dentil_tile-1.2,period_ns,6.45
dentil_tile-1.2,power_mw,24.9862
dentil_tile-1.2,setup_slack_ns,0.047337
dentil_tile-1.2,synth_cells,20364
dentil_tile-1.2,timed_endpoints,22415
dentil_tile-1.2,wire_length_um,1.43967e+06
dentil_tile-1.3,bench_cycles,3611
dentil_tile-1.3,bench_macs_per_cycle,20
dentil_tile-1.3,bench_steady_end_ns,22378.3
dentil_tile-1.3,bench_steady_start_ns,20062.7
dentil_tile-1.3,cell_area_um2,368046
dentil_tile-1.3,core_area_um2,537788
dentil_tile-1.3,die_area_um2,537788
dentil_tile-1.3,excepted_endpoints,0
dentil_tile-1.3,exceptions,7
dentil_tile-1.3,hold_slack_ns,0.071276
dentil_tile-1.3,period_ns,6.45
dentil_tile-1.3,power_mw,25.0026
dentil_tile-1.3,setup_slack_ns,0.064798
dentil_tile-1.3,synth_cells,20364
dentil_tile-1.3,timed_endpoints,22415
dentil_tile-1.3,wire_length_um,1.43945e+06
dentil_tile-1.4,bench_cycles,3630
dentil_tile-1.4,bench_macs_per_cycle,20
dentil_tile-1.4,bench_steady_end_ns,22494.4
dentil_tile-1.4,bench_steady_start_ns,20178.8
dentil_tile-1.4,cell_area_um2,368046
dentil_tile-1.4,core_area_um2,537788
dentil_tile-1.4,die_area_um2,537788
dentil_tile-1.4,excepted_endpoints,0
dentil_tile-1.4,exceptions,7
dentil_tile-1.4,hold_slack_ns,0.071276
dentil_tile-1.4,period_ns,6.45
dentil_tile-1.4,power_mw,24.9901
dentil_tile-1.4,setup_slack_ns,0.064798
dentil_tile-1.4,synth_cells,20364
dentil_tile-1.4,timed_endpoints,22415
dentil_tile-1.4,wire_length_um,1.43945e+06
dentil_tile-1.5,bench_cycles,3977
dentil_tile-1.5,bench_macs_per_cycle,20
dentil_tile-1.5,bench_steady_end_ns,24674.5
dentil_tile-1.5,bench_steady_start_ns,22358.9
dentil_tile-1.5,cell_area_um2,377114
dentil_tile-1.5,core_area_um2,537788
dentil_tile-1.5,die_area_um2,537788
dentil_tile-1.5,excepted_endpoints,0
dentil_tile-1.5,exceptions,7
dentil_tile-1.5,hold_slack_ns,0.033673
dentil_tile-1.5,period_ns,6.45
dentil_tile-1.5,power_mw,25.2014
dentil_tile-1.5,setup_slack_ns,0.07721
dentil_tile-1.5,synth_cells,20558
dentil_tile-1.5,timed_endpoints,22415
dentil_tile-1.5,wire_length_um,1.46678e+06
