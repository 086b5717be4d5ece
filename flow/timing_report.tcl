# the project's own SDC is read, not the flow's written copy, which has lost its
# procedures and any exception on an instance that scan replacement rebuilt
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file "$::env(TIMING_STAGE): slow corner, placement parasitics, ideal clocks"
close $file

# worst setup slack by capturing clock, over all endpoints and between registers alone
foreach clock {clk_ln clk_h clk_q st_clk clk_dsa clk_dsb} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format end \
    -group_path_count 3 >> $report
}
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -format end -group_path_count 3 >> $report
report_tns -max >> $report
report_wns -max >> $report

# worst paths
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
set file [open $report a]
puts $file "slew violations [sta::max_slew_violation_count]"
puts $file "capacitance violations [sta::max_capacitance_violation_count]"
puts $file "fanout violations [sta::max_fanout_violation_count]"
close $file
check_setup -verbose >> $report
