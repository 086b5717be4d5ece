source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "timing model: load one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set corner_name [dict get {slow ss typical tt fast ff} $corner]
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "timing model: no mode $mode"
}
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb
set design [[ord::get_db_block] getName]

# The generated clocks' masters are noted while the SDC is read, since OpenSTA does not give
# them back.
set master_clocks {}
rename create_generated_clock handoff_create_generated_clock
proc create_generated_clock {args} {
  global master_clocks
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set master [lsearch -exact $args -master_clock]
  if {$master < 0} {
    error "timing model: generated clock $name names no master clock"
  }
  dict set master_clocks $name [lindex $args $master+1]
  handoff_create_generated_clock {*}$args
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
# searches from a clock to an output report every pair of clocks without a common period
suppress_message STA 1010

set out $::env(HANDOFF_DIR)
file mkdir $out
set view ${design}_${mode}_$corner_name
set skeleton $out/$view.skeleton.lib
write_timing_model -library_name $view -cell_name $design $skeleton

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# model pins of the clocks
# A clock on an input port is timed at that pin. A clock created on an inner pin gets an
# internal pin of its own name, fed from its master's pin without delay, so that the
# integration constraints can create it there as the block's SDC does inside. A clock on an
# output port is forwarded, and its arc from the master gives its insertion delay.
set clock_pin {}
set internal_clocks {}
set forwarded_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [$clock sources] 0]
  if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
    dict set clock_pin $name [get_full_name $source]
  } elseif {[get_property $source is_port]} {
    dict set clock_pin $name [get_full_name $source]
    lappend forwarded_clocks $name
  } else {
    dict set clock_pin $name $name
    lappend internal_clocks $name
  }
}
proc master_pin {name} {
  global master_clocks clock_pin
  return [dict get $clock_pin [dict get $master_clocks $name]]
}

# arcs: {pin {key {rise value fall value}}}, key = related pin, timing type, table
set arcs {}
proc merge {pin key rf value side} {
  global arcs
  if {[dict exists $arcs $pin $key $rf]} {
    set old [dict get $arcs $pin $key $rf]
    set value [expr {$side eq "max" ? max($old, $value) : min($old, $value)}]
  }
  dict set arcs $pin $key $rf $value
}

set skipped {}

# inputs
# Setup is data delay plus setup time less the capture clock's early latency, hold the capture
# clock's late latency plus hold time less the data's early delay, both from the input pin
# after its driver, whose delay the integration times again. Where the budget's reference
# register shares the capture clock's path, the pessimism removed for that common path is
# counted into the constraint, as it is below for data that a forwarded clock captures.
proc launch_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
    error "timing model: no clock in '[$path tag]'"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}
proc pin_arrival {pin rf side clock} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [launch_clock $path] 0] ne $clock} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "timing model: no $side $rf arrival of $clock at [get_full_name $pin]"
  }
  return $found
}
# The SDC's driver delay lies on the arc from a port to its loads, so a port's figures are
# taken at those loads: the integration times its own driver into the model's pin again.
proc load_arrival {port rf side clock} {
  set found ""
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set time [pin_arrival $pin $rf $side $clock]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  if {$found eq ""} {
    error "timing model: [get_full_name $port] drives no pin"
  }
  return $found
}

# Every figure counts from the model's clock pin, so the delay into the block from its root
# clock port is taken off: early where the clock captures for setup or launches for hold,
# late otherwise.
proc clock_port_delay {clock side} {
  global master_clocks
  while {[dict exists $master_clocks $clock]} {
    set clock [dict get $master_clocks $clock]
  }
  set port [get_ports [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]]
  return [expr {[load_arrival $port rise $side $clock] - [[sta::find_clock $clock] time rise]}]
}
proc crpr {option port side} {
  utl::redirectStringBegin
  report_checks $option $port -path_delay $side -format full_clock_expanded
  set text [utl::redirectStringEnd]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> value]} {
    return [expr {$value * 1e-12}]
  }
  return 0.0
}

set input_ports [get_ports -filter "direction == input"]
foreach port $input_ports {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} {
    continue
  }
  foreach side {max min} {
    set credit [crpr -from $port $side]
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} {
          continue
        }
        if {![$path_end is_check]} {
          dict set skipped $name "[expr {[$path_end is_path_delay] ? "path delay" : "output"}] end at [get_full_name [$path_end pin]]"
          continue
        }
        set role [$path_end check_role]
        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set clock [get_name [$path_end target_clk]]
        set launch [lindex [launch_clock [[$path_end path] start_path]] 0]
        set data [expr {[$path_end data_arrival_time] - [load_arrival $port $rf $side $launch]}]
        set capture [expr {[$path_end target_clk_delay] - [clock_port_delay $clock [dict get {max min min max} $side]]}]
        if {$side eq "max"} {
          set value [expr {$data + [$path_end margin] - $capture - $credit}]
        } else {
          set value [expr {$capture + [$path_end margin] - $data + $credit}]
        }
        set type [dict get {setup setup hold hold recovery recovery removal removal} $role]_$edge
        merge $name [list [dict get $clock_pin $clock] $type scalar] $rf $value max
      }
    }
  }
}

# outputs
# Delays are taken at each load of the table from the launching clock's edge at its pin, the
# late ones for the max model and the early ones for the min model. The SDC's loads are among
# them. Data captured by a forwarded clock counts the pessimism removed for the path that
# the clock shares with the launching register into its delay, since the integration sees
# the two apart. Budgets against a reference pin need no such credit: there the flat timing
# already lands on that pin's late arrival.
set loads {1.44 4 10 23.04 92.16}
set output_ports [get_ports -filter "direction == output"]
set credit {}

# A load set after the SPEF is timed wrongly until the SPEF is read again.
set launching {}
foreach load $loads {
  set_load $load $output_ports
  read_spef $::env(HANDOFF_SPEF)
  foreach port $output_ports {
    set name [get_full_name $port]
    if {$name in $forwarded_clocks} {
      foreach side {max min} {
        foreach rf {rise fall} {
          set arrival [expr {[pin_arrival [sta::get_port_pin $port] $rf $side $name] \
                               - [[sta::find_clock $name] time $rf] - [clock_port_delay $name $side]}]
          set key [list [master_pin $name] combinational $side]
          dict set arcs $name $key $load cell_$rf [ps $arrival]
          dict set arcs $name $key $load ${rf}_transition [format %.3f [get_property $port slew_${side}_$rf]]
        }
      }
      continue
    }
    if {![dict exists $launching $name]} {
      dict set launching $name {}
      foreach clock [all_clocks] {
        if {[llength [find_timing_paths -from $clock -to $port -path_delay max]]} {
          dict lappend launching $name $clock
        }
      }
    }
    foreach clock [dict get $launching $name] {
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach path_end [find_timing_paths -from $clock -${rf}_to $port -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1] {
            if {![$path_end is_output_delay]} {
              continue
            }
            lassign [launch_clock [[$path_end path] start_path]] launch edge
            set delay [expr {[$path_end data_arrival_time] - [[sta::find_clock $launch] time $edge] \
                             - [clock_port_delay $launch $side]}]
            if {[get_name [$path_end target_clk]] in $forwarded_clocks} {
              if {![dict exists $credit $name $side]} {
                dict set credit $name $side [crpr -to $port $side]
              }
              set delay [expr {$delay - [dict get $credit $name $side]}]
            }
            set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
            set key [list [dict get $clock_pin $launch] $type $side]
            dict set arcs $name $key $load cell_$rf [ps $delay]
            dict set arcs $name $key $load ${rf}_transition [format %.3f [get_property $port slew_${side}_$rf]]
          }
        }
      }
    }
  }
}

# Liberty
# write_timing_model's file gives the header, the bus types and the pins with their
# capacitance and clock tree paths. Its arcs hold no early delay, drop every clock created on
# an inner pin and leave out on-chip variation on the capture clock, so every arc with a
# related pin is written again from the figures above.
proc table {key values} {
  global loads
  lassign $key related type side
  set lines [list "      timing() {" "        related_pin : \"$related\";" "        timing_type : $type;"]
  if {$type eq "combinational"} {
    lappend lines "        timing_sense : positive_unate;"
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    set row {}
    foreach load $loads {
      if {[dict exists $values $load $table]} {
        lappend row [dict get $values $load $table]
      }
    }
    if {[llength $row] == 0} {
      continue
    }
    if {[llength $row] != [llength $loads]} {
      error "timing model: $table of $key lacks loads"
    }
    lappend lines "        $table\(template_1) {" \
      "          index_1(\"[join $loads ", "]\");" \
      "          values(\"[join $row ", "]\");" "        }"
  }
  lappend lines "      }"
  return $lines
}
proc constraint {key values} {
  lassign $key related type
  set lines [list "      timing() {" "        related_pin : \"$related\";" "        timing_type : $type;"]
  foreach rf {rise fall} {
    if {[dict exists $values $rf]} {
      lappend lines "        ${rf}_constraint(scalar) {" "          values(\"[ps [dict get $values $rf]]\");" "        }"
    }
  }
  lappend lines "      }"
  return $lines
}
proc arcs_of {pin side} {
  global arcs
  set lines {}
  if {![dict exists $arcs $pin]} {
    return {}
  }
  foreach key [lsort [dict keys [dict get $arcs $pin]]] {
    set values [dict get $arcs $pin $key]
    if {[lindex $key 2] eq "scalar"} {
      lappend lines {*}[constraint $key $values]
    } elseif {[lindex $key 2] eq $side} {
      lappend lines {*}[table $key $values]
    }
  }
  return $lines
}

# The output tables count from the load outside, the block's own wire and pin included, so
# the output pins carry no capacitance of their own.
set output_names {}
foreach port $output_ports {
  lappend output_names [get_full_name $port]
}
set file [open $skeleton]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
foreach side {max min} {
  set result {}
  set pin ""
  set group {}
  set in_timing 0
  set in_cell 0
  foreach line $lines {
    if {[regexp {^  cell \(} $line]} {
      set in_cell 1
    }
    if {[regexp {^library \(} $line]} {
      set line "library (${view}_$side) \{"
    }
    if {[regexp {^  comment +:} $line]} {
      set line "  comment : \"$side delays, $mode mode, $corner_name corner, written by flow/handoff_model.tcl from $::env(HANDOFF_STAGE)\";"
    }
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
      lappend result $line
      continue
    }
    if {$pin in $output_names && [regexp {^      capacitance : } $line]} {
      set line "      capacitance : 0.0000;"
    }
    if {$pin ne "" && $line eq "      timing() \{"} {
      set in_timing 1
      set group [list $line]
      continue
    }
    if {$in_timing} {
      lappend group $line
      if {$line eq "      \}"} {
        set in_timing 0
        if {![regexp {related_pin} [join $group]]} {
          lappend result {*}$group
        }
      }
      continue
    }
    if {$pin ne "" && $line eq "    \}"} {
      lappend result {*}[arcs_of $pin $side] $line
      set pin ""
      continue
    }
    if {$in_cell && $line eq "  \}"} {
      set in_cell 0
      foreach name $internal_clocks {
        lappend result "    pin(\"$name\") \{" "      direction : internal;" "      clock : true;" \
          "      timing() \{" "        related_pin : \"[master_pin $name]\";" \
          "        timing_type : combinational;" "        timing_sense : positive_unate;" \
          "        cell_rise(scalar) \{" "          values(\"0.000\");" "        \}" \
          "        cell_fall(scalar) \{" "          values(\"0.000\");" "        \}" \
          "        rise_transition(scalar) \{" "          values(\"0.000\");" "        \}" \
          "        fall_transition(scalar) \{" "          values(\"0.000\");" "        \}" "      \}" "    \}"
      }
    }
    lappend result $line
  }
  set file [open $out/${view}_$side.lib w]
  puts $file [join $result "\n"]
  close $file
}
file delete $skeleton

# ports the model leaves untimed
set untimed {}
foreach port [concat $input_ports $output_ports] {
  set name [get_full_name $port]
  if {![dict exists $arcs $name] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend untimed $name
  }
}
set file [open $out/$view.txt w]
puts $file "timing model $view from $::env(HANDOFF_STAGE), $mode mode ([file tail $::env(HANDOFF_SPEF)])"
puts $file "clocks on inner pins, internal model pins: $internal_clocks"
puts $file "forwarded clocks: $forwarded_clocks"
puts $file "ports without an arc: [llength $untimed] ([join $untimed { }])"
dict for {name reason} $skipped {
  puts $file "not modelled: $name, $reason"
}
close $file
puts "timing model: $out/${view}_max.lib and ${view}_min.lib, [llength $untimed] ports without an arc"
