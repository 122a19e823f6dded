name,figure,value
alofi_tie,bench_edges_per_kcycle_per_channel,250
alofi_tie,cell_area_um2,8547.82
alofi_tie,core_area_um2,25964.6
alofi_tie,die_area_um2,26707.6
alofi_tie,excepted_endpoints,1112
alofi_tie,exceptions,18
alofi_tie,hold_slack_ns,0.0088
alofi_tie,max_delays_ns,10.889
alofi_tie,period_ns,0.889
alofi_tie,power_mw,64.6052
alofi_tie,setup_slack_ns,0.026222
alofi_tie,synth_cells,41996
alofi_tie,timed_endpoints,47628
alofi_tie,wire_length_um,445361
alofi_tie_1200mhz,bench_edges_per_kcycle_per_channel,250
alofi_tie_1200mhz,cell_area_um2,8561.08
alofi_tie_1200mhz,core_area_um2,25964.6
alofi_tie_1200mhz,die_area_um2,26707.6
alofi_tie_1200mhz,excepted_endpoints,1112
alofi_tie_1200mhz,exceptions,18
alofi_tie_1200mhz,hold_slack_ns,0.010419
alofi_tie_1200mhz,max_delays_ns,10.833
alofi_tie_1200mhz,period_ns,0.833
alofi_tie_1200mhz,power_mw,68.4194
alofi_tie_1200mhz,setup_slack_ns,0.048124
alofi_tie_1200mhz,synth_cells,44956
alofi_tie_1200mhz,timed_endpoints,47648
alofi_tie_1200mhz,wire_length_um,454105
alofi_tie_1200mhz_eco,bench_edges_per_kcycle_per_channel,250
alofi_tie_1200mhz_eco,cell_area_um2,8561.51
alofi_tie_1200mhz_eco,core_area_um2,25964.6
alofi_tie_1200mhz_eco,die_area_um2,26707.6
alofi_tie_1200mhz_eco,excepted_endpoints,1112
alofi_tie_1200mhz_eco,exceptions,18
alofi_tie_1200mhz_eco,hold_slack_ns,0.010419
alofi_tie_1200mhz_eco,max_delays_ns,10.833
alofi_tie_1200mhz_eco,period_ns,0.833
alofi_tie_1200mhz_eco,power_mw,68.4194
alofi_tie_1200mhz_eco,setup_slack_ns,0.048124
alofi_tie_1200mhz_eco,synth_cells,44553
alofi_tie_1200mhz_eco,timed_endpoints,47648
alofi_tie_1200mhz_eco,wire_length_um,454158
alofi_tie_2ch,bench_edges_per_kcycle_per_channel,250
alofi_tie_2ch,cell_area_um2,6945.71
alofi_tie_2ch,core_area_um2,17053.4
alofi_tie_2ch,die_area_um2,17656.4
alofi_tie_2ch,excepted_endpoints,1104
alofi_tie_2ch,exceptions,18
alofi_tie_2ch,hold_slack_ns,0.011124
alofi_tie_2ch,max_delays_ns,10.889
alofi_tie_2ch,period_ns,0.889
alofi_tie_2ch,power_mw,45.8193
alofi_tie_2ch,setup_slack_ns,0.039848
alofi_tie_2ch,synth_cells,36394
alofi_tie_2ch,timed_endpoints,35480
alofi_tie_2ch,wire_length_um,333668
alofi_tie_2ch_eco,bench_edges_per_kcycle_per_channel,250
alofi_tie_2ch_eco,cell_area_um2,6945.71
alofi_tie_2ch_eco,core_area_um2,17053.4
alofi_tie_2ch_eco,die_area_um2,17656.4
alofi_tie_2ch_eco,excepted_endpoints,1108
alofi_tie_2ch_eco,exceptions,18
alofi_tie_2ch_eco,hold_slack_ns,0.011124
alofi_tie_2ch_eco,max_delays_ns,10.889
alofi_tie_2ch_eco,nets_rerouted_estimate,47
alofi_tie_2ch_eco,period_ns,0.889
alofi_tie_2ch_eco,power_mw,45.8171
alofi_tie_2ch_eco,setup_slack_ns,0.039848
alofi_tie_2ch_eco,synth_cells,36626
alofi_tie_2ch_eco,timed_endpoints,35492
alofi_tie_2ch_eco,wire_length_um,334137
alofi_tie_2ch_eco2,bench_edges_per_kcycle_per_channel,250
alofi_tie_2ch_eco2,cell_area_um2,6945.71
alofi_tie_2ch_eco2,core_area_um2,17053.4
alofi_tie_2ch_eco2,die_area_um2,17656.4
alofi_tie_2ch_eco2,excepted_endpoints,1108
alofi_tie_2ch_eco2,exceptions,18
alofi_tie_2ch_eco2,hold_slack_ns,0.011124
alofi_tie_2ch_eco2,max_delays_ns,10.889
alofi_tie_2ch_eco2,nets_rerouted_estimate,18
alofi_tie_2ch_eco2,period_ns,0.889
alofi_tie_2ch_eco2,power_mw,45.8173
alofi_tie_2ch_eco2,setup_slack_ns,0.039848
alofi_tie_2ch_eco2,synth_cells,36673
alofi_tie_2ch_eco2,timed_endpoints,35492
alofi_tie_2ch_eco2,wire_length_um,334260
alofi_tie_eco,bench_edges_per_kcycle_per_channel,250
alofi_tie_eco,cell_area_um2,8551.97
alofi_tie_eco,core_area_um2,25964.6
alofi_tie_eco,die_area_um2,26707.6
alofi_tie_eco,excepted_endpoints,1112
alofi_tie_eco,exceptions,18
alofi_tie_eco,hold_slack_ns,0.008802
alofi_tie_eco,max_delays_ns,10.889
alofi_tie_eco,period_ns,0.889
alofi_tie_eco,power_mw,64.6197
alofi_tie_eco,setup_slack_ns,0.026251
alofi_tie_eco,synth_cells,42120
alofi_tie_eco,timed_endpoints,47648
alofi_tie_eco,wire_length_um,446133
alofi_tie_eco2,bench_edges_per_kcycle_per_channel,250
alofi_tie_eco2,cell_area_um2,8552.35
alofi_tie_eco2,core_area_um2,25964.6
alofi_tie_eco2,die_area_um2,26707.6
alofi_tie_eco2,excepted_endpoints,1112
alofi_tie_eco2,exceptions,18
alofi_tie_eco2,hold_slack_ns,0.008802
alofi_tie_eco2,max_delays_ns,10.889
alofi_tie_eco2,period_ns,0.889
alofi_tie_eco2,power_mw,64.6198
alofi_tie_eco2,setup_slack_ns,0.026251
alofi_tie_eco2,synth_cells,41862
alofi_tie_eco2,timed_endpoints,47648
alofi_tie_eco2,wire_length_um,446188
alofi_tie_lp,bench_edges_per_kcycle_per_channel,250
alofi_tie_lp,cell_area_um2,8553.78
alofi_tie_lp,core_area_um2,25964.6
alofi_tie_lp,die_area_um2,26707.6
alofi_tie_lp,excepted_endpoints,1112
alofi_tie_lp,exceptions,18
alofi_tie_lp,hold_slack_ns,0.010079
alofi_tie_lp,max_delays_ns,10.889
alofi_tie_lp,period_ns,0.889
alofi_tie_lp,power_mw,38.944
alofi_tie_lp,setup_slack_ns,0.031825
alofi_tie_lp,synth_cells,41880
alofi_tie_lp,timed_endpoints,47668
alofi_tie_lp,wire_length_um,445228
alofi_tie_lp_eco,bench_edges_per_kcycle_per_channel,250
alofi_tie_lp_eco,cell_area_um2,8554.16
alofi_tie_lp_eco,core_area_um2,25964.6
alofi_tie_lp_eco,die_area_um2,26707.6
alofi_tie_lp_eco,excepted_endpoints,1112
alofi_tie_lp_eco,exceptions,18
alofi_tie_lp_eco,hold_slack_ns,0.010081
alofi_tie_lp_eco,max_delays_ns,10.889
alofi_tie_lp_eco,period_ns,0.889
alofi_tie_lp_eco,power_mw,38.944
alofi_tie_lp_eco,setup_slack_ns,0.031825
alofi_tie_lp_eco,synth_cells,43015
alofi_tie_lp_eco,timed_endpoints,47668
alofi_tie_lp_eco,wire_length_um,445282
