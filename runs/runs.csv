run,date,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
001-attn-first-place,2026-12-21,3a08f49,kva_attn,place,-42.9,-28366.2,-3.0,0.0985,-,19161.0,67.34
002-attn-slvt,2026-12-21,a72681a,kva_attn,place,19.6,0.0,5.3,0.0999,-,19006.4,63.11
003-attn-b2,2026-12-21,a72681a,kva_attn,place,37.7,0.0,5.2,0.0996,-,12318.6,66.04
004-engine-first-place,2026-12-21,590e6c2,kva_engine,place,-26.5,-511.8,-1.6,0.0999,-,9146.2,93.49
005-attn-all-ports,2026-12-21,3681a42,kva_attn,place,21.2,0.0,5.2,0.0996,-,12330.1,66.01
005-engine-all-ports,2026-12-21,3681a42,kva_engine,place,-48.4,-2646.7,5.3,0.0987,-,9311.0,93.74
006-attn-aspect,2026-12-21,e278502,kva_attn,place,18.9,0.0,3.7,0.0994,-,12309.7,65.91
006-engine-wide-spine,2026-12-21,e278502,kva_engine,place,31.6,0.0,14.2,0.0988,-,8990.6,83.19
