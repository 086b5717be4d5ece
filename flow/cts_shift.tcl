# In shift mode test_clk reaches the clk_dsa and clk_dsb registers through their bypass muxes
# alone, on trees much shorter than the clk_h tree below the root mux, and the link outputs,
# timed at the mean arrival of test_clk, took 1,460 hold buffers in run signoff4. Delay stages
# go between the test_clk net and each byte clock mux's test input until its registers reach
# that mean at the slow corner. Functional mode selects the other mux input.
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/no_constraints.sdc w]
load_design 4_1_cts.odb no_constraints.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source [file join [file dirname $::env(PROJECT_SDC_FILE)] shift.sdc]
set_propagated_clock [all_clocks]

# The tree's wires run on M5 and above. With the platform's clock wire estimate the mean came
# out at 545 ps at SS in run signoff5, against 450 ps after routing, and the delay stages, whose
# delay is mostly in the cells, left the byte-clock registers 77 ps past the mean.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# register instances below a clock mux
proc registers_below {mux} {
  set found [dict create]
  set queue [list [[$mux findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# mean arrival of all registers at the slow corner, in ps
proc overall_mean {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# mean arrival of the listed registers' clock pins
proc listed_mean {registers} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    lappend times [expr {[dict get [lindex [dict values $arrivals] 0] slow] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# a delay stage ahead of an input pin, at its instance
proc insert_delay {block master input name} {
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$delay findITerm Y] connect $net
  lassign [[$input getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
}

set stage_cell BUFx2_ASAP7_75t_R
foreach {clock bypass} {clk_dsa u_dsa_mux clk_dsb u_dsb_mux} {
  set mux [$block findInst u_clock_gen/$bypass/u_and_or]
  set registers [registers_below $mux]
  set input [$mux findITerm B1]
  set step 15.0
  set goal [overall_mean]
  for {set stage 0} {$stage < 16} {incr stage} {
    set mean [listed_mean $registers]
    set gap [expr {$goal - $mean}]
    if {$stage == 0} {
      puts [format "%s: %d registers at %.0f ps in shift mode, all registers at %.0f ps" \
        $clock [dict size $registers] $mean $goal]
    } else {
      set step [expr {max($last_gap - $gap, 1.0)}]
    }
    if {$gap < $step / 2} {
      break
    }
    set last_gap $gap
    set name shiftdelay_${clock}_$stage
    insert_delay $block [$db findMaster $stage_cell] $input $name
  }
  puts [format "%s: %d delay stages, %.0f ps short of the mean" $clock $stage $gap]
}

# st_clk in shift mode
# The tester strobes st_clk with the other outputs at the registers' mean arrival of test_clk,
# with no hold time of its own. The functional balancing in the tree step puts the port buffer
# 10 ps past the divided clocks' means, which left st_clk 7 ps short of hold at the fast corner
# in run signoff5's tree repair, the derates counted, and repair cannot buffer a clock. Delay
# stages go ahead of the port buffer until its hold slack is 10 ps at both corners, the margin
# of the repair sessions. Functional hold repair then keeps the status outputs behind the
# later st_clk.
proc st_clk_hold {corner} {
  set paths [find_timing_paths -to [get_ports st_clk] -path_delay min -corner $corner]
  if {[llength $paths] == 0} {
    error "no hold path to st_clk at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set port_net [[$block findBTerm st_clk] getNet]
set port_driver [[$port_net getFirstOutput] getInst]
set port_input [$port_driver findITerm A]
for {set stage 0} {$stage < 10} {incr stage} {
  set slack [expr {min([st_clk_hold slow], [st_clk_hold fast])}]
  puts [format "st_clk: hold slack %.1f ps at SS, %.1f ps at FF with %d delay stages" \
    [st_clk_hold slow] [st_clk_hold fast] $stage]
  if {$slack >= 10.0} {
    break
  }
  set name shiftdelay_st_clk_$stage
  insert_delay $block [$db findMaster $stage_cell] $port_input $name
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set goal [overall_mean]
dict for {clock bypass} {clk_dsa u_dsa_mux clk_dsb u_dsb_mux} {
  set mean [listed_mean [registers_below [$block findInst u_clock_gen/$bypass/u_and_or]]]
  puts [format "after legalization: %s %.0f ps, all registers %.0f ps" $clock $mean $goal]
}
puts [format "after legalization: st_clk hold slack %.1f ps at SS, %.1f ps at FF" \
  [st_clk_hold slow] [st_clk_hold fast]]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_shift.odb
