# change 1: the worst path into st_irq and into each new register, one corner a session, with
# the extracted parasitics (setup at SS, hold at FF, functional constraints)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set check [dict get {slow max fast min typical min} $corner]
set odb $::env(TIMING_ODB)
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source [file dirname [file dirname [file normalize [info script]]]]/constraints/func.sdc
set_propagated_clock [all_clocks]
utl::teeStringBegin
read_spef [file rootname $odb].spef
if {[regexp -all -line {^\[WARNING (EST-|STA-|ORD-)} [utl::teeStringEnd]] > 0} {
  error "eco timing: warnings while reading the SPEF"
}

set endpoints {u_status/st_irq$_SDFFE_PP0P_/D}
foreach pattern {u_parser/u_output/irq_enable\[5\]* u_parser/u_output/pending_irq_q\[5\]* u_status/lock_last*} {
  foreach pin [get_pins -quiet $pattern/D] {
    lappend endpoints [get_full_name $pin]
  }
}

set file [open $::env(TIMING_REPORT) w]
puts $file "[file tail $odb], [dict get {slow SS fast FF typical TT} $corner], [dict get {max setup min hold} $check], ps"
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    puts $file [format "%-50s %s" $endpoint "not in this database"]
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay $check -group_path_count 1] 0]
  if {$path eq ""} {
    puts $file [format "%-50s %s" $endpoint "no constrained path"]
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_property [get_property $path startpoint_clock] full_name]
  puts $file [format "%-50s %+8.1f  from %s (%s)" $endpoint [get_property $path slack] $start $clock]
}
close $file
