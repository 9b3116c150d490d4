name,figure,value
hfu,bench_partial_write_rate_pct,20.8
hfu,bench_write_rate_pct,100
hfu,cell_area_um2,22454.3
hfu,core_area_um2,57464.6
hfu,die_area_um2,59679.8
hfu,excepted_endpoints,2732
hfu,exceptions,18
hfu,hold_slack_ns,0.00537
hfu,max_delays_ns,0.952
hfu,period_ns,0.952
hfu,power_mw,112.86
hfu,setup_slack_ns,0.047533
hfu,synth_cells,101440
hfu,timed_endpoints,78648
hfu,wire_length_um,2.35048e+06
