name,figure,value
tranas_u3a,bench_bist_cycles,5670
tranas_u3a,bench_credit_delay_gbps,20
tranas_u3a,bench_cycles,35330
tranas_u3a,bench_engine_gbps,20
tranas_u3a,bench_header_latency_cycles,7
tranas_u3a,bench_header_latency_loaded_cycles,19
tranas_u3a,bench_hub_ready_low_cycles,0
tranas_u3a,bench_lgood_latency_cycles,4
tranas_u3a,bench_size_256_gbps,20
tranas_u3a,bench_size_512_gbps,20
tranas_u3a,bench_size_64_gbps,17.92
tranas_u3a,cell_area_um2,20187.4
tranas_u3a,core_area_um2,56413
tranas_u3a,die_area_um2,58636.8
tranas_u3a,excepted_endpoints,2754
tranas_u3a,exceptions,9
tranas_u3a,hold_slack_ns,0.009925
tranas_u3a,max_delays_ns,0.709
tranas_u3a,period_ns,0.709
tranas_u3a,power_mw,182.046
tranas_u3a,setup_slack_ns,0.01952
tranas_u3a,synth_cells,89600
tranas_u3a,timed_endpoints,215653
tranas_u3a,wire_length_um,1.30196e+06
