set block [ord::get_db_block]
set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]

# h_phase, a clk_h register of the clock generator
set source ""
foreach inst [$block getInsts] {
  if {[string match u_clock_gen/h_phase* [$inst getName]]} {
    set source $inst
    break
  }
}
if {$source eq ""} {
  error "clock_unmeasured: no h_phase register"
}

# a flop on the clk_ln pin's net, ahead of the root mux, that samples h_phase
set probe [odb::dbInst_create $block $flop clock_unmeasured_flop]
lassign [$source getLocation] x y
$probe setLocation $x $y
$probe setPlacementStatus PLACED
[$probe findITerm CLK] connect [[$block findBTerm clk_ln] getNet]
[$probe findITerm D] connect [[$source findITerm QN] getNet]
[$probe findITerm QN] connect [odb::dbNet_create $block clock_unmeasured_net]
puts "clock_unmeasured: [$probe getName] on the clk_ln pin samples [$source getName]"
