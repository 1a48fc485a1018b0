name,figure,value
mcdi,bench_field_cycles,1.33751e+06
mcdi,cell_area_um2,928519
mcdi,core_area_um2,3.89513e+06
mcdi,die_area_um2,3.92566e+06
mcdi,excepted_endpoints,330
mcdi,exceptions,11
mcdi,hold_slack_ns,0.090455
mcdi,max_delays_ns,8.695
mcdi,period_ns,8.695
mcdi,power_mw,37.2558
mcdi,setup_slack_ns,0.633535
mcdi,synth_cells,40429
mcdi,timed_endpoints,38737
mcdi,wire_length_um,3.5584e+06
