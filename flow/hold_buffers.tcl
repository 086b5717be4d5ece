source $::env(SCRIPTS_DIR)/load.tcl

# session's database with its own mode and corner
set session $::env(HOLD_SESSION)
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
close [open $::env(RESULTS_DIR)/no_constraints.sdc w]
load_design $session.odb no_constraints.sdc
set ::clock_tree_built 1
source [file join [file dirname $::env(PROJECT_SDC_FILE)] $mode.sdc]
# In shift mode the scan flops behind the steering unit's clock gates are timed only with
# scan_en's case value on the flops' SE pins (flow/shift_case.tcl).
if {$mode eq "shift"} {
  source [file join [file dirname [file dirname $::env(PROJECT_SDC_FILE)]] flow shift_case.tcl]
  shift_case_on_scan_flops
}
set_propagated_clock [all_clocks]
# A routed database keeps no global route, and the placement estimate serves to rank the
# endpoints of a buffer.
if {[string match 5_1_* $session]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# hold buffers: instances named hold* that the session's input lacks
set before [odb::dbDatabase_create]
odb::read_db $before $::env(RESULTS_DIR)/$::env(HOLD_BEFORE).odb
set known [dict create]
foreach inst [[[$before getChip] getBlock] getInsts] {
  dict set known [$inst getName] 1
}
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] && [string match hold* [file tail [$inst getName]]]} {
    lappend buffers $inst
  }
}

# Each buffer is counted once, at the endpoint of least hold slack in its fanout cone.
proc endpoints {inst} {
  set pins {}
  set seen [dict create]
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] && [dict size $seen] < 20000} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
        lappend pins [list pin $iterm]
      } elseif {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
  }
  return $pins
}

proc hold_slack {kind object} {
  if {$kind eq "port"} {
    set pin [get_ports $object]
  } else {
    set pin [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
  }
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

# A scan input is on a hop inside a chain when a flop drives it through buffers and inverters
# alone, and on a scan port when scan_in does.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return scan_port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return chain_hop
}

# clock pairs of the other class are counted apart
set pairs [dict create]
proc endpoint_class {kind object} {
  global pairs
  if {$kind eq "port"} {
    if {[string match {ds[ab]_*} $object]} {
      return link_output
    }
    if {[string match scan_out* $object]} {
      return scan_port
    }
    dict incr pairs "port $object"
    return other
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro_input
  }
  set pin [[$object getMTerm] getName]
  if {$pin eq "SI"} {
    return [scan_source $object]
  }
  set path [find_timing_paths -to [get_pins [$inst getName]/$pin] -path_delay min]
  if {![llength $path]} {
    dict incr pairs "no path"
    return other
  }
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {$launch eq "clk_ln" && $capture in {clk_h clk_q}} {
    return crossing
  }
  dict incr pairs "$launch>$capture"
  return other
}

set order {macro_input crossing link_output chain_hop scan_port other}
set counts [dict create]
foreach class $order {
  dict set counts $class 0
}
foreach inst $buffers {
  set worst ""
  foreach endpoint [endpoints $inst] {
    set slack [hold_slack {*}$endpoint]
    if {$worst eq "" || $slack < $least} {
      set worst $endpoint
      set least $slack
    }
  }
  if {$worst eq ""} {
    dict incr pairs "no endpoint"
    dict incr counts other
  } else {
    dict incr counts [endpoint_class {*}$worst]
  }
}

set row [list $session $mode $::env(CORNERS) [llength $buffers]]
foreach class $order {
  lappend row [dict get $counts $class]
}
puts "hold buffers: [join $row { }]"
dict for {pair count} $pairs {
  puts "other: $pair $count"
}
set out [open $::env(HOLD_TABLE) a]
puts $out [join $row \t]
close $out
