name,figure,value
semeru_ssm,bench_array_cols,2
semeru_ssm,bench_chunk_cycles,21504
semeru_ssm,bench_handoff_cycles,-9
semeru_ssm,cell_area_um2,12300.8
semeru_ssm,chunk_cycles_at_four_columns,10752
semeru_ssm,core_area_um2,59575
semeru_ssm,die_area_um2,61702.6
semeru_ssm,excepted_endpoints,8
semeru_ssm,exceptions,6
semeru_ssm,hold_slack_ns,0.004249
semeru_ssm,max_delays_ns,0.943
semeru_ssm,period_ns,0.943
semeru_ssm,power_mw,88.5133
semeru_ssm,setup_slack_ns,0.004829
semeru_ssm,synth_cells,69389
semeru_ssm,timed_endpoints,58940
semeru_ssm,wire_length_um,641603
semeru_ssm_eco1,bench_array_cols,2
semeru_ssm_eco1,bench_chunk_cycles,21504
semeru_ssm_eco1,bench_handoff_cycles,-9
semeru_ssm_eco1,cell_area_um2,12155.1
semeru_ssm_eco1,chunk_cycles_at_four_columns,10752
semeru_ssm_eco1,core_area_um2,59575
semeru_ssm_eco1,die_area_um2,61702.6
semeru_ssm_eco1,excepted_endpoints,16
semeru_ssm_eco1,exceptions,6
semeru_ssm_eco1,hold_slack_ns,0.004977
semeru_ssm_eco1,max_delays_ns,0.943
semeru_ssm_eco1,period_ns,0.943
semeru_ssm_eco1,power_mw,88.7957
semeru_ssm_eco1,setup_slack_ns,0.002809
semeru_ssm_eco1,synth_cells,67708
semeru_ssm_eco1,timed_endpoints,56502
semeru_ssm_eco1,wire_length_um,633750
