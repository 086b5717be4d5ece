include = "signoff/cheonan_css.limits.toml"
name = "cheonan_css_eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/asap7/cheonan_css/base/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/cheonan_css/base/6_final.odb"
gds = "build/eco1/flow/results/asap7/cheonan_css/base/6_final.gds"

# The ECO starts from release 1.0's final database and adds cells in free sites only. Fill and
# decap cells are taken out for its placement and put back after its routing, where they were.
[frozen]
start = "build/flow/results/asap7/cheonan_css/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the ECO list's 22 cells, and hold buffers on the new paths only
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Release 1.1's hand-off views, made again from the ECO database by make eco1-handoff: the
# abstract must equal release 1.0's, since the ECO keeps ports, pins and outline; the timing
# models are release 1.1's own (handoff/eco1).
[[rebuilt]]
committed = "handoff/cheonan_css.lef"
built = "build/eco1/handoff/cheonan_css.lef"

[[rebuilt]]
committed = "handoff/eco1/cheonan_css_*.lib"
built = "build/eco1/handoff/cheonan_css_*.lib"

# Assumed bump sites of the specification's floorplan section, each on the nearest M9 strap of
# its rail. Written by flow/bumps.tcl from the floorplan database (BUMPS_ODB, BUMPS_OUT).
[power]
sources.VDD = [["M9", 13.052, 25.000], ["M9", 61.052, 25.000], ["M9", 115.052, 25.000], ["M9", 163.052, 25.000], ["M9", 37.052, 75.000], ["M9", 85.052, 75.000], ["M9", 139.052, 75.000], ["M9", 13.052, 125.000], ["M9", 61.052, 125.000], ["M9", 115.052, 125.000], ["M9", 163.052, 125.000]]
sources.VSS = [["M9", 40.052, 25.000], ["M9", 88.052, 25.000], ["M9", 136.052, 25.000], ["M9", 64.052, 75.000], ["M9", 112.052, 75.000], ["M9", 160.052, 75.000], ["M9", 40.052, 125.000], ["M9", 88.052, 125.000], ["M9", 136.052, 125.000]]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.link_request", "u_fifo_a.read_count[6]", "u_fifo_a.read_gray", "u_fifo_a.read_hold", "u_fifo_a.write_count[6]", "u_fifo_a.write_gray", "u_fifo_a.write_hold", "u_fifo_b.link_request", "u_fifo_b.read_count[6]", "u_fifo_b.read_gray", "u_fifo_b.read_hold", "u_fifo_b.write_count[6]", "u_fifo_b.write_gray", "u_fifo_b.write_hold"]
reason = "link FIFO pointers in Gray code and the FIFO reset handshake, each bit through a two-flop sync_cell into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_gen.u_reset_sync.u_stage0"]
modes = ["func"]
reason = "block reset, synchronized to clk_ln by a sync_cell and released synchronously"

[[crossing]]
scheme = "reset"
from = ["dsa_rst_n"]
to = ["u_fifo_a.u_link_rst.u_stage0"]
modes = ["func"]
reason = "link A reset, synchronized to clk_dsa by a sync_cell"

[[crossing]]
scheme = "reset"
from = ["dsb_rst_n"]
to = ["u_fifo_b.u_link_rst.u_stage0"]
modes = ["func"]
reason = "link B reset, synchronized to clk_dsb by a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.side_mark", "u_fifo_a.side_last", "u_fifo_a.side_size", "u_fifo_b.side_mark", "u_fifo_b.side_last", "u_fifo_b.side_size"]
to = ["u_fifo_a.rd_mark", "u_fifo_a.rd_last", "u_fifo_a.head_size", "u_fifo_b.rd_mark", "u_fifo_b.rd_last", "u_fifo_b.head_size"]
reason = "sideband of a FIFO entry, written on clk_h and loaded on the byte clock only once the synchronized write pointer shows the entry"

# Faults of the lock-loss interrupt, each planted in the patched copy of the status unit
[[fault]]
name = "eco1_lock_rising"
build = "make eco1-src && patch -s -p1 -d build/eco1/src < tests/cases/fault_eco1_rising/status.patch"
fails = "bench"

[[fault]]
name = "eco1_lock_ungated"
build = "make eco1-src && patch -s -p1 -d build/eco1/src < tests/cases/fault_eco1_ungated/status.patch"
fails = "bench"

[[fault]]
name = "eco1_lock_bit4"
build = "make eco1-src && patch -s -p1 -d build/eco1/src < tests/cases/fault_eco1_bit4/status.patch"
fails = "bench"

[[fault]]
name = "eco1_lock_late"
build = "make eco1-src && patch -s -p1 -d build/eco1/src < tests/cases/fault_eco1_late/status.patch"
fails = "bench"

[[fault]]
name = "eco1_lock_stretched"
build = "make eco1-src && patch -s -p1 -d build/eco1/src < tests/cases/fault_eco1_stretched/status.patch"
fails = "bench"
