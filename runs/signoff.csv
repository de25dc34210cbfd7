name,figure,value
gse,bench_cycles,41081
gse,bench_mcand_per_s,383.1
gse,bench_mean_new_neighbors,15.19
gse,bench_port_bound_mcand_per_s,353.5
gse,bench_port_mcand_per_s,228.5
gse,cell_area_um2,14156.7
gse,cell_power_mw,15.1299
gse,core_area_um2,54332.2
gse,die_area_um2,56487.5
gse,excepted_endpoints,8
gse,exceptions,5
gse,hold_slack_ns,0.013008
gse,max_delays_ns,1.25
gse,period_ns,1.25
gse,power_mw,52.5662
gse,setup_slack_ns,0.039583
gse,synth_cells,72967
gse,timed_endpoints,99205
gse,wire_length_um,1.00261e+06
gse_eco,bench_cycles,41081
gse_eco,bench_mcand_per_s,383.1
gse_eco,bench_mean_new_neighbors,15.19
gse_eco,bench_port_bound_mcand_per_s,353.5
gse_eco,bench_port_mcand_per_s,228.5
gse_eco,cell_area_um2,14174.3
gse_eco,cell_power_mw,15.333
gse_eco,core_area_um2,54332.2
gse_eco,die_area_um2,56487.5
gse_eco,excepted_endpoints,8
gse_eco,exceptions,5
gse_eco,hold_slack_ns,0.013307
gse_eco,max_delays_ns,1.25
gse_eco,period_ns,1.25
gse_eco,power_mw,52.8078
gse_eco,setup_slack_ns,0.034649
gse_eco,synth_cells,72089
gse_eco,timed_endpoints,99205
gse_eco,wire_length_um,1.00298e+06
gse_meco,bench_cycles,41081
gse_meco,bench_mcand_per_s,383.1
gse_meco,bench_mean_new_neighbors,15.19
gse_meco,bench_port_bound_mcand_per_s,353.5
gse_meco,bench_port_mcand_per_s,228.5
gse_meco,cell_area_um2,14174.3
gse_meco,cell_power_mw,15.3359
gse_meco,core_area_um2,54332.2
gse_meco,die_area_um2,56487.5
gse_meco,excepted_endpoints,8
gse_meco,exceptions,5
gse_meco,hold_slack_ns,0.01294
gse_meco,max_delays_ns,1.25
gse_meco,period_ns,1.25
gse_meco,power_mw,52.8108
gse_meco,setup_slack_ns,0.034649
gse_meco,synth_cells,73992
gse_meco,timed_endpoints,99207
gse_meco,wire_length_um,1.00418e+06
