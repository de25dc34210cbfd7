name,figure,value
gse,bench_cycles,41081
gse,bench_mcand_per_s,383.2
gse,bench_mean_new_neighbors,15.19
gse,bench_port_bound_mcand_per_s,353.5
gse,bench_port_mcand_per_s,228.5
gse,cell_area_um2,16359.1
gse,cell_power_mw,17.269
gse,core_area_um2,55486.5
gse,die_area_um2,57663.7
gse,excepted_endpoints,8
gse,exceptions,5
gse,hold_slack_ns,0.012725
gse,max_delays_ns,1.25
gse,period_ns,1.25
gse,power_mw,54.6412
gse,setup_slack_ns,0.040152
gse,synth_cells,72092
gse,timed_endpoints,98475
gse,wire_length_um,1.01594e+06
gse_eco,bench_cycles,41081
gse_eco,bench_mcand_per_s,383.2
gse_eco,bench_mean_new_neighbors,15.19
gse_eco,bench_port_bound_mcand_per_s,353.5
gse_eco,bench_port_mcand_per_s,228.5
gse_eco,cell_area_um2,16405
gse_eco,cell_power_mw,17.5448
gse_eco,core_area_um2,55486.5
gse_eco,die_area_um2,57663.7
gse_eco,excepted_endpoints,8
gse_eco,exceptions,5
gse_eco,hold_slack_ns,0.013618
gse_eco,max_delays_ns,1.25
gse_eco,period_ns,1.25
gse_eco,power_mw,54.9502
gse_eco,setup_slack_ns,0.038309
gse_eco,synth_cells,72049
gse_eco,timed_endpoints,98475
gse_eco,wire_length_um,1.02343e+06
gse_meco,bench_cycles,41081
gse_meco,bench_mcand_per_s,383.2
gse_meco,bench_mean_new_neighbors,15.19
gse_meco,bench_port_bound_mcand_per_s,353.5
gse_meco,bench_port_mcand_per_s,228.5
gse_meco,cell_area_um2,16340.7
gse_meco,core_area_um2,55486.5
gse_meco,die_area_um2,57663.7
gse_meco,excepted_endpoints,8
gse_meco,exceptions,5
gse_meco,hold_slack_ns,0.014287
gse_meco,max_delays_ns,1.25
gse_meco,period_ns,1.25
gse_meco,power_mw,62.682
gse_meco,setup_slack_ns,0.019601
gse_meco,synth_cells,83334
gse_meco,timed_endpoints,93086
gse_meco,wire_length_um,1.05601e+06
