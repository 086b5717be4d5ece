run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_count,2026-12-24,working tree on 3c2174f,synthesis,,,,,,8763
place1,2026-12-24,working tree on 4836604,detailed placement,0.172,0.0,,0.21% tiles,,9135
place2,2026-12-24,working tree on c2882fe,detailed placement,0.056,0.0,,0.18% tiles,,9370
cts_trial,2026-12-24,working tree on cfdbd55,clock tree,0.014,0.0,-0.024,,,9985
cts_trial,2026-12-24,working tree on cfdbd55,global route,,,,0,,
cts1,2026-12-24,a3f884d (RTL) in working tree,clock tree and repair,0.035,0.0,0.010,,,
signoff1,2026-12-24,clean checkout of 3523e4c,global route,0.004,0.0,0.010,0,,
signoff1,2026-12-24,clean checkout of 3523e4c,detailed route,,,,0,0,
signoff2,2026-12-24,clean checkout of 8fe87c5 brought to da04971 before the tree repair,global route,0.004,0.0,0.010,0,,
signoff2,2026-12-24,same checkout brought to ee53fa1 from the ECO stage,sign-off (extracted SS),0.064,0.0,0.003,0,0,10280
signoff3,2026-12-24,clean checkout of 94c49af brought to db19aa1 from the tree stage,global route,0.003,0.0,0.010,0,,
signoff3,2026-12-24,same checkout,sign-off (extracted SS),0.034,0.0,0.001,0,0,10330
signoff4,2026-12-25,clean checkout of 7b7c201 (uninterrupted make signoff),global route,0.003,0.0,0.010,0,,
signoff4,2026-12-25,same checkout,sign-off (extracted SS),0.034,0.0,0.001,0,0,10330
synth_named,2026-12-25,e556150 with the synthesis hook of 40187c0 (scratch checkout),global route,0.002,0.0,0.002,0,,
hold_buffers,2026-12-25,839b30e on the placement of synth_named,global route,0.002,0.0,0.002,0,,
scan_en_tree,2026-12-25,4ab1eff on the results of synth_named,clock tree and repair,0.008,0.0,0.009,,,10363
signoff5,2026-12-25,clean checkout of 57cec00 (uninterrupted make signoff),global route,0.001,0.0,0.028,0,,
signoff5,2026-12-25,same checkout,sign-off (extracted SS),0.043,0.0,-0.033,0,0,10341
signoff6,2026-12-25,clean checkout of a4a4a71 (make signoff; stopped by hand in detailed route),global route,0.002,0.0,-0.0069,0,,
signoff7,2026-12-25,clean checkout of d30ac5d (uninterrupted make signoff),global route,0.002,0.0,0.010,0,,
signoff7,2026-12-25,same checkout,sign-off (extracted SS; hold worst of all corners),0.043,0.0,0.0029,0,0,10363
release-1.0,2026-12-25,clean checkout of 07a5aa1 (make signoff --release),global route,0.002,0.0,0.010,0,,
release-1.0,2026-12-25,same checkout,sign-off (extracted SS; hold worst of all corners),0.043,0.0,0.0029,0,0,10363
eco1-record,2026-12-26,checkout of abe4cd0 (ECO built in its build folder),ECO sign-off (extracted SS; hold worst of all corners),0.043,0.0,0.0029,0,4 sampled (corner spacing),10367
eco1-record2,2026-12-26,checkout of 933e550 (ECO built in its build folder),ECO sign-off (extracted SS; hold worst of all corners),0.043,0.0,0.0029,0,0,10367
release-1.1,2026-12-26,clean clone: base at 39b92a2 then c2a6f6a (make signoff --release),sign-off cheonan_css (extracted SS; hold worst of all corners),0.043,0.0,0.0029,0,0,10363
release-1.1,2026-12-26,same clone,sign-off cheonan_css_eco1 (extracted SS; hold worst of all corners),0.043,0.0,0.0029,0,0,10367
scanorder2,2026-12-27,working tree on fe23449 with the script of 2ed8259,clock tree and its repair (SS),0.00434,0.0,0.01021,,,
hold-stage1,2026-12-27,checkout of 5516625 on release 1.0's routed database,post-route hold stage then final (sign-off timing only; extracted SS; hold worst of all corners),0.043,0.0,0.0063,,,
base-grt,2026-12-27,fe23449 in this checkout's build (folded RTL; no spares or scan order),global route,0.00039,0.0,0.01018,0,,
respin1,2026-12-27,9d60803 to groute then f2ec9ed in this checkout's build,global route,0.03059,0.0,0.01013,0,,10345
respin1,2026-12-27,76080a3 in this checkout's build (stage inputs as at the record's commit),detailed route and the hold stage's round 0 (extracted SS; hold worst of all corners),0.0639,0.0,0.00406,0,0,
hold-stage2,2026-12-27,206cb45 scripts (one message worded before it) on a copy of respin1's databases (round 1 resumed),post-route hold stage round 1 (extracted SS; hold worst of all corners),0.06392,0.0,0.00621,,,
respin2,2026-12-27,f84fb7d (fresh clone; empty build and HOME),final database and sign-off (extracted SS; hold worst of all corners; ended by hand at the netlist fault),0.06996,0.0,0.00609,0,0,
respin3,2026-12-27,e26988d stage inputs in this checkout's build (tree of respin2),final database and sign-off with --record (extracted SS; hold worst of all corners),0.07195,0.0,0.006002,0,0,10349.6
respin4,2026-12-28,877ab46 (fresh clone; empty build and HOME; views at 5f900ed),final database and sign-off with --record (extracted SS; hold worst of all corners),0.06762,0.0,0.006992,0,0,10357.2
slew-step,2026-12-28,hold stage of 9e676b8 with the transition target at 270 ps and pick at 250 ps (scratch change) on respin4's 5_4_eco,hold stage round and final steps; sign-off subset of 11 checks (extracted SS; hold worst of all corners),0.067621,0.0,0.006992,0,0,10357.3
