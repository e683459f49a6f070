run,id,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,synth-lanes8,uncommitted,synth,-28,,,,,23543,117178
002,place-lanes8,uncommitted,place,43.6,0,-8.4,0,,26152,121448
003,place-lanes5-four-bands,uncommitted,place,0.8,0,-1.4,,,17206,80928
004,place-lanes5-bands-by-lane,uncommitted,place,-10.6,-10.6,-5.5,0,,17200,81182
005,place-lanes5-lone-lane-paired,uncommitted,place,-5.7,-5.7,-10.5,0,,17202,80958
006,place-lanes5-first-grant-base,2697771,place,14.6,0,-7.8,0,,17206,81161
007,route-west-pins-on-track,uncommitted,route,-1.1,-1.1,15.0,0,2181,18087,90943
008,route-west-pins-shifted,uncommitted,route,8.8,0,15.0,0,0,18182,91245
009,final-egress-zero-payload,uncommitted,final,5.6,0,2.3,0,0,18169,91787
010,final-port-buffers-hold-20,uncommitted,final,2.9,0,10.5,0,0,18898,101510
