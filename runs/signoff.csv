name,figure,value
vicuna_sma,bench_idle_from_ns,655
vicuna_sma,bench_idle_to_ns,167335
vicuna_sma,bench_quarter_from_ns,469818
vicuna_sma,bench_quarter_to_ns,845148
vicuna_sma,bench_record_latency_cycles,11005
vicuna_sma,bench_snapshot_cycles,11259
vicuna_sma,cell_area_um2,695775
vicuna_sma,core_area_um2,2.76384e+06
vicuna_sma,die_area_um2,2.85868e+06
vicuna_sma,excepted_endpoints,138
vicuna_sma,exceptions,16
vicuna_sma,hold_slack_ns,0.039866
vicuna_sma,max_delays_ns,8.333
vicuna_sma,period_ns,8.333
vicuna_sma,power_mw,15.5423
vicuna_sma,setup_slack_ns,0.376141
vicuna_sma,synth_cells,39409
vicuna_sma,timed_endpoints,20388
vicuna_sma,wire_length_um,2.86477e+06
vicuna_sma_133,bench_idle_from_ns,655
vicuna_sma_133,bench_idle_to_ns,150650
vicuna_sma_133,bench_quarter_from_ns,422862
vicuna_sma_133,bench_quarter_to_ns,760632
vicuna_sma_133,bench_record_latency_cycles,11005
vicuna_sma_133,bench_snapshot_cycles,11259
vicuna_sma_133,cell_area_um2,702215
vicuna_sma_133,core_area_um2,2.76384e+06
vicuna_sma_133,die_area_um2,2.85868e+06
vicuna_sma_133,excepted_endpoints,142
vicuna_sma_133,exceptions,16
vicuna_sma_133,hold_slack_ns,0.066048
vicuna_sma_133,max_delays_ns,7.5
vicuna_sma_133,period_ns,7.5
vicuna_sma_133,power_mw,17.5552
vicuna_sma_133,setup_slack_ns,0.430949
vicuna_sma_133,synth_cells,40479
vicuna_sma_133,timed_endpoints,20403
vicuna_sma_133,wire_length_um,2.87677e+06
vicuna_sma_133_eco2,bench_quarter_from_ns,422862
vicuna_sma_133_eco2,bench_quarter_to_ns,760632
vicuna_sma_133_eco2,bench_record_latency_cycles,11005
vicuna_sma_133_eco2,bench_snapshot_cycles,11259
vicuna_sma_133_eco2,cell_area_um2,714280
vicuna_sma_133_eco2,core_area_um2,2.76384e+06
vicuna_sma_133_eco2,die_area_um2,2.85868e+06
vicuna_sma_133_eco2,excepted_endpoints,142
vicuna_sma_133_eco2,exceptions,16
vicuna_sma_133_eco2,hold_slack_ns,0.071242
vicuna_sma_133_eco2,max_delays_ns,7.5
vicuna_sma_133_eco2,period_ns,7.5
vicuna_sma_133_eco2,power_mw,17.4953
vicuna_sma_133_eco2,setup_slack_ns,0.468553
vicuna_sma_133_eco2,synth_cells,40296
vicuna_sma_133_eco2,timed_endpoints,20413
vicuna_sma_133_eco2,wire_length_um,2.90019e+06
vicuna_sma_133_lp,bench_quarter_from_ns,422862
vicuna_sma_133_lp,bench_quarter_to_ns,760632
vicuna_sma_133_lp,bench_record_latency_cycles,11005
vicuna_sma_133_lp,bench_snapshot_cycles,11259
vicuna_sma_133_lp,cell_area_um2,717401
vicuna_sma_133_lp,core_area_um2,2.76384e+06
vicuna_sma_133_lp,die_area_um2,2.85868e+06
vicuna_sma_133_lp,excepted_endpoints,176
vicuna_sma_133_lp,exceptions,16
vicuna_sma_133_lp,hold_slack_ns,0.039404
vicuna_sma_133_lp,max_delays_ns,7.5
vicuna_sma_133_lp,period_ns,7.5
vicuna_sma_133_lp,power_mw,17.614
vicuna_sma_133_lp,setup_slack_ns,0.391044
vicuna_sma_133_lp,synth_cells,40218
vicuna_sma_133_lp,timed_endpoints,20439
vicuna_sma_133_lp,wire_length_um,2.99106e+06
vicuna_sma_133_spare,bench_idle_from_ns,655
vicuna_sma_133_spare,bench_idle_to_ns,150650
vicuna_sma_133_spare,bench_quarter_from_ns,422862
vicuna_sma_133_spare,bench_quarter_to_ns,760632
vicuna_sma_133_spare,bench_record_latency_cycles,11005
vicuna_sma_133_spare,bench_snapshot_cycles,11259
vicuna_sma_133_spare,cell_area_um2,714280
vicuna_sma_133_spare,core_area_um2,2.76384e+06
vicuna_sma_133_spare,die_area_um2,2.85868e+06
vicuna_sma_133_spare,excepted_endpoints,142
vicuna_sma_133_spare,exceptions,16
vicuna_sma_133_spare,hold_slack_ns,0.071162
vicuna_sma_133_spare,max_delays_ns,7.5
vicuna_sma_133_spare,period_ns,7.5
vicuna_sma_133_spare,power_mw,17.476
vicuna_sma_133_spare,setup_slack_ns,0.468553
vicuna_sma_133_spare,synth_cells,40479
vicuna_sma_133_spare,timed_endpoints,20403
vicuna_sma_133_spare,wire_length_um,2.89034e+06
vicuna_sma_eco1,bench_idle_from_ns,655
vicuna_sma_eco1,bench_idle_to_ns,167335
vicuna_sma_eco1,bench_quarter_from_ns,469818
vicuna_sma_eco1,bench_quarter_to_ns,845148
vicuna_sma_eco1,bench_record_latency_cycles,11005
vicuna_sma_eco1,bench_snapshot_cycles,11259
vicuna_sma_eco1,cell_area_um2,696321
vicuna_sma_eco1,core_area_um2,2.76384e+06
vicuna_sma_eco1,die_area_um2,2.85868e+06
vicuna_sma_eco1,excepted_endpoints,142
vicuna_sma_eco1,exceptions,16
vicuna_sma_eco1,hold_slack_ns,0.040062
vicuna_sma_eco1,max_delays_ns,8.333
vicuna_sma_eco1,period_ns,8.333
vicuna_sma_eco1,power_mw,15.5562
vicuna_sma_eco1,setup_slack_ns,0.376141
vicuna_sma_eco1,synth_cells,39806
vicuna_sma_eco1,timed_endpoints,20403
vicuna_sma_eco1,wire_length_um,2.8698e+06
