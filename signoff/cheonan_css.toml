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

[[fault]]
name = "sync_stage_removed"
patch = "tests/cases/fault_sync_stage/link_fifo.patch"
build = "make synth NUM_CORES=2 && rm -f build/flow/results/asap7/cheonan_css/base/6_final.odb && cp build/flow/results/asap7/cheonan_css/base/1_synth.odb build/flow/results/asap7/cheonan_css/base/6_final.odb"
fails = "crossings:synchroniser/u_fifo_a.link_request"

[[fault]]
name = "divider_phase_reset"
patch = "tests/cases/fault_divider_reset/clock_gen.patch"
command = "make check-divider"
says = "DIVIDER FAIL: power-up: clk_q rise 0 on E3, expected E1"

[[fault]]
name = "divider_late_q"
build = "patch -s -p1 < tests/cases/divider_bad/clock_gen.patch"
command = "make check-divider"
says = "DIVIDER FAIL: power-up: clk_q rise 0 on E2, expected E1"

[[fault]]
name = "divider_muxes_swapped"
build = "python3 tests/cases/divider_netlist_bad/swap_muxes.py build/flow/results/asap7/cheonan_css/base/6_final.v build/swapped.v && mv build/swapped.v build/flow/results/asap7/cheonan_css/base/6_final.v"
command = "make check-divider-netlist"
says = "DIVIDER FAIL: power-up: clk_h rise 1 on E5, expected E3"
needs = ["build/flow/results/asap7/cheonan_css/base/6_final.v"]

[[fault]]
name = "slvt_swapped"
build = "PLANT_DB=build/flow/results/asap7/cheonan_css/base/6_final.odb PLANT_CASE=tests/cases/util_bad/swap_slvt.tcl PLANT_OUT=build/planted.odb openroad -exit -no_init -no_splash tests/plant_case.tcl && mv build/planted.odb build/flow/results/asap7/cheonan_css/base/6_final.odb"
command = "make check-util"
says = "FAIL  SLVT share"
needs = ["build/flow/results/asap7/cheonan_css/base/6_final.odb"]

[[fault]]
name = "spare_group_removed"
build = "PLANT_DB=build/flow/results/asap7/cheonan_css/base/6_final.odb PLANT_CASE=tests/cases/spares_bad/damage.tcl PLANT_OUT=build/planted.odb openroad -exit -no_init -no_splash tests/plant_case.tcl && mv build/planted.odb build/flow/results/asap7/cheonan_css/base/6_final.odb"
command = "make check-spares"
says = "FAIL  15 spares missing"
needs = ["build/flow/results/asap7/cheonan_css/base/6_final.odb"]

[[fault]]
name = "scan_chains_damaged"
build = "make check-scan-bad && mv build/checks/scan/bad/damaged.v build/flow/results/asap7/cheonan_css/base/6_final.v"
command = "make check-scan"
says = "scan shift: 2 of 16 chains fail"
needs = ["build/flow/results/asap7/cheonan_css/base/6_final.v"]

[[fault]]
name = "floorplan_mutated"
build = "PLANT_DB=build/flow/results/asap7/cheonan_css/base/3_3_place_gp.odb PLANT_CASE=tests/cases/floorplan_bad/mutate.tcl PLANT_OUT=build/planted.odb openroad -exit -no_init -no_splash tests/plant_case.tcl && mv build/planted.odb build/flow/results/asap7/cheonan_css/base/3_3_place_gp.odb"
command = "make ci-floorplan"
says = "FAIL  chain 0 reaches scan_out[0] through 1 flops"
needs = ["build/flow/results/asap7/cheonan_css/base/3_3_place_gp.odb"]

# The locked bench reads its cases from build/eco1/src/tests/cases, so each bench fault links
# that folder in its copy of the project first.
[[fault]]
name = "slice_index_ignored"
patch = "tests/cases/fault_slice_index/parser_packets.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "pps_first_of_word"
patch = "tests/cases/fault_pps_order/parser_packets.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "vendor_first_of_word"
patch = "tests/cases/fault_vendor_order/parser_output.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "short_chunk_skip"
patch = "tests/cases/fault_short_skip/parser_packets.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "start_flag_takes_pending"
patch = "tests/cases/fault_start_flag/parser_packets.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "configuration_at_discard"
patch = "tests/cases/fault_drop_config/slice_steer.patch"
build = "make bench-cases"
fails = "bench"

# Release 2.0 budgets (design plan, release 2.0 section): hold margin after
# extraction for flat chip timing, setup at SS, power at the workload no higher than release
# 1.1's with the spares' leakage, cell area release 1.1's 10,366.6 um2 plus the spares' own
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "power_mw"
max = 70.94

# 10,366.6 + 118.42 (62 spare groups of 1.91 um2, run spares-trial)
[[goal]]
figure = "cell_area_um2"
max = 10485.0

# faults of the lane lock-loss interrupt in the status unit

[[fault]]
name = "lock_loss_on_rise"
patch = "tests/cases/fault_lock_rising/status.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "lock_loss_ungated"
patch = "tests/cases/fault_lock_ungated/status.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "lock_loss_on_bit4"
patch = "tests/cases/fault_lock_bit4/status.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "lock_loss_late"
patch = "tests/cases/fault_lock_late/status.patch"
build = "make bench-cases"
fails = "bench"

[[fault]]
name = "lock_loss_stretched"
patch = "tests/cases/fault_lock_stretched/status.patch"
build = "make bench-cases"
fails = "bench"

# Hand-off views compared with those that make handoff has just built (handoff/README.md): the
# abstract LEF of release 1.0 (run signoff7), which the respin keeps; the Liberty models and
# the spare list of release 2.0 (run respin3)
[[rebuilt]]
committed = "handoff/cheonan_css.lef"
built = "build/handoff/cheonan_css.lef"

[[rebuilt]]
committed = "handoff/cheonan_css_*.lib"
built = "build/handoff/cheonan_css_*.lib"

[[rebuilt]]
committed = "handoff/cheonan_css_spares.txt"
built = "build/handoff/cheonan_css_spares.txt"
