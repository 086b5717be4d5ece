source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# flow settings
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
  "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# outline of the RTL freeze
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f %.3f %.3f" [microns [$die dx]] [microns [$die dy]] \
  [microns [[$block getCoreArea] xMin]] [microns [[$block getCoreArea] yMin]] \
  [microns [[$block getCoreArea] xMax]] [microns [[$block getCoreArea] yMax]]]
check {$outline eq "178.548 143.638 2.052 2.160 176.526 141.480"} "die and core outline ($outline)"

# outline and utilization
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
check {abs($ratio - 1.25) < 0.02} [format "core is %.1f x %.1f um, %.3f:1" $core_width $core_height $ratio]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$utilization >= 50 && $utilization <= 70} [format "utilization of cells and macros is %.1f%%" $utilization]

# macros; a gap narrower than a row takes no cell and counts as closed
check {[llength $macros] == 14} "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst getOrient] in {R0 MY}} "$name keeps R0 or MY ([$inst getOrient])"
  check {[$inst isFixed]} "$name is fixed"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
    && [$box yMax] <= [$core yMax]} "$name lies inside the core"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [microns [expr {max($gap_x, $gap_y)}]]
    check {$gap < 0.27 || $gap >= 14} [format "channel between %s and %s is %.2f um" \
      [$first getName] [$second getName] $gap]
  }
  set a [$first getBBox]
  foreach edge [list [expr {[$a xMin] - [$core xMin]}] [expr {[$core xMax] - [$a xMax]}] \
    [expr {[$a yMin] - [$core yMin]}] [expr {[$core yMax] - [$a yMax]}]] {
    set edge [microns $edge]
    check {($edge >= 0 && $edge < 0.27) || $edge >= 14} [format "channel between %s and the core edge is %.2f um" \
      [$first getName] $edge]
  }
}

# keep-outs: no row within 2 um of a macro, and once legalized no cell there either
proc near_macro {box} {
  global macros dbu
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - 2 * $dbu && [$box xMin] < [$halo xMax] + 2 * $dbu \
      && [$box yMax] > [$halo yMin] - 2 * $dbu && [$box yMin] < [$halo yMax] + 2 * $dbu} {
      return 1
    }
  }
  return 0
}
set crowded_rows 0
foreach row [$block getRows] {
  if {[near_macro [$row getBBox]]} {
    incr crowded_rows
  }
}
check {$crowded_rows == 0} "$crowded_rows rows reach into the 2 um halo of a macro"
if {![string match 3_3* $::env(CHECK_STAGE)]} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [near_macro [$inst getBBox]]} {
      incr intruders
    }
  }
  check {$intruders == 0} "$intruders cells within the 2 um halo of a macro"
}

# supplies: every supply pin on its net, and each net's grid connected
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose_supplies
      }
    }
  }
}
check {$loose_supplies == 0} "$loose_supplies supply pins off their net"
# before legalization the cells sit off their rows, so only the grid and the macros count
set legalized [expr {![string match 3_3* $::env(CHECK_STAGE)]}]
foreach net {VDD VSS} {
  set options [expr {$legalized ? "" : "-floorplanning"}]
  set connected [expr {![catch {check_power_grid -net $net {*}$options} message]}]
  check {$connected} "$net grid passes check_power_grid $options"
}

# pins by edge
set die [$block getDieArea]
proc side_of {port} {
  global block die
  set pins [[$block findBTerm $port] getBPins]
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + 1000} { set side west } \
  elseif {$x >= [$die xMax] - 1000} { set side east } \
  elseif {$y <= [$die yMin] + 1000} { set side south } \
  else { set side north }
  set fraction [expr {double($y - [$die yMin]) / [$die dy]}]
  return [list $side $fraction]
}
set misplaced {}
foreach term [$block getBTerms] {
  set port [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  lassign [side_of $port] side fraction
  switch -glob $port {
    rx* { set ok [expr {$side eq "west"}] }
    clk_ln - rst_n { set ok [expr {$side eq "west" && abs($fraction - 0.5) < 0.05}] }
    dsa_* - clk_dsa { set ok [expr {$side eq "east" && $fraction > 0.5}] }
    dsb_* - clk_dsb { set ok [expr {$side eq "east" && $fraction < 0.5}] }
    st_* { set ok [expr {$side eq "north"}] }
    scan_* - test_* { set ok [expr {$side eq "south"}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$port ($side)"
  }
}
check {[llength $misplaced] == 0} "pins on their interface's edge [lrange $misplaced 0 5]"
set high_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
check {$high_pins == 0} "$high_pins signal pins above M7"

# scan chains: traced from scan_in[i] to scan_out[i]
set domain [dict create]
foreach clock {clk_dsb clk_dsa clk_q clk_h clk_ln} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $domain $inst]} {
      dict set domain $inst $clock
    }
  }
}
set enable [[$block findBTerm scan_en] getNet]

# the scan inputs, and the chain's own scan output, that a net reaches directly or through
# buffers and inverters that repair added
proc scan_loads {net target} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach port [$current getBTerms] {
      if {$port eq $target} {
        lappend found $port
      }
    }
  }
  return [lsort -unique $found]
}

# whether a net is the given one or is fed from it through buffers; placement's repair strings
# more than 30 buffers in a row on scan_en
proc fed_by {net source} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    if {$net eq $source} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set chained [dict create]
set loose_enables 0
set lengths [dict create]
for {set i 0} {$i < 16} {incr i} {
  set target [$block findBTerm "scan_out\[$i\]"]
  set loads [scan_loads [[$block findBTerm "scan_in\[$i\]"] getNet] $target]
  set members {}
  set clocks {}
  set reached 0
  while {[llength $loads] == 1 && [llength $members] < 100000} {
    set next [lindex $loads 0]
    if {$next eq $target} {
      set reached 1
      break
    }
    if {[string match *dbBTerm* $next] || [dict exists $chained $next]} break
    lappend members $next
    dict set chained $next $i
    lappend clocks [expr {[dict exists $domain $next] ? [dict get $domain $next] : "none"}]
    if {![fed_by [[$next findITerm SE] getNet] $enable]} {
      incr loose_enables
    }
    set loads [scan_loads [[$next findITerm QN] getNet] $target]
  }
  set clocks [lsort -unique $clocks]
  check {$reached && [llength $members] > 0} "chain $i reaches scan_out\[$i\] through [llength $members] flops"
  check {[llength $clocks] == 1 && $clocks ne "none"} "chain $i lies in one clock domain ($clocks)"
  set last [lindex $members end]
  check {$last eq "" || ![string match */u_stage0 [$last getName]]} "chain $i does not end on a synchronizer's first stage"
  dict lappend lengths [lindex $clocks 0] [llength $members]
}
check {$loose_enables == 0} "$loose_enables chained flops without scan_en"
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  check {$spread <= 1} "chains of $clock are balanced ($counts)"
}
source [file join [file dirname [info script]] spare_flops.tcl]
set unchained 0
set wrongly_scanned 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set excluded [expr {[string match */divider_* $name] || [string match */u_divider_*/u_flop $name] \
    || [string match */u_stage0 $name] || [string match */u_stage1 $name]}]
  if {[string match SDFH* $master]} {
    if {$excluded} {
      incr wrongly_scanned
    } elseif {[tied_spare $inst]} {
      incr spares
    } elseif {![dict exists $chained $inst]} {
      incr unchained
    }
  } elseif {[string match DFF* $master] && !$excluded} {
    incr unchained
  }
}
check {$unchained == 0} "$unchained functional flops outside the chains ($spares tied spare flops left out)"
check {$wrongly_scanned == 0} "$wrongly_scanned synchronizer or divider flops made scan flops"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
