name,figure,value
sdm_tile,bench_cycles,13662
sdm_tile,bench_symbols_per_cycle,16
sdm_tile,cell_area_um2,6972.54
sdm_tile,core_area_um2,10471.4
sdm_tile,die_area_um2,10946.1
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.007305
sdm_tile,period_ns,0.941
sdm_tile,power_mw,19.2225
sdm_tile,setup_slack_ns,0.00049
sdm_tile,synth_cells,44928
sdm_tile,timed_endpoints,19408
sdm_tile,wire_length_um,183433
sinopia_sdm,bench_cycles,13662
sinopia_sdm,bench_symbols_per_cycle,16
sinopia_sdm,cell_area_um2,3898.56
sinopia_sdm,core_area_um2,206085
sinopia_sdm,die_area_um2,207544
sinopia_sdm,excepted_endpoints,0
sinopia_sdm,exceptions,2
sinopia_sdm,hold_slack_ns,0.006999
sinopia_sdm,period_ns,0.941
sinopia_sdm,power_mw,332.778
sinopia_sdm,setup_slack_ns,0.040679
sinopia_sdm,synth_cells,20177
sinopia_sdm,timed_endpoints,28554
sinopia_sdm,wire_length_um,198803
