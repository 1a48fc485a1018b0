name,figure,value
mcdi,bench_field_cycles,1.33751e+06
mcdi,cell_area_um2,945406
mcdi,core_area_um2,3.89513e+06
mcdi,die_area_um2,3.92566e+06
mcdi,excepted_endpoints,330
mcdi,exceptions,11
mcdi,hold_slack_ns,0.086372
mcdi,max_delays_ns,8.695
mcdi,period_ns,8.695
mcdi,power_mw,47.3014
mcdi,setup_slack_ns,0.64209
mcdi,synth_cells,40434
mcdi,timed_endpoints,39920
mcdi,wire_length_um,3.70602e+06
mcdi_eco,bench_field_cycles,1.33751e+06
mcdi_eco,cell_area_um2,956706
mcdi_eco,core_area_um2,3.89513e+06
mcdi_eco,die_area_um2,3.92566e+06
mcdi_eco,excepted_endpoints,330
mcdi_eco,exceptions,11
mcdi_eco,hold_slack_ns,0.086372
mcdi_eco,max_delays_ns,8.695
mcdi_eco,period_ns,8.695
mcdi_eco,power_mw,47.3091
mcdi_eco,setup_slack_ns,0.642033
mcdi_eco,synth_cells,40386
mcdi_eco,timed_endpoints,39920
mcdi_eco,wire_length_um,3.72492e+06
mcdi_metal,bench_field_cycles,1.33751e+06
mcdi_metal,cell_area_um2,956706
mcdi_metal,core_area_um2,3.89513e+06
mcdi_metal,die_area_um2,3.92566e+06
mcdi_metal,excepted_endpoints,330
mcdi_metal,exceptions,11
mcdi_metal,hold_slack_ns,0.086372
mcdi_metal,max_delays_ns,8.695
mcdi_metal,period_ns,8.695
mcdi_metal,power_mw,47.2973
mcdi_metal,setup_slack_ns,0.642033
mcdi_metal,synth_cells,40509
mcdi_metal,timed_endpoints,39920
mcdi_metal,wire_length_um,3.72507e+06
