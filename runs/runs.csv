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
011,loops-before,044be78,place,44.7,0,-6.9,0,,17160,80647
012,loops-after,d26d687,place,15.2,0,-7.7,0,,17279,81917
013,route-scan-by-leaf-hold-10,uncommitted,route,3.0,0,8.5,0,0,17750,86462
014,final-scan-by-leaf-hold-5-eco,uncommitted,final,7.2,0,6.4,0,0,17744,86683
015,place-fixed-outline-no-fences,uncommitted,place,4.7,0,-6.6,0,,17262,81932
016,final-grid-fences-margin-0,uncommitted,final,-1.6,-1.6,5.7,0,0,17858,87697
017,final-grid-fences-margin-10,5aaf369,final,10.8,0,5.9,0,0,17945,88344
018,signoff-whole-on-010,2197430,signoff,4.5,0,9.8,0,0,18898,101510
019,signoff-whole-on-017,5aaf369,signoff,6.8,0,5.7,0,0,17945,88344
020,signoff-whole-on-017-rows-removed,0d5813d,signoff,6.8,0,5.7,0,0,17945,88344
021,ir-point-feeds-on-017,0d5813d,signoff power and ir only,,,,,,17945,88344
022,make-signoff-clean-clone,639b91c,signoff,6.8,0,5.7,0,0,17945,88344
023,final-supply-mesh,66d0260,final,9.6,0,5.9,0,0,17945,88344
024,ir-point-feeds-supply-mesh,66d0260,signoff power and ir only,,,,,,17945,88344
025,signoff-whole-supply-mesh,66d0260,signoff,5.8,0,5.8,0,0,17945,88344
026,signoff-quick-clock-gate-bench,a641c34,signoff lock design bench mutants,,,,,,,
027,drc-seeds-1-2-mesh,a641c34,signoff drc only,,,,,,17945,88344
028,eco-b-draft,2619f27,b-gds,,,,,,,
029,signoff-whole-mlb-b-eco,7985fad,signoff,6.2,0,5.8,0,0,,88669
030,views-mlb-b,d9ed3bc,views and views-check,,,,,,,
031,ir-point-feeds-mlb-b,d9ed3bc,signoff power and ir only,,,,,,,88669
032,equiv-eco-tries,d9ed3bc,equivalence of the ECO netlist,,,,,,,
033,release-1.0-clean-clone,b616451,make signoff (mlb --release; mlb_b --record),5.8,0,5.8,0,0,,88344
034,ci-clean-clone,a7f8c93,.ci/run (14 passed; b-equiv listed),,,,,,,
035,drc-seeds-3-4-base,02b69fb,signoff drc only,,,,,,,88344
036,signoff-bench-mlb-b,7985fad,signoff lock design bench coverage mutants,,,,,,,
037,model-stepping-b,96d793d,make model,,,,,,,
038,ci-clean-clone-2,8df0693,.ci/run (14 passed; b-equiv listed),,,,,,,
039,ci-clean-clone-3,468a48b,.ci/run (14 passed; b-equiv failed and listed),,,,,,,
040,equiv-defined-reads-tries,65f70ec,synthesis of padded copies against the 1.0 ECO netlist (paired),,,,,,,
041,eco-b-defined-reads,857f32d,b-gds,9.7,0,5.9,0,0,,88697
042,equiv-eco-two-step,7e18bcb,make b-equiv; signoff equiv and rtl only,,,,,,,
043,checks-mlb-b-defined-reads,857f32d,b-routed-checks b-scan-shift b-xprop,9.7,0,5.9,0,0,,
044,drc-seeds-3-4-mlb-b,1848f24,signoff drc only (seeds 3 and 4),,,,,,,
045,signoff-whole-mlb-b-defined-reads,88c6b36,signoff --record,6.3,0,5.8,0,0,,88697
046,views-mlb-b-defined-reads,88c6b36,views-mlb_b and views-check-mlb_b,,,,,,,
047,ir-point-feeds-mlb-b-defined-reads,88c6b36,signoff power and ir only,,,,,,,88697
048,loops-mlb-b-defined-reads,88c6b36,loop_report on 6_final,,,,,,,
049,drc-seeds-0-1-2-base,12725f3,signoff drc only (default draw and seeds 1 and 2),,,,,,,88344
050,release-1.1-clean-clone,b37f4af,make signoff (mlb --release; mlb_b --release),5.8,0,5.8,0,0,,88344
051,ci-clean-clone-4,b37f4af,.ci/run (15 passed),,,,,,,
052,ci-clean-clone-5,13fae46,.ci/run (15 passed),,,,,,,
053,ci-clean-clone-6,775675d,.ci/run (15 passed),,,,,,,
054,fast-start,6437401 (FAST_PATCH= ),global route at 800 ps,-18.6,-103.4,5.6,3,,17966,88791
055,fast-rtl-done-last,6437401,global route at 800 ps,-13.4,-58.4,5.0,,,17876,88453
056,fast-rtl-tree-compare,3493e9b,global route at 800 ps,27.0,0,5.8,2,,17977,88331
057,fast-gds-spares,ac73d72,final (whole sign-off FAIL: tie net named as its cell),16.0,0,5.8,2,0,18059,89545
058,fast-gds-spare-names,db4ef3e,final,16.0,0,5.8,2,0,18059,89545
059,fast-signoff-record,f12bccc,signoff mlb_fast --record (PASS),23.5,0,6.7,,0,18059,89545
064,views-mlb_fast,f12bccc,make views-mlb_fast views-check-mlb_fast (72 arcs pass; 0.63 ps),,,,,,,
062,drc-seeds-mlb_b,f12bccc,make drc-seeds-mlb_b (seeds 1 to 27; 275 of 300 windows; all clean),,,,,0,,
063,drc-seeds-mlb_fast,f12bccc,make drc-seeds-mlb_fast (seeds 1 to 6; with run 059: 210 of 300 windows; all clean),,,,,0,,
061,ci-clean-clone-7,f12bccc,.ci/run (24 passed),,,,,,,
060,release-1.2-clean-clone,f12bccc,make signoff (mlb --release; mlb_b --release; mlb_fast --release by hand beside mlb_b),5.8,0,5.8,0,0,,88344
065,m1-eco,5b3e094,make m1-gds (metal-only ECO on the grade: 58 spare cells; 0 cells changed below metal),15.6,0,5.2,0,0,13000.8,89545
066,m1-checks,5b3e094,make m1-equiv m1-routed-checks m1-spares-check m1-scan-shift m1-xprop m1-mask-diff (all pass; M2 to M7 and V1 to V6 change),,,,,0,,
067,m1-lockstep,5b3e094,make m1-lockstep m1-lockstep-selftest (4 seeds pass; 4 late copies fail),,,,,,,
068,views-mlb_fast_m1,5b3e094,make views-mlb_fast_m1 views-check-mlb_fast_m1 (72 arcs pass; 0.64 ps),,,,,,,
069,simulators-agree,fa1adda,lockstep seeds 1 to 4 and stepping B runs in both simulators (traces equal after the draw order fix),,,,,,,
070,ci-clean-clone-8,5b3e094,.ci/run (33 passed; m1-signoff-quick failed on 15 bench runs),,,,,,,
071,signoff-parts-mlb_fast_m1,5b3e094,signoff run signoff/mlb_fast_m1.toml in parts and make m1-ir-points (every check passes; drc in run 072),23.1,0,4.7,0,,13000.8,89545
072,drc-seeds-mlb_fast_m1,5b3e094,make drc-seeds-mlb_fast_m1 (default draw and seeds 1 to 12; 247 of 300 windows; 83 of 99 changed; all clean),,,,,0,,
073,release-1.3-clean-clone,3622a59,make signoff then sign-offs by hand (-j 3/4): mlb PASS; mlb_fast PASS; mlb_fast_m1 FAIL on record only (wire_length_um not recorded); mlb_b killed (memory and time),23.1,0,4.7,0,0,,89545
074,ci-clean-clone-9,3622a59,.ci/run (34 passed; about 33 minutes),,,,,,,
075,release-1.3-clean-clone-d0441d1,d0441d1,make signoff (all four --release; stopped by hand as the sign-offs began to take the term search fix),,,,,,,
076,eco-terms-hash-seed,249e7fe,flow/eco_m1_nets.py under hash seeds 1 to 3 (old: three term files; sorted: the clean clone's) and make m1-rerouted (135 = 126 listed + 9 moved by the router),,,,,,,
077,release-1.3-clean-clone,249e7fe,make signoff (all four --release; SIGNOFF PASS mlb; mlb_b; mlb_fast; mlb_fast_m1; peak memory 21.3/19.0/17.5/18.2 GB; lowest free 9.15 GB),5.8,0,5.8,0,0,,88344
078,drc-seeds-base-grade,858194b,make drc-seed (mlb seeds 1 to 12: 249 of 300; mlb_fast seeds 1 to 8: 228 of 300; recorded in runs/drc; all clean),,,,,0,,
079,ci-clean-clone-10,858194b,.ci/run (34 passed; 34 minutes),,,,,,,
080,throughput-queued-stream,14c9da4,make throughput-runs and make throughput on a clean clone (queued_stream in all four configurations: 1.000 word a cycle queued before the grant; 8 idle gate-port cycles a delta change; 3.750 bit events a lane a cycle over 100-cycle deltas; fill 27 cycles; requirement missed and listed),,,,,,,
081,ci-clean-clone-11,373cd57,.ci/run (35 passed; throughput failed and listed in signoff/pending; 27 minutes),,,,,,,
082,ci-clean-clone-12,2e7a068,.ci/run (35 passed; throughput failed and listed in signoff/pending; 26 minutes),,,,,,,
083,ci-clean-clone-13,91c5c5f,.ci/run (35 passed; throughput failed and listed in signoff/pending; 27 minutes),,,,,,,
