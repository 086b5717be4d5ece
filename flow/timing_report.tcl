source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb 2_floorplan.sdc

# the flow's copy of the SDC lost its procedures, so the project's own is read again
source $::env(SDC_FILE)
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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
