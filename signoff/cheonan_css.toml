include = "signoff/cheonan_css.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cheonan_css/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cheonan_css/base/6_final.odb"
gds = "build/flow/results/asap7/cheonan_css/base/6_final.gds"

# Assumed bump sites of the specification's floorplan section, each on the nearest M9 strap of
# its rail. Written by flow/bumps.tcl from the floorplan database (BUMPS_ODB, BUMPS_OUT).
[power]
sources.VDD = [["M9", 6.052, 25.000], ["M9", 70.852, 25.000], ["M9", 114.052, 25.000], ["M9", 157.252, 25.000], ["M9", 27.652, 75.000], ["M9", 92.452, 75.000], ["M9", 135.652, 75.000], ["M9", 6.052, 125.000], ["M9", 70.852, 125.000], ["M9", 114.052, 125.000], ["M9", 157.252, 125.000]]
sources.VSS = [["M9", 47.252, 25.000], ["M9", 90.452, 25.000], ["M9", 133.652, 25.000], ["M9", 68.852, 75.000], ["M9", 112.052, 75.000], ["M9", 155.252, 75.000], ["M9", 47.252, 125.000], ["M9", 90.452, 125.000], ["M9", 133.652, 125.000]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[extra_bench]]
top = "rs_decoder_tb"
files = ["tb/rs_decoder_tb.sv"]
plusargs = ["+test=clean +seed=1", "+test=errors +seed=2", "+test=stall +seed=3", "+test=flush +seed=5"]
