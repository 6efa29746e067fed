name,figure,value
kva_attn,bench_broadcast_share,0.998
kva_attn,bench_cycles,98494
kva_attn,cell_area_um2,12648.9
kva_attn,core_area_um2,23809.9
kva_attn,die_area_um2,24153.9
kva_attn,excepted_endpoints,0
kva_attn,exceptions,4
kva_attn,hold_slack_ns,0.012536
kva_attn,period_ns,0.851
kva_attn,power_mw,73.2141
kva_attn,setup_slack_ns,0.023084
kva_attn,synth_cells,82035
kva_attn,timed_endpoints,73891
kva_attn,wire_length_um,458666
