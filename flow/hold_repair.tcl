# Hold repair of the endpoints under the target at one corner and mode, with the round's
# extracted parasitics. Each such endpoint gets buffers of its own ahead of its pin, so no other
# endpoint's path changes.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(HOLD_MODE)
close [open $::env(RESULTS_DIR)/no_constraints.sdc w]
load_design $::env(HOLD_FROM).odb no_constraints.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set ::clock_tree_built 1
source [file join [file dirname $::env(PROJECT_SDC_FILE)] $mode.sdc]
# Shift-mode sessions repair the tester inputs' hold against an earliest arrival 60 ps before
# the signed-off minimum of 0, as the flow's repair sessions do.
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival test_clk] -min -60 $tester_inputs
  # the scan flops behind the steering unit's clock gates are timed only with scan_en's case
  # value on the flops' SE pins (flow/shift_case.tcl)
  source [file join [file dirname [file dirname $::env(PROJECT_SDC_FILE)]] flow shift_case.tcl]
  shift_case_on_scan_flops
}
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
set corner [lindex $::env(CORNERS) 0]
puts "hold stage: round $::env(HOLD_ROUND), $mode mode, $corner corner"

# setup at the slow corner
# The slow corner's session writes the setup slack of every endpoint that some corner found
# under the target; the other corners read it, since they cannot time the slow corner.
set setup_file $::env(HOLD_SETUP)_$mode.tsv
set setup [dict create]
if {$corner eq "slow"} {
  set file [open $::env(HOLD_CANDIDATES)]
  set out [open $setup_file w]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] line_mode name
    if {$line_mode ne $mode} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "hold stage: no endpoint $name"
    }
    set slack [get_property $object slack_max]
    puts $out "$name\t$slack"
    dict set setup $name $slack
  }
  close $file
  close $out
} else {
  set file [open $setup_file]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name slack
    dict set setup $name $slack
  }
  close $file
}

# Each buffer is taken to cost at most this much setup at the slow corner, and no endpoint is
# given a buffer that would bring its slow-corner setup slack under the floor.
set target $::env(HOLD_TARGET)
set aim $::env(HOLD_AIM)
set buffer_cell $::env(HOLD_BUFFER)
set setup_cost $::env(HOLD_SETUP_COST)
set setup_floor $::env(HOLD_SETUP_FLOOR)
set most_buffers 4

# The endpoint's pin in the database. An output port driven by a buffer of its own is delayed
# at that buffer's input, since a new buffer between it and the port shorted the port's pin
# on M5 in the held route.
proc endpoint_term {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set bterm [sta::sta_to_db_port [get_ports $name]]
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    set inputs {}
    if {[llength $drivers] == 1 && [llength [$net getITerms]] == 1} {
      foreach iterm [[[lindex $drivers 0] getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1} {
      error "hold stage: $name is not driven by a buffer of its own"
    }
    set iterm [lindex $inputs 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [list $pin [sta::sta_to_db_pin $pin]]
}

# Names run on over the stage's sessions. The buffer goes into the hierarchy of its load, so
# its full name is read back from the load's new net.
set file [open $::env(HOLD_CELLS)]
set index [llength [split [string trim [read $file]] \n]]
close $file
set prefix $::env(HOLD_PREFIX)$::env(HOLD_ROUND)_
set endpoints {}
set file [open $::env(HOLD_CANDIDATES)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] line_mode name line_corner
  if {$line_mode eq $mode && $line_corner eq $corner} {
    lappend endpoints $name
  }
}
close $file

set log [open $::env(HOLD_LOG) a]
set added {}
set changed_nets {}
set skipped 0
foreach endpoint $endpoints {
  lassign [endpoint_term $endpoint] object term
  set port [get_ports -quiet $endpoint]
  set timed [expr {$port ne "" ? $port : $object}]
  set before [get_property $timed slack_min]
  set slow_setup [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : "unknown"}]
  set count 0
  set slack $before
  while {$slack < $aim && $count < $most_buffers} {
    if {$slow_setup eq "unknown" || $slow_setup - ($count + 1) * $setup_cost < $setup_floor} {
      puts "hold stage: $endpoint at [format %.2f $slack] ps is left, slow-corner setup slack $slow_setup ps"
      incr skipped
      break
    }
    # at the pin itself, since a macro's centre is far from any row
    lassign [$term getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set net [$term getNet]
    lappend changed_nets [$net getName]
    # insert_buffer adds a number to the name it is given
    set name $prefix${index}_
    incr index
    insert_buffer -buffer_cell $buffer_cell -load_pins $object -location [list $x $y] \
      -buffer_name $name -net_name net_$name
    set new_net [$term getNet]
    set buffer ""
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match $name* [file tail [$buffer getName]]]} {
      error "hold stage: no buffer $name ahead of $endpoint"
    }
    lappend changed_nets [$new_net getName]
    lappend added [$buffer getName]
    incr count
    set slack [get_property $timed slack_min]
    puts $log [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" $::env(HOLD_ROUND) $mode $corner $endpoint \
      $before $slack [$buffer getName] $buffer_cell]
  }
}
puts "hold stage: [llength $endpoints] endpoints under $target ps, [llength $added] buffers added, $skipped left"

# Nets with a pin over the slew target: the pins over the pick move behind a buffer of their
# own at their centre, so that the net's driver sees one load where they were.
if {[info exists ::env(HOLD_SLEW_CANDIDATES)] && [file exists $::env(HOLD_SLEW_CANDIDATES)]} {
  set slew_nets [dict create]
  set file [open $::env(HOLD_SLEW_CANDIDATES)]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] net_name pin_name slew
    dict lappend slew_nets $net_name [list $pin_name $slew]
  }
  close $file
  set slew_prefix $::env(HOLD_SLEW_PREFIX)$::env(HOLD_ROUND)_
  dict for {net_name entries} $slew_nets {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    set worst 0.0
    foreach entry $entries {
      lassign $entry pin_name slew
      set pin [get_pins $pin_name]
      lappend pins $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
      set worst [expr {max($worst, $slew)}]
    }
    set first [sta::sta_to_db_pin [lindex $pins 0]]
    lappend changed_nets [[$first getNet] getName]
    set name $slew_prefix${index}_
    incr index
    insert_buffer -buffer_cell $::env(HOLD_SLEW_BUFFER) -load_pins $pins \
      -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
      -buffer_name $name -net_name net_$name
    set new_net [$first getNet]
    set buffer ""
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match $name* [file tail [$buffer getName]]]} {
      error "hold stage: no buffer $name ahead of the [llength $pins] pins of $net_name"
    }
    lappend changed_nets [$new_net getName]
    lappend added [$buffer getName]
    set after 0.0
    foreach pin $pins {
      set after [expr {max($after, [get_property $pin slew_max])}]
    }
    puts "hold stage: net $net_name, [llength $pins] pins from [format %.2f $worst] ps behind [$buffer getName],\
      [format %.2f $after] ps estimated"
    puts $log [format "%s\t%s\t%s\tslew:%s\t%.2f\t%.2f\t%s\t%s" $::env(HOLD_ROUND) $mode $corner $net_name \
      $worst $after [$buffer getName] $::env(HOLD_SLEW_BUFFER)]
  }
}
close $log

# placement of the new buffers
# Fill is taken out around each new buffer, every other cell is fixed while the buffers are
# legalized, and the fill goes back wherever no buffer took its place; the filler then closes
# the gaps that are left.
if {[llength $added]} {
  set fill_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $::env(FILL_CELLS) {
        if {[string match $pattern [$master getName]]} {
          lappend fill_masters [$master getName]
        }
      }
    }
  }
  set reach [ord::microns_to_dbu 6]
  set windows {}
  foreach name $added {
    set box [[$block findInst $name] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set fill {}
  set statuses {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      set box [$inst getBBox]
      set inside 0
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
          [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
      } else {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    } elseif {[lsearch -exact $added [$inst getName]] < 0} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set boxes {}
  foreach name $added {
    lappend boxes [[$block findInst $name] getBBox]
  }

  # fill back: a fill cell that a buffer took is replaced by fill of the same threshold
  # voltage in what is left of its span, widest first
  set site_fill [dict create]
  foreach name $fill_masters {
    set master [[ord::get_db] findMaster $name]
    regexp {_([A-Z]+)$} $name -> flavour
    dict lappend site_fill $flavour [list [$master getWidth] $master]
  }
  dict for {flavour masters} $site_fill {
    dict set site_fill $flavour [lsort -integer -decreasing -index 0 $masters]
  }
  set restored 0
  set refilled 0
  foreach item $fill {
    lassign $item name master x y orient status
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set spans [list [list $x $x2]]
    foreach box $boxes {
      if {[$box yMin] >= $y2 || [$box yMax] <= $y} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span from to
        if {[$box xMax] <= $from || [$box xMin] >= $to} {
          lappend cut $span
          continue
        }
        if {[$box xMin] > $from} {
          lappend cut [list $from [$box xMin]]
        }
        if {[$box xMax] < $to} {
          lappend cut [list [$box xMax] $to]
        }
      }
      set spans $cut
    }
    if {$spans eq [list [list $x $x2]]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
      continue
    }
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    foreach span $spans {
      lassign $span from to
      while {$from < $to} {
        set placed 0
        foreach candidate [dict get $site_fill $flavour] {
          lassign $candidate width cell
          if {$from + $width <= $to} {
            set inst [odb::dbInst_create $block $cell ${name}_$refilled]
            $inst setOrient $orient
            $inst setLocation $from $y
            $inst setPlacementStatus $status
            incr refilled
            incr from $width
            set placed 1
            break
          }
        }
        if {!$placed} {
          error "hold stage: no fill fits [expr {$to - $from}] dbu at $from $y"
        }
      }
    }
  }
  puts "hold stage: [llength $fill] fill cells taken out, $restored put back, $refilled placed in the gaps"
  global_connect
  check_placement -verbose

  # The changed nets lose their wires and guides, so the held route takes them alone.
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set file [open $::env(HOLD_CELLS) a]
  foreach name $added {
    puts $file $name
  }
  close $file
}

report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_TO).odb
