name,figure,value
shinyanga_ddp,bench_context_access_cycles,26
shinyanga_ddp,bench_first_write_latency_cycles,14
shinyanga_ddp,bench_hint_first_write_latency_cycles,14
shinyanga_ddp,bench_long_phase_end_ns,7764
shinyanga_ddp,bench_long_rx_beats_per_cycle,1
shinyanga_ddp,bench_rx_beats_per_cycle,1
shinyanga_ddp,bench_short2_rx_beats_per_cycle,1
shinyanga_ddp,bench_short3_rx_beats_per_cycle,1
shinyanga_ddp,bench_short4_rx_beats_per_cycle,1
shinyanga_ddp,bench_short5_rx_beats_per_cycle,1
shinyanga_ddp,bench_short_segment_cycles,2
shinyanga_ddp,bench_single_stream_untagged_short2_rx_beats_per_cycle,0.7143
shinyanga_ddp,bench_single_stream_untagged_short3_rx_beats_per_cycle,0.8182
shinyanga_ddp,bench_single_stream_untagged_short4_rx_beats_per_cycle,1
shinyanga_ddp,bench_single_stream_untagged_short5_rx_beats_per_cycle,1
shinyanga_ddp,bench_table_access_cycles,15
shinyanga_ddp,bench_unaligned_first_write_latency_cycles,13
shinyanga_ddp,bench_unaligned_rx_beats_per_cycle,0.9557
shinyanga_ddp,bench_untagged_short2_rx_beats_per_cycle,1
shinyanga_ddp,bench_untagged_short3_rx_beats_per_cycle,1
shinyanga_ddp,bench_untagged_short4_rx_beats_per_cycle,1
shinyanga_ddp,bench_untagged_short5_rx_beats_per_cycle,1
shinyanga_ddp,cell_area_um2,11061.8
shinyanga_ddp,core_area_um2,63250.6
shinyanga_ddp,die_area_um2,63250.6
shinyanga_ddp,excepted_endpoints,2494
shinyanga_ddp,exceptions,19
shinyanga_ddp,hold_slack_ns,0.007956
shinyanga_ddp,max_delays_ns,33.5
shinyanga_ddp,period_ns,1
shinyanga_ddp,power_mw,172.935
shinyanga_ddp,setup_slack_ns,0.041214
shinyanga_ddp,synth_cells,51071
shinyanga_ddp,timed_endpoints,68785
shinyanga_ddp,wire_length_um,1.09291e+06
shinyanga_ddp_eco1,bench_context_access_cycles,26
shinyanga_ddp_eco1,bench_first_write_latency_cycles,12
shinyanga_ddp_eco1,bench_rx_beats_per_cycle,1
shinyanga_ddp_eco1,bench_short_segment_cycles,2
shinyanga_ddp_eco1,bench_table_access_cycles,15
shinyanga_ddp_eco1,bench_unaligned_first_write_latency_cycles,13
shinyanga_ddp_eco1,bench_unaligned_rx_beats_per_cycle,0.9406
shinyanga_ddp_eco1,cell_area_um2,10694.6
shinyanga_ddp_eco1,core_area_um2,63250.6
shinyanga_ddp_eco1,die_area_um2,63250.6
shinyanga_ddp_eco1,excepted_endpoints,2394
shinyanga_ddp_eco1,exceptions,19
shinyanga_ddp_eco1,hold_slack_ns,0.007623
shinyanga_ddp_eco1,max_delays_ns,33.5
shinyanga_ddp_eco1,period_ns,1
shinyanga_ddp_eco1,power_mw,172.262
shinyanga_ddp_eco1,setup_slack_ns,0.072913
shinyanga_ddp_eco1,synth_cells,49595
shinyanga_ddp_eco1,timed_endpoints,68129
shinyanga_ddp_eco1,wire_length_um,1.04976e+06
