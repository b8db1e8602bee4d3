name,figure,value
ces_top,bench_acr_update_pct,100
ces_top,bench_cycles,32443
ces_top,bench_egress_accept_pct,100
ces_top,cell_area_um2,708786
ces_top,core_area_um2,7.21653e+06
ces_top,die_area_um2,7.45212e+06
ces_top,excepted_endpoints,324
ces_top,exceptions,9
ces_top,hold_slack_ns,0.054618
ces_top,max_delays_ns,12.86
ces_top,period_ns,12.86
ces_top,power_mw,202.735
ces_top,setup_slack_ns,0.001657
ces_top,synth_cells,60088
ces_top,timed_endpoints,49016
ces_top,wire_length_um,5.76402e+06
