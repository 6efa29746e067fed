name,figure,value
kva_attn,bench_broadcast_share,0.998
kva_attn,bench_cycles,98494
kva_attn,cell_area_um2,12736.7
kva_attn,core_area_um2,23895.7
kva_attn,die_area_um2,24240.3
kva_attn,excepted_endpoints,0
kva_attn,exceptions,4
kva_attn,hold_slack_ns,0.012366
kva_attn,period_ns,0.851
kva_attn,power_mw,71.7408
kva_attn,setup_slack_ns,0.024971
kva_attn,synth_cells,82209
kva_attn,timed_endpoints,73915
kva_attn,wire_length_um,454181
kva_engine,bench_cycles,101084
kva_engine,bench_partition_tokens,2
kva_engine,bench_tokens_per_kcycle,60.992
kva_engine,cell_area_um2,8078.85
kva_engine,core_area_um2,132251
kva_engine,die_area_um2,139075
kva_engine,excepted_endpoints,6695
kva_engine,exceptions,12
kva_engine,hold_slack_ns,0.017437
kva_engine,max_delays_ns,58.255
kva_engine,period_ns,0.851
kva_engine,power_mw,330.144
kva_engine,setup_slack_ns,0.010575
kva_engine,synth_cells,45758
kva_engine,throughput_ratio,0.975872
kva_engine,timed_endpoints,59477
kva_engine,wire_length_um,653197
