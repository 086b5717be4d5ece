# scan shift: test_clk reaches every register through the root and bypass muxes
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 100 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so they are derated by 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# shift mode: dividers and reset synchronizers bypassed, scan flops shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports st_*]

source /opt/signoff/sdc.tcl

# the tester drives and strobes every pin against test_clk and keeps 40% of the period for
# itself on each side, so the block has 6 ns from an input and up to an output.
set tester_inputs [get_ports {rst_n rx*_data[*] dsa_rst_n dsa_ready dsb_rst_n dsb_ready scan_in[*]}]
set tester_outputs [get_ports {st_clk dsa_data[*] dsa_keep[*] dsa_last dsa_mark dsa_valid
  dsb_data[*] dsb_keep[*] dsb_last dsb_mark dsb_valid st_irq st_lock[*] st_*_count[*] scan_out[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 4000 $tester_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $tester_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 4000 $tester_outputs
set_output_delay {*}[at_mean_arrival test_clk] -min 0 $tester_outputs

# The first stage of a synchronizer has no hold check in shift mode either. It lies outside
# the scan chains, so shift neither loads nor unloads it, and while scan_en is high no chain
# flop takes its D input, so nothing that it captures reaches a chain or a port during shift.
# A hold miss can only leave it holding the launching edge's new value, or a metastable one
# that its second stage resolves. At the end of shift every chain flop holds a shifted pattern
# rather than a functional state, and the return from shift resets the block (rst_n low on at
# least two test_clk edges, then the reset sequence; the specification's Resets and Modes and
# test sections), which recovers a synchronizer's arbitrary value as it does theirs. Setup
# stays a single test_clk cycle, since the reset inputs carry the tester's 4 ns.
set synchronizer_inputs [get_pins */u_stage0/D]
if {[llength $synchronizer_inputs] == 0} {
  error "no synchronizer found"
}
set_false_path -hold -to $synchronizer_inputs
