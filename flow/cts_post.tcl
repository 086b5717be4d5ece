global detached_pins

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

# mean clock arrival of each clock's registers at the slow corner, in ps
proc slow_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners slow]
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  }
  return $means
}

# A buffer goes between the net's driver and its loads, except those listed, and sits at
# the driver. The new net takes the loads.
proc insert_stage {net master name {keep {}}} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set loads [odb::dbNet_create $block ${name}_net]
  $loads setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $keep $iterm] < 0} {
      $iterm disconnect
      $iterm connect $loads
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $loads
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $loads
  set box [[$driver getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# buffers of the tree below a net that drive a sink other than a tree buffer
proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkmacro_* [$inst getName]]} {
        # dummy loads have no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        set sinks 1
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# bypass muxes beside the divider, each driving its clock's trunk through one buffer
foreach {divider bypass} {divider_h u_h_mux divider_q u_q_mux} {
  set register [$block findInst u_clock_gen/u_$divider/u_flop]
  set mux [$block findInst u_clock_gen/$bypass/u_and_or]
  lassign [$register getLocation] x y
  # locked before the tree, and the legalizer may have flipped the divider since
  $mux setPlacementStatus PLACED
  $mux setOrient [$register getOrient]
  $mux setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
  $mux setPlacementStatus LOCKED
  insert_stage [[$mux findITerm Y] getNet] BUFx12_ASAP7_75t_SL clktrunk_[string range $divider end end]
}

# divider and test inputs on the root net, unbalanced
set root_pins {}
foreach entry $detached_pins {
  lassign $entry inst_name pin net_name kind
  if {$kind ne "root"} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm connect [$block findNet $net_name]
  lappend root_pins $iterm
}

# Each macro clock pin gets a buffer of its own beside it, driven from the parent net of the
# nearest leaf buffer of its clock's tree, so that the pin's 25 fF is not added to a leaf
# balanced without it.
set macro_buffers {}
set index 0
foreach entry $detached_pins {
  lassign $entry inst_name pin net_name kind
  if {$kind ne "macro"} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set parent [$block findNet $net_name]
  set nearest ""
  foreach leaf [leaf_buffers $parent] {
    set distance [expr {abs([lindex [$leaf getLocation] 0] - $x) + abs([lindex [$leaf getLocation] 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set parent [[$leaf findITerm A] getNet]
    }
  }
  set name clkmacro_$index
  set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  $iterm connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend macro_buffers $inst
  incr index
}
estimate_parasitics -placement

# each macro buffer takes the size whose pin arrival lies nearest its clock's mean
set means [slow_means]
set best {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12} {
  foreach inst $macro_buffers {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  }
  sta::worst_slack_cmd max
  foreach inst $macro_buffers {
    set pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clock [lindex [dict keys $arrivals] 0]
    set arrival [dict get $arrivals $clock slow]
    set error [expr {abs($arrival * 1e12 - [dict get $means $clock])}]
    if {![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 1]} {
      dict set best $inst [list $size $error]
    }
  }
}
dict for {inst choice} $best {
  lassign $choice size error
  $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  puts [format "macro clock %s %s %.0f ps from its clock's mean" [$inst getName] $size $error]
}

# A pin that stays more than 20 ps early on the smallest buffer gets BUFx2 stages ahead of
# its buffer, up to four.
estimate_parasitics -placement
foreach inst $macro_buffers {
  for {set stage 0} {$stage < 4} {incr stage} {
    sta::worst_slack_cmd max
    set pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clock [lindex [dict keys $arrivals] 0]
    set early [expr {[dict get $means $clock] - [dict get $arrivals $clock slow] * 1e12}]
    if {$early < 20.0} {
      break
    }
    set name [$inst getName]_delay_$stage
    set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [$inst findITerm A]
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    puts [format "macro clock %s %.0f ps early, delay stage %d" [$inst getName] $early $stage]
  }
}

# balancing delay
# The divided clocks start after the divider, so delay goes on the lower divided branch up
# to the other, and on the clk_ln register branch below the divider's tap up to clk_h. A
# stage is a plain buffer, placed at the root and legalized later.
set stage_cell BUFx2_ASAP7_75t_R
set means [slow_means]
puts [format "before balancing: clk_ln %.0f, clk_h %.0f, clk_q %.0f ps" \
  [dict get $means clk_ln] [dict get $means clk_h] [dict get $means clk_q]]

set h_net [[[$block findInst u_clock_gen/u_h_mux/u_and_or] findITerm Y] getNet]
set q_net [[[$block findInst u_clock_gen/u_q_mux/u_and_or] findITerm Y] getNet]
if {[dict get $means clk_q] < [dict get $means clk_h]} {
  set branches [list clk_q $q_net clk_h]
} else {
  set branches [list clk_h $h_net clk_q]
}
lappend branches clk_ln [$block findNet clk_ln_root] clk_h

# The clk_ln registers stop at 350 ps, the top of their window.
foreach {clock net target} $branches {
  set keep [expr {$clock eq "clk_ln" ? $root_pins : {}}]
  set step 30.0
  for {set stage 0} {$stage < 16} {incr stage} {
    set means [slow_means]
    set goal [dict get $means $target]
    if {$clock eq "clk_ln"} {
      set goal [expr {min($goal, 350.0 - $step / 2)}]
    }
    set gap [expr {$goal - [dict get $means $clock]}]
    if {$stage > 0} {
      set step [expr {$last_gap - $gap}]
    }
    if {$gap < $step / 2} {
      break
    }
    set last_gap $gap
    insert_stage $net $stage_cell clkdelay_${clock}_$stage $keep
    estimate_parasitics -placement
  }
  puts [format "%s: %d balancing stages, %.0f ps short of %s" $clock $stage $gap $target]
}

# st_clk in shift mode: the tester strobes st_clk with the other outputs at the registers' mean
# clock arrival, and st_clk follows test_clk down the clk_q branch, which reached the port
# 63 ps before that mean at the slow corner (run signoff1, output hold in shift mode). Delay
# stages go ahead of the port buffer until its input lies 10 ps past the later of the clk_h and
# clk_q means at the slow corner. In functional mode the status outputs are timed at st_clk,
# and hold repair keeps them behind it.
set port_net [[$block findBTerm st_clk] getNet]
set port_driver [[$port_net getFirstOutput] getInst]
set port_input [$port_driver findITerm A]
set step 15.0
for {set stage 0} {$stage < 10} {incr stage} {
  sta::worst_slack_cmd max
  set means [slow_means]
  set goal [expr {max([dict get $means clk_h], [dict get $means clk_q]) + 10.0}]
  set pin [get_pins [$port_driver getName]/A]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_q slow]
  set gap [expr {$goal - $arrival * 1e12}]
  if {$stage > 0} {
    set step [expr {max($last_gap - $gap, 1.0)}]
  }
  if {$gap < $step / 2} {
    break
  }
  set last_gap $gap
  set name clkdelay_st_clk_$stage
  set delay [odb::dbInst_create $block [$db findMaster $stage_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$port_input getNet]
  $port_input disconnect
  $port_input connect $net
  [$delay findITerm Y] connect $net
  lassign [$port_driver getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts [format "st_clk: %d delay stages, port buffer input %.0f ps short of %.0f ps" $stage $gap $goal]

# Every data port meets a buffer of its own. The flow buffers the ports before the scan chains
# are stitched and leaves the scan ports out, and in run signoff1 scan_in[14] and scan_out[4]
# still met a flop and a flop's output net. The clock ports and the two test controls, whose
# nets the scan stitching buffers as trees, are left out.
set core [$block getCoreArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"
      || $name in {clk_ln clk_dsa clk_dsb test_clk test_mode scan_en st_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
  } else {
    set driver [$net getFirstOutput]
    if {[llength $iterms] == 1 && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  }
  set cell [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] port_$cell]
  set outer [odb::dbNet_create $block port_${cell}_net]
  $bterm disconnect
  $bterm connect $outer
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer [$buffer getName] on $name"
  incr port_count
}
puts "$port_count port buffers added"

detailed_placement
estimate_parasitics -placement
set means [slow_means]
puts [format "after balancing: clk_ln %.0f, clk_h %.0f, clk_q %.0f ps" \
  [dict get $means clk_ln] [dict get $means clk_h] [dict get $means clk_q]]

# The clk_ln stages sit at the root until the legalizer moves them, which added 10 ps to the
# clk_ln mean at the slow corner in run respin1 (346 ps before legalization, 356 after, 352
# after extraction, against the 350 ps limit), while one stage fewer is 24 ps and takes the
# same from the clk_ln to clk_h crossings' skew (60 ps of its 80 ps limit in respin1). So past
# 348 ps after legalization the stages take a faster threshold voltage one at a time from the
# last, RVT to LVT and then LVT to SLVT, 6 to 9 ps each in a scratch tree of respin1's
# placement. Extraction read 4 ps under the legalized estimate in respin1, which leaves about
# 6 ps to the insertion limit and 10 ps to the skew limit. The flavours share one footprint, so
# the placement stays legal.
set trim_limit 348.0
set trimmed 0
foreach {from to} {R L L SL} {
  for {set stage 15} {$stage >= 0 && [dict get $means clk_ln] > $trim_limit} {incr stage -1} {
    set inst [$block findInst clkdelay_clk_ln_$stage]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_$from"} {
      continue
    }
    $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$to]
    estimate_parasitics -placement
    set means [slow_means]
    incr trimmed
    puts [format "clk_ln trim: %s to BUFx2_ASAP7_75t_%s, clk_ln %.0f ps" [$inst getName] $to \
      [dict get $means clk_ln]]
  }
}
puts [format "after trimming: %d stages faster, clk_ln %.0f, clk_h %.0f, clk_q %.0f ps" $trimmed \
  [dict get $means clk_ln] [dict get $means clk_h] [dict get $means clk_q]]
