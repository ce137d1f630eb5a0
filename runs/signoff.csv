name,figure,value
ceq_carrier,bench_cycles,80208
ceq_carrier,bench_nlms_passes,2
ceq_carrier,bench_output_cycles,32
ceq_carrier,bench_peak_end_ns,308883
ceq_carrier,bench_peak_start_ns,172049
ceq_carrier,cell_area_um2,609470
ceq_carrier,core_area_um2,1.80276e+06
ceq_carrier,die_area_um2,1.81526e+06
ceq_carrier,excepted_endpoints,2360
ceq_carrier,exceptions,9
ceq_carrier,hold_slack_ns,0.032028
ceq_carrier,max_delays_ns,4
ceq_carrier,period_ns,8.4771
ceq_carrier,power_mw,50.2322
ceq_carrier,setup_slack_ns,0
ceq_carrier,synth_cells,47499
ceq_carrier,timed_endpoints,33498
ceq_carrier,wire_length_um,1.78605e+06
lyrebird_ceq,bench_cycles,80208
lyrebird_ceq,bench_nlms_passes,2
lyrebird_ceq,bench_output_cycles,32
lyrebird_ceq,bench_peak_end_ns,308883
lyrebird_ceq,bench_peak_start_ns,172049
lyrebird_ceq,cell_area_um2,574218
lyrebird_ceq,core_area_um2,9.11636e+06
lyrebird_ceq,die_area_um2,9.49827e+06
lyrebird_ceq,excepted_endpoints,32226
lyrebird_ceq,exceptions,18
lyrebird_ceq,hold_slack_ns,0.021994
lyrebird_ceq,max_delays_ns,28
lyrebird_ceq,period_ns,8.4771
lyrebird_ceq,power_mw,228.188
lyrebird_ceq,setup_slack_ns,0
lyrebird_ceq,synth_cells,18975
lyrebird_ceq,timed_endpoints,47109
lyrebird_ceq,wire_length_um,1.76617e+06
