run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_rs3,2026-12-24,working tree on 3c2174f,synthesis,,,,,,8763
