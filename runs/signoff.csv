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
