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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_stream_gbps"
min = 27.5
