name,figure,value
incana_ec,bench_bin_rate_pct,99.76
incana_ec,bench_workload_end_ns,402957
incana_ec,bench_workload_start_ns,115587
incana_ec,cell_area_um2,1.0121e+06
incana_ec,core_area_um2,4.7195e+06
incana_ec,die_area_um2,4.85333e+06
incana_ec,excepted_endpoints,924
incana_ec,exceptions,13
incana_ec,hold_slack_ns,0.030118
incana_ec,max_delays_ns,7.3
incana_ec,period_ns,7.3
incana_ec,power_mw,66.7503
incana_ec,setup_slack_ns,0.02748
incana_ec,synth_cells,51380
incana_ec,timed_endpoints,49375
incana_ec,wire_length_um,3.95336e+06
incana_ec-eco,bench_bin_rate_pct,99.76
incana_ec-eco,bench_workload_end_ns,402957
incana_ec-eco,bench_workload_start_ns,115587
incana_ec-eco,cell_area_um2,1.04111e+06
incana_ec-eco,core_area_um2,4.7195e+06
incana_ec-eco,die_area_um2,4.85333e+06
incana_ec-eco,excepted_endpoints,854
incana_ec-eco,exceptions,13
incana_ec-eco,hold_slack_ns,0.049058
incana_ec-eco,max_delays_ns,7.3
incana_ec-eco,period_ns,7.3
incana_ec-eco,power_mw,67.3781
incana_ec-eco,setup_slack_ns,0.000781
incana_ec-eco,synth_cells,52100
incana_ec-eco,timed_endpoints,50597
incana_ec-eco,wire_length_um,4.05368e+06
