source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "hand-off check: load one corner, not $::env(CORNERS)"
}
set mode $::env(CHECK_MODE)
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb
set design [[ord::get_db_block] getName]
set out $::env(CHECK_DIR)
file mkdir $out

# The wrapper gets the block's clocks, uncertainty, drivers, loads and port budgets as the SDC
# gives them, so these commands are noted while it is read. Derates, case analysis and
# exceptions act inside the block and are part of the model.
set recorded {}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_driving_cell set_load
    set_input_delay set_output_delay} {
  rename $command check_$command
  proc $command {args} [string map [list COMMAND $command] {
    global recorded
    lappend recorded [list COMMAND $args [uplevel 1 [list check_COMMAND {*}$args]]]
  }]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source [file dirname [file dirname [file normalize [info script]]]]/constraints/$mode.sdc
# In shift mode the scan flops behind the steering unit's clock gates are timed only with the
# case value on the flops' SE pins (flow/shift_case.tcl).
if {$mode eq "shift"} {
  source [file dirname [file dirname [file normalize [info script]]]]/flow/shift_case.tcl
  shift_case_on_scan_flops
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Arguments hold object lists, which are written again as queries on the wrapper: ports by
# name, and a clock's inner source pin as the model's internal pin of that clock's name.
set internal {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {![get_property $source is_port]} {
      dict set internal [get_full_name $source] [get_name $clock]
    }
  }
}
proc query {objects} {
  global internal
  if {[llength $objects] == 0 || ![regexp {^_[0-9a-f]+_p_(Port|Pin|Clock)$} [lindex $objects 0]]} {
    return [list $objects]
  }
  set ports {}
  set pins {}
  set clocks {}
  foreach object $objects {
    if {[regexp {_p_Port$} $object]} {
      lappend ports [get_full_name $object]
    } elseif {[regexp {_p_Pin$} $object]} {
      set name [get_full_name $object]
      if {[get_property $object is_port]} {
        lappend ports $name
      } elseif {[dict exists $internal $name]} {
        lappend pins "u_block/[dict get $internal $name]"
      } else {
        error "hand-off check: no wrapper pin for $name"
      }
    } elseif {[regexp {_p_Clock$} $object]} {
      lappend clocks [get_name $object]
    } else {
      error "hand-off check: unknown object $object"
    }
  }
  set parts {}
  if {[llength $ports]} {
    lappend parts "\[get_ports [list $ports]\]"
  }
  if {[llength $pins]} {
    lappend parts "\[get_pins [list $pins]\]"
  }
  if {[llength $clocks]} {
    lappend parts "\[get_clocks [list $clocks]\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts { }]\]"
}
proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

set sdc {}
foreach entry $recorded {
  lassign $entry command arguments
  if {$command ni {set_input_delay set_output_delay}} {
    set words {}
    foreach argument $arguments {
      lappend words [query $argument]
    }
    lappend sdc "$command [join $words { }]"
    continue
  }
  # port budget: the reference pin's clock arrival, late for -max and early for -min, is
  # added to an input delay and taken from an output delay
  set reference ""
  set sides {}
  set words {}
  set rest $arguments
  while {[llength $rest]} {
    set rest [lassign $rest word]
    switch -- $word {
      -reference_pin { set rest [lassign $rest reference] }
      -max { lappend sides max }
      -min { lappend sides min }
      -clock { set rest [lassign $rest clock]; lappend words -clock [query $clock] }
      default { lappend words $word }
    }
  }
  set ports [lindex $words end]
  set value [lindex $words end-1]
  set options [lrange $words 0 end-2]
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set delay $value
    if {$reference ne ""} {
      set latency [arrival $reference $side]
      set delay [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
    }
    lappend sdc "$command $options -$side [format %.3f $delay] [query $ports]"
  }
}
set file [open $out/wrapper.sdc w]
puts $file [join $sdc "\n"]
close $file

# wrapper netlist
set buses {}
set directions {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set base $name
  set index ""
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} {
    continue
  }
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  dict set directions $base $direction
  if {$index ne ""} {
    dict lappend buses $base $index
  } elseif {![dict exists $buses $base]} {
    dict set buses $base {}
  }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set width ""
  if {[llength $indices]} {
    set width "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $width$base;"
  lappend connections "    .$base\($base\)"
}
set file [open $out/wrapper.v w]
puts $file "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

# worst slack of each port with a budget
set budgeted {}
foreach entry $recorded {
  lassign $entry command arguments
  if {$command in {set_input_delay set_output_delay}} {
    foreach port [get_ports [lindex $arguments end]] {
      dict set budgeted [get_full_name $port] [expr {$command eq "set_input_delay" ? "input" : "output"}]
    }
  }
}
set file [open $out/flat.txt w]
dict for {name direction} $budgeted {
  set port [get_ports $name]
  foreach side {max min} {
    set worst ""
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {!([$path_end is_check] || [$path_end is_output_delay])} {
        continue
      }
      if {$worst eq "" || [$path_end slack] < $worst} {
        set worst [$path_end slack]
      }
    }
    puts $file [list $name $direction [dict get {max setup min hold} $side] \
      [expr {$worst eq "" ? "-" : [ps $worst]}]]
  }
}
close $file
puts "hand-off check: [dict size $budgeted] ports with a budget, $out/flat.txt"
