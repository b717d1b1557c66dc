name,figure,value
fde_link,bench_cycles,11436
fde_link,bench_dfe_msps,245.76
fde_link,bench_link_word_rate_pct,100
fde_link,bench_rx_latency_ns,185.37
fde_link,cell_area_um2,692529
fde_link,core_area_um2,1.16235e+06
fde_link,die_area_um2,1.17369e+06
fde_link,excepted_endpoints,266
fde_link,exceptions,17
fde_link,hold_slack_ns,0.061995
fde_link,max_delays_ns,6
fde_link,period_ns,8
fde_link,power_mw,22.1547
fde_link,setup_slack_ns,0.803991
fde_link,synth_cells,25346
fde_link,timed_endpoints,33170
fde_link,wire_length_um,2.10356e+06
fde_link-eco,bench_cycles,11436
fde_link-eco,bench_dfe_msps,245.76
fde_link-eco,bench_link_word_rate_pct,100
fde_link-eco,bench_rx_latency_ns,177.05
fde_link-eco,cell_area_um2,648361
fde_link-eco,core_area_um2,1.15863e+06
fde_link-eco,die_area_um2,1.17369e+06
fde_link-eco,excepted_endpoints,262
fde_link-eco,exceptions,17
fde_link-eco,hold_slack_ns,0.069704
fde_link-eco,max_delays_ns,6
fde_link-eco,period_ns,8
fde_link-eco,power_mw,20.8355
fde_link-eco,setup_slack_ns,0.983847
fde_link-eco,synth_cells,23349
fde_link-eco,timed_endpoints,31987
fde_link-eco,wire_length_um,2.05474e+06
fde_top,bench_cycles,11436
fde_top,bench_dfe_msps,245.76
fde_top,bench_link_word_rate_pct,100
fde_top,bench_rx_latency_ns,185.37
fde_top,cell_area_um2,240542
fde_top,core_area_um2,8.06218e+06
fde_top,die_area_um2,8.19322e+06
fde_top,excepted_endpoints,236
fde_top,exceptions,15
fde_top,hold_slack_ns,0.112479
fde_top,max_delays_ns,6
fde_top,period_ns,8
fde_top,power_mw,110.591
fde_top,setup_slack_ns,0.089688
fde_top,synth_cells,6690
fde_top,timed_endpoints,12207
fde_top,wire_length_um,2.39047e+06
fde_top-eco,bench_cycles,11436
fde_top-eco,bench_dfe_msps,245.76
fde_top-eco,bench_link_word_rate_pct,100
fde_top-eco,bench_rx_latency_ns,177.05
fde_top-eco,cell_area_um2,209819
fde_top-eco,core_area_um2,8.59013e+06
fde_top-eco,die_area_um2,8.72304e+06
fde_top-eco,excepted_endpoints,222
fde_top-eco,exceptions,15
fde_top-eco,hold_slack_ns,0.103106
fde_top-eco,max_delays_ns,6
fde_top-eco,period_ns,8
fde_top-eco,power_mw,103.45
fde_top-eco,setup_slack_ns,0.707959
fde_top-eco,synth_cells,6188
fde_top-eco,timed_endpoints,11207
fde_top-eco,wire_length_um,2.17846e+06
