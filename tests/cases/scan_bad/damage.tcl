set block [ord::get_db_block]

proc chain_flops {index count} {
  global block
  set target [$block findBTerm "scan_out\[$index\]"]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set next [lindex [scan_loads $net $target] 0 0]
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# chain 3: the scan input of its 100th flop moved to the 98th flop's output
lassign [lrange [chain_flops 3 100] end-2 end] earlier skipped moved
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect [[$earlier findITerm QN] getNet]

# chain 9: the shift enable of its 200th flop tied low
set flop [lindex [chain_flops 9 200] end]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] damage_tie]
set low [odb::dbNet_create $block damage_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low

# chain 12: its 101st and 102nd flop bypassed, the first one's scan input tied low
lassign [lrange [chain_flops 12 103] end-3 end] kept first second rejoined
[$first findITerm SI] disconnect
[$first findITerm SI] connect $low
[$rejoined findITerm SI] disconnect
[$rejoined findITerm SI] connect [[$kept findITerm QN] getNet]
puts "damaged [$moved getName] in chain 3, [$flop getName] in chain 9 and [$first getName] in chain 12"
