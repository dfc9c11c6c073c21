name,figure,value
pfit,bench_cycles,52656
pfit,bench_four_pulse_cycles,4777
pfit,bench_lanes,4
pfit,bench_single_pulse_cycles,881
pfit,cell_area_um2,592881
pfit,core_area_um2,3.68e+06
pfit,die_area_um2,3.76736e+06
pfit,excepted_endpoints,7184
pfit,exceptions,16
pfit,four_pulse_pass_times,18.6602
pfit,hold_slack_ns,0.115301
pfit,max_delays_ns,102.5
pfit,period_ns,12.5
pfit,power_mw,128.217
pfit,setup_slack_ns,0.864455
pfit,single_pulse_pass_times,3.44141
pfit,synth_cells,33434
pfit,timed_endpoints,39724
pfit,wire_length_um,3.07796e+06
