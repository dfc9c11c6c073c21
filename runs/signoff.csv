name,figure,value
pfit,bench_cycles,52656
pfit,bench_four_pulse_cycles,4777
pfit,bench_lanes,4
pfit,bench_single_pulse_cycles,881
pfit,cell_area_um2,564277
pfit,core_area_um2,3.68e+06
pfit,die_area_um2,3.76736e+06
pfit,excepted_endpoints,7184
pfit,exceptions,16
pfit,four_pulse_pass_times,18.6602
pfit,hold_slack_ns,0.088367
pfit,max_delays_ns,102.5
pfit,period_ns,12.5
pfit,power_mw,129.258
pfit,setup_slack_ns,0.943991
pfit,single_pulse_pass_times,3.44141
pfit,synth_cells,33732
pfit,timed_endpoints,39718
pfit,wire_length_um,3.03917e+06
pfit_eco1,bench_cycles,52656
pfit_eco1,bench_four_pulse_cycles,4777
pfit_eco1,bench_lanes,4
pfit_eco1,bench_single_pulse_cycles,881
pfit_eco1,cell_area_um2,564436
pfit_eco1,core_area_um2,3.68e+06
pfit_eco1,die_area_um2,3.76736e+06
pfit_eco1,excepted_endpoints,7184
pfit_eco1,exceptions,16
pfit_eco1,four_pulse_pass_times,18.6602
pfit_eco1,hold_slack_ns,0.088383
pfit_eco1,max_delays_ns,102.5
pfit_eco1,period_ns,12.5
pfit_eco1,power_mw,129.27
pfit_eco1,setup_slack_ns,0.943991
pfit_eco1,single_pulse_pass_times,3.44141
pfit_eco1,synth_cells,33434
pfit_eco1,timed_endpoints,39730
pfit_eco1,wire_length_um,3.04048e+06
