name,figure,value
ces_top,bench_acr_update_pct,100
ces_top,bench_cycles,32443
ces_top,bench_egress_accept_pct,100
ces_top,cell_area_um2,735911
ces_top,core_area_um2,7.21653e+06
ces_top,die_area_um2,7.45212e+06
ces_top,excepted_endpoints,13962
ces_top,exceptions,10
ces_top,hold_slack_ns,0.051231
ces_top,max_delays_ns,12.86
ces_top,period_ns,12.86
ces_top,power_mw,205.344
ces_top,setup_slack_ns,-0.086676
ces_top,synth_cells,61538
ces_top,timed_endpoints,63180
ces_top,wire_length_um,6.13659e+06
ces_top_eco1,bench_acr_update_pct,100
ces_top_eco1,bench_cycles,32443
ces_top_eco1,bench_egress_accept_pct,100
ces_top_eco1,cell_area_um2,709404
ces_top_eco1,core_area_um2,7.21653e+06
ces_top_eco1,die_area_um2,7.45212e+06
ces_top_eco1,excepted_endpoints,324
ces_top_eco1,exceptions,9
ces_top_eco1,hold_slack_ns,0.054618
ces_top_eco1,max_delays_ns,12.86
ces_top_eco1,period_ns,12.86
ces_top_eco1,power_mw,202.755
ces_top_eco1,setup_slack_ns,0.003855
ces_top_eco1,synth_cells,60062
ces_top_eco1,timed_endpoints,49016
ces_top_eco1,wire_length_um,5.78189e+06
