name,figure,value
viviers_ccs,bench_completions_busy_per_kcycle,6000
viviers_ccs,bench_completions_per_kcycle,8000
viviers_ccs,bench_issue_1chunk_per_kcycle,398
viviers_ccs,bench_issue_2chunk_per_kcycle,750
viviers_ccs,bench_issue_4chunk_per_kcycle,1000
viviers_ccs,bench_issue_busy_per_kcycle,1000
viviers_ccs,bench_issue_per_kcycle,1000
viviers_ccs,bench_latency_cycles,8
viviers_ccs,bench_stale_flood_drops_per_scan_read,30
viviers_ccs,bench_stale_flood_reissue_edges,2028
viviers_ccs,cell_area_um2,9120.64
viviers_ccs,core_area_um2,20821
viviers_ccs,die_area_um2,22219.5
viviers_ccs,excepted_endpoints,644
viviers_ccs,exceptions,10
viviers_ccs,hold_slack_ns,0.009798
viviers_ccs,max_delays_ns,11.2987
viviers_ccs,period_ns,1.2987
viviers_ccs,power_mw,68.0156
viviers_ccs,setup_slack_ns,0.055214
viviers_ccs,synth_cells,53960
viviers_ccs,timed_endpoints,49764
viviers_ccs,wire_length_um,696023
viviers_ccs_1024,bench_completions_busy_per_kcycle,4640
viviers_ccs_1024,bench_completions_per_kcycle,8000
viviers_ccs_1024,bench_issue_1chunk_per_kcycle,390
viviers_ccs_1024,bench_issue_2chunk_per_kcycle,798
viviers_ccs_1024,bench_issue_4chunk_per_kcycle,1000
viviers_ccs_1024,bench_issue_8chunk_per_kcycle,1000
viviers_ccs_1024,bench_issue_busy_per_kcycle,1000
viviers_ccs_1024,bench_issue_per_kcycle,1000
viviers_ccs_1024,bench_latency_cycles,8
viviers_ccs_1024,bench_stale_flood_drops_per_scan_read,14
viviers_ccs_1024,bench_stale_flood_reissue_edges,1948
viviers_ccs_1024,cell_area_um2,10241.4
viviers_ccs_1024,core_area_um2,23357.9
viviers_ccs_1024,die_area_um2,24838.1
viviers_ccs_1024,excepted_endpoints,644
viviers_ccs_1024,exceptions,10
viviers_ccs_1024,hold_slack_ns,0.009758
viviers_ccs_1024,max_delays_ns,11.25
viviers_ccs_1024,period_ns,1.25
viviers_ccs_1024,power_mw,71.145
viviers_ccs_1024,setup_slack_ns,0.068909
viviers_ccs_1024,synth_cells,60473
viviers_ccs_1024,timed_endpoints,53930
viviers_ccs_1024,wire_length_um,765259
viviers_ccs_b0,bench_completions_busy_per_kcycle,6000
viviers_ccs_b0,bench_completions_per_kcycle,8000
viviers_ccs_b0,bench_issue_1chunk_per_kcycle,398
viviers_ccs_b0,bench_issue_2chunk_per_kcycle,781
viviers_ccs_b0,bench_issue_4chunk_per_kcycle,1000
viviers_ccs_b0,bench_issue_busy_per_kcycle,1000
viviers_ccs_b0,bench_issue_per_kcycle,1000
viviers_ccs_b0,bench_latency_cycles,8
viviers_ccs_b0,bench_stale_flood_drops_per_scan_read,30
viviers_ccs_b0,bench_stale_flood_reissue_edges,2028
viviers_ccs_b0,cell_area_um2,9122.14
viviers_ccs_b0,core_area_um2,20821
viviers_ccs_b0,die_area_um2,22219.5
viviers_ccs_b0,excepted_endpoints,644
viviers_ccs_b0,exceptions,10
viviers_ccs_b0,hold_slack_ns,0.009519
viviers_ccs_b0,max_delays_ns,11.25
viviers_ccs_b0,period_ns,1.25
viviers_ccs_b0,power_mw,70.0309
viviers_ccs_b0,setup_slack_ns,0.085165
viviers_ccs_b0,synth_cells,53960
viviers_ccs_b0,timed_endpoints,49764
viviers_ccs_b0,wire_length_um,696768
viviers_ccs_b1,bench_completions_busy_per_kcycle,6000
viviers_ccs_b1,bench_completions_per_kcycle,8000
viviers_ccs_b1,bench_issue_1chunk_per_kcycle,398
viviers_ccs_b1,bench_issue_2chunk_per_kcycle,781
viviers_ccs_b1,bench_issue_4chunk_per_kcycle,1000
viviers_ccs_b1,bench_issue_busy_per_kcycle,1000
viviers_ccs_b1,bench_issue_per_kcycle,1000
viviers_ccs_b1,bench_latency_cycles,8
viviers_ccs_b1,bench_stale_flood_drops_per_scan_read,30
viviers_ccs_b1,bench_stale_flood_reissue_edges,2028
viviers_ccs_b1,cell_area_um2,9144.59
viviers_ccs_b1,core_area_um2,20821
viviers_ccs_b1,die_area_um2,22219.5
viviers_ccs_b1,excepted_endpoints,644
viviers_ccs_b1,exceptions,10
viviers_ccs_b1,hold_slack_ns,0.009519
viviers_ccs_b1,max_delays_ns,11.25
viviers_ccs_b1,period_ns,1.25
viviers_ccs_b1,power_mw,70.0654
viviers_ccs_b1,setup_slack_ns,0.08585
viviers_ccs_b1,synth_cells,54430
viviers_ccs_b1,timed_endpoints,49900
viviers_ccs_b1,wire_length_um,699244
viviers_ccs_c0,bench_completions_busy_per_kcycle,6000
viviers_ccs_c0,bench_completions_per_kcycle,8000
viviers_ccs_c0,bench_issue_1chunk_per_kcycle,390
viviers_ccs_c0,bench_issue_2chunk_per_kcycle,766
viviers_ccs_c0,bench_issue_4chunk_per_kcycle,1000
viviers_ccs_c0,bench_issue_busy_per_kcycle,1000
viviers_ccs_c0,bench_issue_per_kcycle,1000
viviers_ccs_c0,bench_latency_cycles,8
viviers_ccs_c0,bench_stale_flood_drops_per_scan_read,30
viviers_ccs_c0,bench_stale_flood_reissue_edges,2028
viviers_ccs_c0,cell_area_um2,9123.49
viviers_ccs_c0,core_area_um2,20821
viviers_ccs_c0,die_area_um2,22219.5
viviers_ccs_c0,excepted_endpoints,644
viviers_ccs_c0,exceptions,17
viviers_ccs_c0,hold_slack_ns,0.009962
viviers_ccs_c0,max_delays_ns,16.1111
viviers_ccs_c0,period_ns,1.1111
viviers_ccs_c0,power_mw,76.7375
viviers_ccs_c0,setup_slack_ns,0.008418
viviers_ccs_c0,synth_cells,53960
viviers_ccs_c0,timed_endpoints,49764
viviers_ccs_c0,wire_length_um,697383
viviers_ccs_compact,bench_completions_busy_per_kcycle,6000
viviers_ccs_compact,bench_completions_per_kcycle,8000
viviers_ccs_compact,bench_issue_1chunk_per_kcycle,398
viviers_ccs_compact,bench_issue_2chunk_per_kcycle,781
viviers_ccs_compact,bench_issue_4chunk_per_kcycle,1000
viviers_ccs_compact,bench_issue_busy_per_kcycle,1000
viviers_ccs_compact,bench_issue_per_kcycle,1000
viviers_ccs_compact,bench_latency_cycles,8
viviers_ccs_compact,bench_stale_flood_drops_per_scan_read,30
viviers_ccs_compact,bench_stale_flood_reissue_edges,2028
viviers_ccs_compact,cell_area_um2,9115.88
viviers_ccs_compact,core_area_um2,16514.2
viviers_ccs_compact,die_area_um2,17761.8
viviers_ccs_compact,excepted_endpoints,644
viviers_ccs_compact,exceptions,10
viviers_ccs_compact,hold_slack_ns,0.009719
viviers_ccs_compact,max_delays_ns,11.25
viviers_ccs_compact,period_ns,1.25
viviers_ccs_compact,power_mw,70.1438
viviers_ccs_compact,setup_slack_ns,0.062153
viviers_ccs_compact,synth_cells,53736
viviers_ccs_compact,timed_endpoints,49764
viviers_ccs_compact,wire_length_um,681355
