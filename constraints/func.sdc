# lane clock
create_clock -name clk_ln -period 889 [get_ports clk_ln]

# the divided clocks sit on the bypass mux outputs, never on the divider register, so that
# the tree builder sees one clock on each pin.
create_generated_clock -name clk_h -source [get_ports clk_ln] -master_clock clk_ln -divide_by 2 \
    [get_pins */u_h_mux/u_and_or/Y]
create_generated_clock -name clk_q -source [get_ports clk_ln] -master_clock clk_ln -divide_by 4 \
    [get_pins */u_q_mux/u_and_or/Y]

# clk_q leaves the block on st_clk, and the status outputs are timed at that pin.
create_generated_clock -name st_clk -source [get_pins */u_q_mux/u_and_or/Y] -master_clock clk_q \
    -divide_by 1 [get_ports st_clk]

# link byte clocks
create_clock -name clk_dsa -period 4000 [get_ports clk_dsa]
create_clock -name clk_dsb -period 4000 [get_ports clk_dsb]

# uncertainty
set_clock_uncertainty -setup 27 [get_clocks clk_ln]
set_clock_uncertainty -setup 53 [get_clocks clk_h]
set_clock_uncertainty -setup 107 [get_clocks {clk_q st_clk}]
set_clock_uncertainty -setup 120 [get_clocks {clk_dsa clk_dsb}]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so they are derated by 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# functional mode: dividers in use, scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports st_*]

source /opt/signoff/sdc.tcl

# lanes
set lane_inputs [get_ports {rx0_data[*] rx1_data[*] rx2_data[*] rx3_data[*]}]
set_input_delay {*}[at_mean_arrival clk_ln] -max 320 $lane_inputs
set_input_delay {*}[at_mean_arrival clk_ln] -min 0 $lane_inputs

# link A
set_input_delay {*}[at_mean_arrival clk_dsa] -max 1800 [get_ports dsa_ready]
set_input_delay {*}[at_mean_arrival clk_dsa] -min 0 [get_ports dsa_ready]
set link_a_outputs [get_ports {dsa_data[*] dsa_keep[*] dsa_last dsa_mark dsa_valid}]
set_output_delay {*}[at_mean_arrival clk_dsa] -max 1600 $link_a_outputs
set_output_delay {*}[at_mean_arrival clk_dsa] -min 0 $link_a_outputs

# link B
set_input_delay {*}[at_mean_arrival clk_dsb] -max 1800 [get_ports dsb_ready]
set_input_delay {*}[at_mean_arrival clk_dsb] -min 0 [get_ports dsb_ready]
set link_b_outputs [get_ports {dsb_data[*] dsb_keep[*] dsb_last dsb_mark dsb_valid}]
set_output_delay {*}[at_mean_arrival clk_dsb] -max 1600 $link_b_outputs
set_output_delay {*}[at_mean_arrival clk_dsb] -min 0 $link_b_outputs

# status
set status_outputs [get_ports {st_irq st_lock[*] st_*_count[*]}]
set_output_delay {*}[at_mean_arrival st_clk] -max 1900 $status_outputs
set_output_delay {*}[at_mean_arrival st_clk] -min 0 $status_outputs

# every path into the first stage of a synchronizer is a crossing from another clock or
# from an asynchronous reset pin. It is bounded by one clk_ln period regardless of clock
# latency, and has no hold check, since the second stage resolves whatever the first samples.
set synchronizer_inputs [get_pins */u_stage0/D]
if {[llength $synchronizer_inputs] == 0} {
  error "no synchronizer found"
}
set_max_delay 889 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# the link FIFOs hold the only paths from clk_h to the byte clocks: the pointer and
# handshake bits into their synchronizers, bounded above, and the sideband flops, which
# are read on the byte clock only after the synchronized write pointer shows the entry, at
# least two byte clock cycles later. These paths are bounded by one clk_h period and have
# no hold check. The bound names the clocks because scan replacement rebuilds the reading
# flops, which would drop them from a pin list and widen the exception.
set_max_delay 1778 -ignore_clock_latency -from [get_clocks clk_h] -to [get_clocks {clk_dsa clk_dsb}]
set_false_path -hold -from [get_clocks clk_h] -to [get_clocks {clk_dsa clk_dsb}]

# the scan ports carry nothing while scan_en is low. They keep the tester's 40% of the
# period of their chain's clock on each side only so that no port goes unconstrained. The
# scan stitching fixes the chains' clocks. A generated clock has no period until timing is
# updated, so the periods are written out.
foreach {first last clock period} {0 0 clk_ln 889 1 10 clk_h 1778 11 13 clk_q 3556 14 14 clk_dsa 4000 15 15 clk_dsb 4000} {
  set scan_inputs {}
  set scan_outputs {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend scan_inputs [get_ports "scan_in\[$i\]"]
    lappend scan_outputs [get_ports "scan_out\[$i\]"]
  }
  set budget [expr {0.4 * $period}]
  set_input_delay {*}[at_mean_arrival $clock] -max $budget $scan_inputs
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_inputs
  set_output_delay {*}[at_mean_arrival $clock] -max $budget $scan_outputs
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_outputs
}
