name,figure,value
mcdi,bench_field_cycles,1.33751e+06
mcdi,cell_area_um2,951622
mcdi,core_area_um2,3.89513e+06
mcdi,die_area_um2,3.92566e+06
mcdi,excepted_endpoints,330
mcdi,exceptions,11
mcdi,hold_slack_ns,0.075369
mcdi,max_delays_ns,7.692
mcdi,period_ns,7.692
mcdi,power_mw,43.345
mcdi,setup_slack_ns,0.5174
mcdi,synth_cells,41397
mcdi,timed_endpoints,38737
mcdi,wire_length_um,3.59098e+06
