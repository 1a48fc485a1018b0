name,figure,value
mcdi,bench_field_cycles,1.33751e+06
mcdi,cell_area_um2,934931
mcdi,core_area_um2,3.89513e+06
mcdi,die_area_um2,3.92566e+06
mcdi,excepted_endpoints,330
mcdi,exceptions,11
mcdi,hold_slack_ns,0.062382
mcdi,max_delays_ns,7.692
mcdi,period_ns,7.692
mcdi,power_mw,41.9043
mcdi,setup_slack_ns,0.608532
mcdi,synth_cells,41582
mcdi,timed_endpoints,38737
mcdi,wire_length_um,3.48227e+06
mcdi_tall,bench_field_cycles,1.33751e+06
mcdi_tall,cell_area_um2,935614
mcdi_tall,core_area_um2,3.89315e+06
mcdi_tall,die_area_um2,3.92375e+06
mcdi_tall,excepted_endpoints,330
mcdi_tall,exceptions,11
mcdi_tall,hold_slack_ns,0.034015
mcdi_tall,max_delays_ns,7.692
mcdi_tall,period_ns,7.692
mcdi_tall,power_mw,41.6113
mcdi_tall,setup_slack_ns,0.505088
mcdi_tall,synth_cells,41582
mcdi_tall,timed_endpoints,38737
mcdi_tall,wire_length_um,3.60362e+06
