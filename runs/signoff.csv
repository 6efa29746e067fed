name,figure,value
kva_attn,bench_cycles,101084
kva_attn,bench_partition_tokens,2
kva_attn,bench_tokens_per_kcycle,60.992
kva_attn,cell_area_um2,12704.4
kva_attn,core_area_um2,23915.4
kva_attn,die_area_um2,24260.2
kva_attn,excepted_endpoints,0
kva_attn,exceptions,4
kva_attn,hold_slack_ns,0.012367
kva_attn,period_ns,0.851
kva_attn,power_mw,96.2855
kva_attn,setup_slack_ns,0.024112
kva_attn,synth_cells,82542
kva_attn,timed_endpoints,73773
kva_attn,wire_length_um,463183
