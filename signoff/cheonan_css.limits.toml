kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.5
fakeregfile_32x46 = 0.6
fakeregfile_64x64 = 0.6

[[timing.clock]]
name = "clk_ln"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = ["clk_q", "st_clk"]
modes = ["func"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name = ["clk_dsa", "clk_dsb"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["dsa_ready", "dsb_ready"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["dsa_*", "dsb_*"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 1.9]
load_ff = 10.0

# Scan ports carry nothing in func mode; each keeps the tester's 40% of its chain clock's
# period outside the block, measured against the clock of the chain that it feeds or ends.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift: the tester drives and strobes every port against test_clk with 40% of its
# period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_stream_gbps"
min = 27.5

# Die outline that 56% starting utilization gave at the RTL freeze: 178.548 x 143.638 um.
[[goal]]
figure = "die_area_um2"
max = 25650
