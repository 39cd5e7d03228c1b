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
tranas_u3a,bench_size_64_gbps,17.99
tranas_u3a,cell_area_um2,20327.1
tranas_u3a,core_area_um2,56413
tranas_u3a,die_area_um2,58636.8
tranas_u3a,excepted_endpoints,2836
tranas_u3a,exceptions,9
tranas_u3a,hold_slack_ns,0.007364
tranas_u3a,max_delays_ns,0.709
tranas_u3a,period_ns,0.709
tranas_u3a,power_mw,183.815
tranas_u3a,setup_slack_ns,0.060417
tranas_u3a,synth_cells,92780
tranas_u3a,timed_endpoints,218749
tranas_u3a,wire_length_um,1.33433e+06
tranas_u3a_1500mhz,bench_bist_cycles,5757
tranas_u3a_1500mhz,bench_credit_delay_gbps,20
tranas_u3a_1500mhz,bench_cycles,37517
tranas_u3a_1500mhz,bench_engine_gbps,20
tranas_u3a_1500mhz,bench_header_latency_cycles,7
tranas_u3a_1500mhz,bench_header_latency_loaded_cycles,17
tranas_u3a_1500mhz,bench_hub_ready_low_cycles,0
tranas_u3a_1500mhz,bench_lgood_latency_cycles,4
tranas_u3a_1500mhz,bench_size_256_gbps,20
tranas_u3a_1500mhz,bench_size_512_gbps,20
tranas_u3a_1500mhz,bench_size_64_gbps,19.19
tranas_u3a_1500mhz,cell_area_um2,20327.1
tranas_u3a_1500mhz,core_area_um2,56413
tranas_u3a_1500mhz,die_area_um2,58636.8
tranas_u3a_1500mhz,excepted_endpoints,2836
tranas_u3a_1500mhz,exceptions,9
tranas_u3a_1500mhz,hold_slack_ns,0.007364
tranas_u3a_1500mhz,max_delays_ns,0.667
tranas_u3a_1500mhz,period_ns,0.667
tranas_u3a_1500mhz,power_mw,192.958
tranas_u3a_1500mhz,setup_slack_ns,0.037813
tranas_u3a_1500mhz,synth_cells,92780
tranas_u3a_1500mhz,timed_endpoints,218749
tranas_u3a_1500mhz,wire_length_um,1.33433e+06
