name,figure,value
mcdi,bench_field_cycles,1.33636e+06
mcdi,cell_area_um2,1.17601e+06
mcdi,core_area_um2,4.25664e+06
mcdi,die_area_um2,4.28854e+06
mcdi,excepted_endpoints,330
mcdi,exceptions,11
mcdi,hold_slack_ns,0.080955
mcdi,max_delays_ns,8.695
mcdi,period_ns,8.695
mcdi,power_mw,52.0858
mcdi,setup_slack_ns,1.29834
mcdi,synth_cells,47563
mcdi,timed_endpoints,49337
mcdi,wire_length_um,4.22505e+06
