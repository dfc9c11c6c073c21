name,figure,value
pfit,bench_cycles,52656
pfit,bench_four_pulse_cycles,4777
pfit,bench_lanes,4
pfit,bench_single_pass_cycles,3343
pfit,bench_single_pass_single_pulse_cycles,873
pfit,bench_single_pulse_cycles,881
pfit,cell_area_um2,593841
pfit,core_area_um2,3.68e+06
pfit,die_area_um2,3.76736e+06
pfit,excepted_endpoints,7228
pfit,exceptions,16
pfit,four_pulse_pass_times,18.6602
pfit,hold_slack_ns,0.114437
pfit,max_delays_ns,102.5
pfit,period_ns,12.5
pfit,power_mw,96.0223
pfit,setup_slack_ns,3.30176
pfit,single_pass_pass_times,13.0586
pfit,single_pass_single_pulse_pass_times,3.41016
pfit,single_pulse_pass_times,3.44141
pfit,synth_cells,34935
pfit,timed_endpoints,40022
pfit,wire_length_um,3.09064e+06
pfit_100mhz,bench_cycles,52810
pfit_100mhz,bench_four_pulse_cycles,4777
pfit_100mhz,bench_lanes,4
pfit_100mhz,bench_single_pass_cycles,3343
pfit_100mhz,bench_single_pass_single_pulse_cycles,873
pfit_100mhz,bench_single_pulse_cycles,881
pfit_100mhz,cell_area_um2,593841
pfit_100mhz,core_area_um2,3.68e+06
pfit_100mhz,die_area_um2,3.76736e+06
pfit_100mhz,excepted_endpoints,7228
pfit_100mhz,exceptions,16
pfit_100mhz,four_pulse_pass_times,18.6602
pfit_100mhz,hold_slack_ns,0.114437
pfit_100mhz,max_delays_ns,100
pfit_100mhz,period_ns,10
pfit_100mhz,power_mw,119.855
pfit_100mhz,setup_slack_ns,0.801764
pfit_100mhz,single_pass_pass_times,13.0586
pfit_100mhz,single_pass_single_pulse_pass_times,3.41016
pfit_100mhz,single_pulse_pass_times,3.44141
pfit_100mhz,synth_cells,34935
pfit_100mhz,timed_endpoints,40022
pfit_100mhz,wire_length_um,3.09064e+06
pfit_eco2,bench_cycles,52656
pfit_eco2,bench_four_pulse_cycles,4777
pfit_eco2,bench_lanes,4
pfit_eco2,bench_single_pass_cycles,3343
pfit_eco2,bench_single_pass_single_pulse_cycles,873
pfit_eco2,bench_single_pulse_cycles,881
pfit_eco2,cell_area_um2,592881
pfit_eco2,core_area_um2,3.68e+06
pfit_eco2,die_area_um2,3.76736e+06
pfit_eco2,excepted_endpoints,7184
pfit_eco2,exceptions,16
pfit_eco2,four_pulse_pass_times,18.6602
pfit_eco2,hold_slack_ns,0.115301
pfit_eco2,max_delays_ns,102.5
pfit_eco2,period_ns,12.5
pfit_eco2,power_mw,128.238
pfit_eco2,setup_slack_ns,0.864537
pfit_eco2,single_pass_pass_times,13.0586
pfit_eco2,single_pass_single_pulse_pass_times,3.41016
pfit_eco2,single_pulse_pass_times,3.44141
pfit_eco2,synth_cells,33636
pfit_eco2,timed_endpoints,39736
pfit_eco2,wire_length_um,3.08202e+06
pfit_square,bench_cycles,52656
pfit_square,bench_four_pulse_cycles,4777
pfit_square,bench_lanes,4
pfit_square,bench_single_pass_cycles,3343
pfit_square,bench_single_pass_single_pulse_cycles,873
pfit_square,bench_single_pulse_cycles,881
pfit_square,cell_area_um2,569203
pfit_square,core_area_um2,3.67702e+06
pfit_square,die_area_um2,3.75795e+06
pfit_square,die_aspect,0.955781
pfit_square,excepted_endpoints,7226
pfit_square,exceptions,16
pfit_square,four_pulse_pass_times,18.6602
pfit_square,hold_slack_ns,0.106532
pfit_square,max_delays_ns,102.5
pfit_square,period_ns,12.5
pfit_square,power_mw,92.8949
pfit_square,setup_slack_ns,1.66563
pfit_square,single_pass_pass_times,13.0586
pfit_square,single_pass_single_pulse_pass_times,3.41016
pfit_square,single_pulse_pass_times,3.44141
pfit_square,synth_cells,34935
pfit_square,timed_endpoints,40000
pfit_square,wire_length_um,2.57438e+06
