name,figure,value
xbar_row,bench_cycles,3865
xbar_row,bench_fair_share_min,0.428
xbar_row,bench_full_gbps,198.4
xbar_row,bench_partial_gbps,230.4
xbar_row,bench_port_gbps,220.4
xbar_row,bench_refill_match_rate,0.487
xbar_row,bench_slow_others_ratio,0.954
xbar_row,bench_sram_idle_clocks,0
xbar_row,bench_sram_read_clocks,22928
xbar_row,bench_sram_unclocked_enables,0
xbar_row,bench_sram_write_clocks,39715
xbar_row,bench_stalled_others_ratio,0.988
xbar_row,bench_starve_max_cycles,142
xbar_row,bench_stream3_gbps,172.8
xbar_row,cell_area_um2,3042.53
xbar_row,core_area_um2,155308
xbar_row,die_area_um2,157539
xbar_row,excepted_endpoints,2112
xbar_row,exceptions,12
xbar_row,hold_slack_ns,0.011224
xbar_row,max_delays_ns,1
xbar_row,period_ns,1.111
xbar_row,power_mw,119.028
xbar_row,setup_slack_ns,0.075578
xbar_row,synth_cells,3042
xbar_row,timed_endpoints,52262
xbar_row,wire_length_um,1.09367e+06
xbar_row_1000,bench_cycles,3865
xbar_row_1000,bench_fair_share_min,0.428
xbar_row_1000,bench_full_gbps,198.4
xbar_row_1000,bench_partial_gbps,230.4
xbar_row_1000,bench_port_gbps,220.4
xbar_row_1000,bench_refill_match_rate,0.487
xbar_row_1000,bench_slow_others_ratio,0.954
xbar_row_1000,bench_sram_idle_clocks,0
xbar_row_1000,bench_sram_read_clocks,22928
xbar_row_1000,bench_sram_unclocked_enables,0
xbar_row_1000,bench_sram_write_clocks,39715
xbar_row_1000,bench_stalled_others_ratio,0.988
xbar_row_1000,bench_starve_max_cycles,142
xbar_row_1000,bench_stream3_gbps,172.8
xbar_row_1000,cell_area_um2,3042.53
xbar_row_1000,core_area_um2,155308
xbar_row_1000,die_area_um2,157539
xbar_row_1000,excepted_endpoints,2112
xbar_row_1000,exceptions,12
xbar_row_1000,hold_slack_ns,0.011224
xbar_row_1000,max_delays_ns,1
xbar_row_1000,period_ns,1
xbar_row_1000,power_mw,118.63
xbar_row_1000,setup_slack_ns,0.008002
xbar_row_1000,synth_cells,3042
xbar_row_1000,timed_endpoints,52262
xbar_row_1000,wire_length_um,1.09367e+06
xbar_tile,bench_cycles,3865
xbar_tile,bench_fair_share_min,0.428
xbar_tile,bench_full_gbps,198.4
xbar_tile,bench_partial_gbps,230.4
xbar_tile,bench_port_gbps,220.4
xbar_tile,bench_refill_match_rate,0.487
xbar_tile,bench_slow_others_ratio,0.954
xbar_tile,bench_sram_idle_clocks,0
xbar_tile,bench_sram_read_clocks,22928
xbar_tile,bench_sram_unclocked_enables,0
xbar_tile,bench_sram_write_clocks,39715
xbar_tile,bench_stalled_others_ratio,0.988
xbar_tile,bench_starve_max_cycles,142
xbar_tile,bench_stream3_gbps,172.8
xbar_tile,cell_area_um2,4972.95
xbar_tile,core_area_um2,9400.66
xbar_tile,die_area_um2,9824.18
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,6
xbar_tile,hold_slack_ns,0.009756
xbar_tile,period_ns,1.111
xbar_tile,power_mw,7.35303
xbar_tile,setup_slack_ns,0.01966
xbar_tile,synth_cells,28002
xbar_tile,timed_endpoints,35030
xbar_tile,wire_length_um,230782
xbar_tile_1000,bench_cycles,3865
xbar_tile_1000,bench_fair_share_min,0.428
xbar_tile_1000,bench_full_gbps,198.4
xbar_tile_1000,bench_partial_gbps,230.4
xbar_tile_1000,bench_port_gbps,220.4
xbar_tile_1000,bench_refill_match_rate,0.487
xbar_tile_1000,bench_slow_others_ratio,0.954
xbar_tile_1000,bench_sram_idle_clocks,0
xbar_tile_1000,bench_sram_read_clocks,22928
xbar_tile_1000,bench_sram_unclocked_enables,0
xbar_tile_1000,bench_sram_write_clocks,39715
xbar_tile_1000,bench_stalled_others_ratio,0.988
xbar_tile_1000,bench_starve_max_cycles,142
xbar_tile_1000,bench_stream3_gbps,172.8
xbar_tile_1000,cell_area_um2,4972.95
xbar_tile_1000,core_area_um2,9400.66
xbar_tile_1000,die_area_um2,9824.18
xbar_tile_1000,excepted_endpoints,0
xbar_tile_1000,exceptions,6
xbar_tile_1000,hold_slack_ns,0.009756
xbar_tile_1000,period_ns,1
xbar_tile_1000,power_mw,7.84185
xbar_tile_1000,setup_slack_ns,0.018889
xbar_tile_1000,synth_cells,28002
xbar_tile_1000,timed_endpoints,35030
xbar_tile_1000,wire_length_um,230782
