name,figure,value
gse,bench_cycles,41081
gse,bench_mcand_per_s,383.2
gse,bench_mean_new_neighbors,15.19
gse,bench_port_bound_mcand_per_s,353.5
gse,bench_port_mcand_per_s,228.5
gse,cell_area_um2,16312.8
gse,core_area_um2,55486.5
gse,die_area_um2,57663.7
gse,excepted_endpoints,8
gse,exceptions,5
gse,hold_slack_ns,0.013646
gse,max_delays_ns,1.25
gse,period_ns,1.25
gse,power_mw,62.3803
gse,setup_slack_ns,0.032723
gse,synth_cells,83036
gse,timed_endpoints,93084
gse,wire_length_um,1.05113e+06
gse_eco,bench_cycles,41081
gse_eco,bench_mcand_per_s,383.2
gse_eco,bench_mean_new_neighbors,15.19
gse_eco,bench_port_bound_mcand_per_s,353.5
gse_eco,bench_port_mcand_per_s,228.5
gse_eco,cell_area_um2,16340.7
gse_eco,core_area_um2,55486.5
gse_eco,die_area_um2,57663.7
gse_eco,excepted_endpoints,8
gse_eco,exceptions,5
gse_eco,hold_slack_ns,0.014285
gse_eco,max_delays_ns,1.25
gse_eco,period_ns,1.25
gse_eco,power_mw,62.6811
gse_eco,setup_slack_ns,0.019587
gse_eco,synth_cells,82895
gse_eco,timed_endpoints,93084
gse_eco,wire_length_um,1.05503e+06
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
