run,date,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
001-attn-first-place,2026-12-21,3a08f49,kva_attn,place,-42.9,-28366.2,-3.0,0.0985,-,19161.0,67.34
002-attn-slvt,2026-12-21,a72681a,kva_attn,place,19.6,0.0,5.3,0.0999,-,19006.4,63.11
003-attn-b2,2026-12-21,a72681a,kva_attn,place,37.7,0.0,5.2,0.0996,-,12318.6,66.04
004-engine-first-place,2026-12-21,590e6c2,kva_engine,place,-26.5,-511.8,-1.6,0.0999,-,9146.2,93.49
005-attn-all-ports,2026-12-21,3681a42,kva_attn,place,21.2,0.0,5.2,0.0996,-,12330.1,66.01
005-engine-all-ports,2026-12-21,3681a42,kva_engine,place,-48.4,-2646.7,5.3,0.0987,-,9311.0,93.74
006-attn-aspect,2026-12-21,e278502,kva_attn,place,18.9,0.0,3.7,0.0994,-,12309.7,65.91
006-engine-wide-spine,2026-12-21,e278502,kva_engine,place,31.6,0.0,14.2,0.0988,-,8990.6,83.19
007-attn-rvt-tree,2026-12-21,f9ec024,kva_attn,final,5.1,0.0,4.7,2,0,12770.1,67.84
007-attn-lvt-tree,2026-12-21,f9ec024,kva_attn,final,19.0,0.0,7.5,5,0,12528.9,66.83
008-engine-first-route,2026-12-21,f9ec024,kva_engine,grt,-139.0,-20586.6,11.1,13072,-,8769.8,83.02
009-engine-mouths,2026-12-21,b08c5d5,kva_engine,route,5.3,0.0,8.4,3482,1720,7623.4,82.15
009-attn-tracks,2026-12-21,b08c5d5,kva_attn,route,21.2,0.0,-2.8,-,0,12721.3,67.64
010-attn-handoff,2026-12-21,f95caf6,kva_attn,final,18.9,0.0,13.4,6,0,12716.9,67.62
010-engine-handoff,2026-12-21,f95caf6,kva_engine,final,11.6,0.0,11.0,29,0,7704.2,82.24
010-engine-handoff-trunk,2026-12-21,94f0e3e,kva_engine,final,7.3,0.0,11.1,42,0,7754.7,82.28
012-attn-grid,2026-12-21,8c85af4,kva_attn,final,11.4,0.0,12.5,4,0,12704.4,67.56
012-engine-grid,2026-12-21,8c85af4,kva_engine,final,9.1,0.0,13.3,45,0,7647.7,82.20
015-engine-mesh-trial,2026-12-21,aa356a9,kva_engine,final,2.4,0.0,13.5,67,0,7694.4,82.23
017-flat-ports,2026-12-21,8c85af4,kva_engine,final,11.4,0.0,2.0,-,-,-,-
019-handoff,2026-12-21,8c85af4,kva_engine,final,9.1,0.0,13.3,45,0,7647.7,82.20
022-attn-final,2026-12-22,1458c12,kva_attn,final,13.1,0.0,12.9,3,0,12739.3,67.71
022-engine-final,2026-12-22,1458c12,kva_engine,final,9.8,0.0,11.2,9,0,7636.7,82.19
018-attn-mutants,2026-12-22,253b0c6,kva_attn,function,-,-,-,-,-,-,-
020-attn-gated,2026-12-22,7dca966,kva_attn,final,14.5,0.0,12.6,1,0,12648.9,67.63
020-engine-gated-partition,2026-12-22,7dca966,kva_engine,final,22.5,0.0,13.4,26,0,7768.0,82.31
023-attn-whole,2026-12-22,7dca966,kva_attn,signoff,23.1,-,12.5,-,0,12648.9,-
024-engine-checks,2026-12-22,7dca966,kva_engine,signoff,24.5,-,13.0,-,-,7768.0,82.31
026-release-attn,2026-12-22,efa17d8,kva_attn,signoff,23.1,-,12.5,-,0,12648.9,-
026-release-engine,2026-12-22,efa17d8,kva_engine,signoff,24.5,-,13.0,-,0,7768.0,-
027-top-gates,2026-12-22,99c07c7,kva_engine,final,20.0,0.0,11.2,1,0,7692.3,82.25
028-release-attn,2026-12-22,99c07c7,kva_attn,signoff,22.0,-,13.2,4,0,12664.9,67.70
028-release-engine,2026-12-22,99c07c7,kva_engine,signoff,20.9,-,10.7,1,0,7692.3,-
029-eco,2026-12-23,a714e0d,kva_engine,final,20.0,0.0,11.2,-,0,7692.3,82.25
030-release-attn,2026-12-23,a714e0d,kva_attn,signoff,22.0,-,13.2,4,0,12664.9,67.70
030-release-engine,2026-12-23,a714e0d,kva_engine,signoff,20.9,-,10.7,1,0,7692.3,-
031-eco,2026-12-23,5db75ae,kva_engine,final,20.1,0.0,11.2,-,0,7692.3,82.25
032-release-attn,2026-12-23,6afdb02,kva_attn,signoff,22.0,-,13.2,4,0,12664.9,67.70
032-release-engine,2026-12-23,6afdb02,kva_engine,signoff,21.0,-,10.7,1,0,7692.3,-
033-release-attn,2026-12-23,2e8bab9,kva_attn,signoff,22.0,-,13.2,4,0,12664.9,67.70
033-release-engine,2026-12-23,2e8bab9,kva_engine,signoff,21.0,-,10.7,1,0,7692.3,-
035-layout-attn,2026-12-24,3c2a0f5,kva_attn,final,17.4,0.0,12.4,2,0,12736.7,67.75
035-layout-engine-1,2026-12-24,b1de305,kva_engine,final,16.7,0.0,10.6,15,0,7908.6,82.33
035-layout-engine-2,2026-12-24,a0053db,kva_engine,final,20.1,0.0,15.9,17,0,7970.6,82.38
035-layout-engine-3,2026-12-24,697aed8,kva_engine,final,15.7,0.0,17.0,13,0,7989.1,82.39
035-layout-engine,2026-12-24,29fcf29,kva_engine,final,6.3,0.0,17.9,15,0,8078.9,82.46
036-signoff-attn,2026-12-24,2820f0a,kva_attn,signoff,25.0,-,12.4,2,0,12736.7,-
036-signoff-engine,2026-12-24,2820f0a,kva_engine,signoff,10.6,-,17.4,15,0,8078.9,-
038-signoff-attn,2026-12-24,a9b7bc8,kva_attn,signoff,25.0,-,12.4,2,0,12736.7,-
038-signoff-engine,2026-12-24,a9b7bc8,kva_engine,signoff,10.6,-,17.4,15,0,8078.9,-
