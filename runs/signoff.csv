name,figure,value
mxu,cell_area_um2,18854.2
mxu,core_area_um2,39756.5
mxu,die_area_um2,40629.9
mxu,excepted_endpoints,13580
mxu,exceptions,16
mxu,hold_slack_ns,0.007691
mxu,max_delays_ns,30.666
mxu,period_ns,0.666
mxu,power_mw,177.69
mxu,setup_slack_ns,-0.010159
mxu,synth_cells,84573
mxu,timed_endpoints,110066
mxu,wire_length_um,794370
