# the flow sources this file inside a procedure, and the procedures below share these
global block blockages buffer_master level_cuts levels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set source [$port getNet]

# loads of scan_en, behind the port buffer too: the scan flops' and clock gates' SE pins
set loads {}
set old_buffers {}
set old_nets {}
set queue [list $source]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          lappend old_nets [$output getNet]
        }
      }
      continue
    }
    set box [$inst getBBox]
    lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach load $loads {
  [lindex $load 0] disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# The loads are cut by recursive bisection at the median of the longer side, so that every
# cluster of a level has the same count within one. From the leaves up, every level takes
# three cuts (fanout 8) and the root takes what remains, which keeps every SE pin at the
# same depth. A leaf buffer drives at most 36 loads.
set leaf_loads 36
set cuts [expr {int(ceil(log(double([llength $loads]) / $leaf_loads) / log(2)))}]
set level_cuts {}
while {$cuts > 3} {
  set level_cuts [linsert $level_cuts 0 3]
  incr cuts -3
}
if {$cuts > 0} {
  set level_cuts [linsert $level_cuts 0 $cuts]
}

proc bisect {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc clusters {members cuts} {
  if {$cuts == 0} {
    return [list $members]
  }
  set found {}
  foreach half [bisect $members] {
    lappend found {*}[clusters $half [expr {$cuts - 1}]]
  }
  return $found
}

# A buffer placed on a macro or its halo moves to the nearest edge of the halo, and
# detailed placement legalizes the rest.
set halo [expr {2 * $dbu}]
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc free_site {x y} {
  global blockages
  foreach box $blockages {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# each buffer at its cluster's centroid
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set levels {}
proc build {members level input} {
  global block buffer_master level_cuts levels
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  lassign [free_site [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] x y
  while {[llength $levels] <= $level} {
    lappend levels {}
  }
  set index [llength [lindex $levels $level]]
  set name "scan_en_tree_${level}_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] \
    [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  # a net named as its driver stops Yosys and the SPEF reader on the final netlist
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lset levels $level [concat [lindex $levels $level] [list $buffer]]
  if {$level == [llength $level_cuts]} {
    foreach member $members {
      [lindex $member 0] connect $output
    }
    return
  }
  foreach cluster [clusters $members [lindex $level_cuts $level]] {
    build $cluster [expr {$level + 1}] $output
  }
}
build $loads 0 $source

# One size for every buffer of a level keeps the levels' delays equal. From the leaves up, each
# level takes the smallest buffer whose loads see at most 100 ps at the slow corner, under a
# third of the kit's 320 ps limit.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
for {set level [expr {[llength $levels] - 1}]} {$level >= 0} {incr level -1} {
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    foreach buffer [lindex $levels $level] {
      $buffer swapMaster $master
    }
    # a swapped cell drops its nets' estimated wires
    estimate_parasitics -placement
    set worst 0.0
    foreach buffer [lindex $levels $level] {
      foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= 100} break
  }
  puts [format "scan_en tree level %d: %4d x %s, fanout %s, worst slew %.1f ps" $level \
    [llength [lindex $levels $level]] $size \
    [expr {$level < [llength $level_cuts] ? 1 << [lindex $level_cuts $level] : "up to $leaf_loads"}] \
    $worst]
}
set_case_analysis 0 [get_ports scan_en]

# Repair skips scan_en while it is constant, but the buffers are kept from resizing and
# removal all the same, because any later repair in a mode that times scan_en would string
# them into a chain again. They join the supplies first, since global_connect skips a
# dont-touch instance.
global_connect
foreach level $levels {
  foreach buffer $level {
    $buffer setDoNotTouch 1
  }
}
