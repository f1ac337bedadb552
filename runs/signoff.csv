name,figure,value
mxu,bench_cycles,16936
mxu,bench_first_ar_cycle,165
mxu,bench_frozen_end_ns,1777.2
mxu,bench_frozen_start_ns,134.9
mxu,bench_idle_end_ns,2031
mxu,bench_idle_start_ns,33
mxu,bench_last_b_cycle,16936
mxu,bench_mac_utilization_pct,96.74
mxu,bench_workload_end_ns,11313
mxu,bench_workload_start_ns,33.6
mxu,cell_area_um2,19164.5
mxu,core_area_um2,39893.6
mxu,die_area_um2,40768.5
mxu,excepted_endpoints,13536
mxu,exceptions,16
mxu,hold_slack_ns,0.001329
mxu,max_delays_ns,30.666
mxu,period_ns,0.666
mxu,power_mw,182.107
mxu,setup_slack_ns,0.002917
mxu,synth_cells,85628
mxu,timed_endpoints,109988
mxu,wire_length_um,810212
mxu_1g6,bench_cycles,16937
mxu_1g6,bench_first_ar_cycle,165
mxu_1g6,bench_frozen_end_ns,1664.8
mxu_1g6,bench_frozen_start_ns,128
mxu_1g6,bench_idle_end_ns,1907.7
mxu_1g6,bench_idle_start_ns,29.7
mxu_1g6,bench_last_b_cycle,16937
mxu_1g6,bench_mac_utilization_pct,96.73
mxu_1g6,bench_workload_end_ns,10632.9
mxu_1g6,bench_workload_start_ns,30.4
mxu_1g6,cell_area_um2,20227.1
mxu_1g6,core_area_um2,39893.6
mxu_1g6,die_area_um2,40768.5
mxu_1g6,excepted_endpoints,11518
mxu_1g6,exceptions,16
mxu_1g6,hold_slack_ns,0.00138
mxu_1g6,max_delays_ns,30.625
mxu_1g6,period_ns,0.625
mxu_1g6,power_mw,199.247
mxu_1g6,setup_slack_ns,-0.025366
mxu_1g6,synth_cells,90622
mxu_1g6,timed_endpoints,119994
mxu_1g6,wire_length_um,803003
mxu_eco1,bench_cycles,16936
mxu_eco1,bench_first_ar_cycle,165
mxu_eco1,bench_frozen_end_ns,1777.2
mxu_eco1,bench_frozen_start_ns,134.9
mxu_eco1,bench_idle_end_ns,2031
mxu_eco1,bench_idle_start_ns,33
mxu_eco1,bench_last_b_cycle,16936
mxu_eco1,bench_mac_utilization_pct,96.74
mxu_eco1,bench_workload_end_ns,11313
mxu_eco1,bench_workload_start_ns,33.6
mxu_eco1,cell_area_um2,18326.2
mxu_eco1,core_area_um2,39893.6
mxu_eco1,die_area_um2,40768.5
mxu_eco1,excepted_endpoints,12666
mxu_eco1,exceptions,16
mxu_eco1,hold_slack_ns,0.003527
mxu_eco1,max_delays_ns,30.666
mxu_eco1,period_ns,0.666
mxu_eco1,power_mw,177.044
mxu_eco1,setup_slack_ns,0.002649
mxu_eco1,synth_cells,84431
mxu_eco1,timed_endpoints,109983
mxu_eco1,wire_length_um,781572
