set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# the clock mux that a clock pin hangs below, up through buffers and inverters
proc clock_mux {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match u_clock_gen/u_*_mux/u_and_or [$inst getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# four pair registers of the lane 0 gearbox, which take its clk_ln join stage into clk_h
set sinks {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match u_gearbox0/pair_* [$inst getName]] || $clock eq "NULL"} {
    continue
  }
  if {[clock_mux $clock] eq "u_clock_gen/u_h_mux/u_and_or"} {
    lappend sinks $clock
  }
  if {[llength $sinks] == 4} {
    break
  }
}
if {[llength $sinks] != 4} {
  error "clock_bad: found [llength $sinks] clk_h pair registers in u_gearbox0"
}

# eight buffers in series ahead of each
set count 0
foreach clock $sinks {
  set net [$clock getNet]
  lassign [[$clock getInst] getLocation] x y
  $clock disconnect
  for {set i 0} {$i < 8} {incr i} {
    set stage [odb::dbInst_create $block $buffer clock_bad_$count]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block clock_bad_net_$count]
    [$stage findITerm Y] connect $net
    incr count
  }
  $clock connect $net
  puts "clock_bad: 8 buffers ahead of [[$clock getInst] getName]/CLK"
}
