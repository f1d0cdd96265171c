name,figure,value
vendace,bench_event_cycles,256
vendace,bench_pair_tests_per_event,1536
vendace,bench_stalled_pairing_cycles,221
vendace,bench_workload_end_ns,443912
vendace,bench_workload_start_ns,405932
vendace,cell_area_um2,1.8446e+06
vendace,core_area_um2,4.56991e+06
vendace,die_area_um2,4.64305e+06
vendace,excepted_endpoints,263
vendace,exceptions,13
vendace,hold_slack_ns,0.067304
vendace,max_delays_ns,8.8
vendace,period_ns,8.8
vendace,power_mw,58.688
vendace,setup_slack_ns,0.179533
vendace,synth_cells,94563
vendace,timed_endpoints,58836
vendace,wire_length_um,6.33736e+06
vendace_revb,bench_event_cycles,256
vendace_revb,bench_pair_tests_per_event,1536
vendace_revb,bench_stalled_pairing_cycles,233
vendace_revb,bench_workload_end_ns,443912
vendace_revb,bench_workload_start_ns,405932
vendace_revb,cell_area_um2,1.72459e+06
vendace_revb,core_area_um2,4.56991e+06
vendace_revb,die_area_um2,4.64305e+06
vendace_revb,eco_changed_pct,0.0402779
vendace_revb,excepted_endpoints,263
vendace_revb,exceptions,13
vendace_revb,hold_slack_ns,0.100062
vendace_revb,max_delays_ns,8.5
vendace_revb,period_ns,8.5
vendace_revb,power_mw,44.2106
vendace_revb,setup_slack_ns,0.21302
vendace_revb,synth_cells,87953
vendace_revb,timed_endpoints,55359
vendace_revb,wire_length_um,6.03886e+06
