name,figure,value
hfu,bench_write_rate_pct,100
hfu,cell_area_um2,21517.9
hfu,core_area_um2,57464.6
hfu,die_area_um2,59679.8
hfu,hold_slack_ns,0.012529
hfu,period_ns,0.952
hfu,power_mw,120.247
hfu,setup_slack_ns,0.04709
hfu,synth_cells,94842
hfu,wire_length_um,2.26352e+06
