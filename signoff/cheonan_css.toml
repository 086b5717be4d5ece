include = "signoff/cheonan_css.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cheonan_css/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cheonan_css/base/6_final.odb"
gds = "build/flow/results/asap7/cheonan_css/base/6_final.gds"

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
