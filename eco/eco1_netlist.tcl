# change 1: the ECO list's cells and connections on the release's final database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {([$iterm getIoType] eq "OUTPUT")} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# every net that carries the value of net through buffers alone
proc buffered_copies {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  set copies {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend copies $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {([$iterm getIoType] eq "INPUT") && [is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $copies
}

# release instances, for the later stages and the check that none moved
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set file [open $::env(RESULTS_DIR)/eco1_released.txt w]
foreach name [dict keys $released] {
  puts $file $name
}
close $file

remove_fillers
global_route -start_incremental

# The release's worst clk_q path runs from the divided domains' reset through a BUFx2 into
# st_irq's reset term. The nets of that term's fan-in take no new load.
set irq_gate [[driver [[[find_inst u_status/st_irq\$_SDFFE_PP0P_] findITerm D] getNet]] getInst]
set irq_cone {}
set pending [list [[$irq_gate findITerm C] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $irq_cone $net] >= 0} {
    continue
  }
  lappend irq_cone $net
  set source [driver $net]
  if {$source eq "NULL"} {
    continue
  }
  set inst [$source getInst]
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {([$iterm getIoType] eq "INPUT") && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# the list
set cells {}
set connections {}
set file [open $::env(ECO_LIST)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell { lappend cells [lrange $fields 1 2] }
    pin { lappend connections [lrange $fields 1 end] }
    default { error "eco: unread line $line" }
  }
}
close $file

set new_insts {}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  dict set new_insts $name $inst
}

proc net_of {kind value} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
      return $net
    }
    pin {
      set split [string last / $value]
      set inst [find_inst [string range $value 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $value [expr {$split + 1}] end]] getNet]
    }
    port {
      set net [[$block findBTerm $value] getNet]
    }
    default {
      error "eco: unknown connection $kind $value"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $kind $value has no net"
  }
  return $net
}

# new nets and outputs first, then each input on the buffered copy nearest its cell
set inputs {}
set changed {}
foreach connection $connections {
  lassign $connection name pin kind value
  if {$kind eq "clock"} {
    continue
  }
  if {[dict exists $new_insts $name]} {
    set iterm [[dict get $new_insts $name] findITerm $pin]
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend changed $old
      $iterm disconnect
    }
  }
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {$kind eq "new" || ([$iterm getIoType] eq "OUTPUT")} {
    $iterm connect [net_of $kind $value]
  } else {
    lappend inputs [list $iterm [net_of $kind $value]]
  }
}

# a first place for each new cell: the middle of the release cells on its nets
proc neighbours {inst new_insts} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lappend points [center $peer]
      }
    }
  }
  return $points
}

for {set round 0} {$round < 4} {incr round} {
  foreach name [dict keys $new_insts] {
    set inst [dict get $new_insts $name]
    set points [neighbours $inst $new_insts]
    foreach input $inputs {
      lassign $input iterm net
      if {[$iterm getInst] eq $inst} {
        set source [driver $net]
        if {$source ne "NULL" && [[$source getInst] isPlaced]} {
          lappend points [center [$source getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

# inputs from release nets take the buffered copy whose driver lies nearest
foreach input $inputs {
  lassign $input iterm net
  set here [center [$iterm getInst]]
  set best ""
  foreach copy [buffered_copies $net] {
    if {[lsearch -exact $irq_cone $copy] >= 0} {
      continue
    }
    set source [driver $copy]
    set where [expr {$source eq "NULL" ? $here : [center [$source getInst]]}]
    if {$best eq "" || [distance $where $here] < $best_distance} {
      set best $copy
      set best_distance [distance $where $here]
    }
  }
  if {$best eq ""} {
    error "eco: no copy of [$net getName] off the st_irq path"
  }
  $iterm connect $best
  lappend changed $best
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName] ([expr {$best_distance / 1000.0}] um)"
}

# clk_q: the register tree below st_irq's root, and each new register on the nearest leaf buffer
set net [[[find_inst u_status/st_irq\$_SDFFE_PP0P_] findITerm CLK] getNet]
set leaves {}
foreach copy [buffered_copies $net] {
  set source [driver $copy]
  if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
    continue
  }
  foreach iterm [$copy getITerms] {
    if {([$iterm getIoType] eq "INPUT") && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaves $copy
      break
    }
  }
}
puts "eco: [llength $leaves] clk_q leaf nets"
foreach connection $connections {
  lassign $connection name pin kind value
  if {$kind ne "clock"} {
    continue
  }
  set inst [dict get $new_insts $name]
  set here [center $inst]
  set best ""
  foreach leaf $leaves {
    set where [center [[driver $leaf] getInst]]
    if {$best eq "" || [distance $where $here] < $best_distance} {
      set best $leaf
      set best_distance [distance $where $here]
    }
  }
  [$inst findITerm $pin] connect $best
  lappend changed $best
  puts "eco: $name/$pin on [$best getName] ([expr {$best_distance / 1000.0}] um from its buffer)"
}

# scan enable from the nearest release register's net
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_insts [string map {\\ {}} [$inst getName]]]} {
    lappend registers $inst
  }
}
foreach name [dict keys $new_insts] {
  set inst [dict get $new_insts $name]
  if {[$inst findITerm SE] eq "NULL"} {
    continue
  }
  set here [center $inst]
  set best ""
  foreach register $registers {
    if {$best eq "" || [distance [center $register] $here] < $best_distance} {
      set best $register
      set best_distance [distance [center $register] $here]
    }
  }
  set net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  lappend changed $net
}

# scan: two new registers into each clk_q chain, where the detour is shortest
proc chain_from {start} {
  # flops of the chain that starts on the net start, through buffers
  set flops {}
  set net $start
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {([$iterm getIoType] eq "INPUT") && [is_buffer $inst]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

set leaf_set [dict create]
foreach leaf $leaves {
  dict set leaf_set [$leaf getName] 1
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set flops [chain_from [$bterm getNet]]
  set clock [[[lindex $flops 0] findITerm CLK] getNet]
  set on_q [dict exists $leaf_set [$clock getName]]
  puts "eco: chain [$bterm getName] [llength $flops] flops[expr {$on_q ? ", clk_q" : ""}]"
  if {$on_q} {
    lappend chains [list [$bterm getName] $flops]
  }
}
if {[llength $chains] != 3} {
  error "eco: [llength $chains] clk_q chains, expected 3"
}

set scan_new {}
foreach name [dict keys $new_insts] {
  set inst [dict get $new_insts $name]
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan_new $inst
  }
}
if {[llength $scan_new] != 6} {
  error "eco: [llength $scan_new] new registers, expected 6"
}
# pairs of registers that sit together, in list order (two parser and four status registers)
set pairs [list [lrange $scan_new 0 1] [lrange $scan_new 2 3] [lrange $scan_new 4 5]]

proc best_hop {flops pair} {
  # the hop a to b of the chain with the least added length through the pair
  lassign $pair first second
  set best ""
  for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
    set a [center [lindex $flops $index]]
    set b [center [lindex $flops [expr {$index + 1}]]]
    foreach order [list [list $first $second] [list $second $first]] {
      set one [center [lindex $order 0]]
      set two [center [lindex $order 1]]
      set cost [expr {[distance $a $one] + [distance $one $two] + [distance $two $b] - [distance $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $order]
      }
    }
  }
  return $best
}

set choice ""
foreach permutation {{0 1 2} {0 2 1} {1 0 2} {1 2 0} {2 0 1} {2 1 0}} {
  set total 0
  set hops {}
  foreach chain $chains pair_index $permutation {
    set hop [best_hop [lindex $chain 1] [lindex $pairs $pair_index]]
    incr total [lindex $hop 0]
    lappend hops $hop
  }
  if {$choice eq "" || $total < [lindex $choice 0]} {
    set choice [list $total $hops]
  }
}
foreach chain $chains hop [lindex $choice 1] {
  lassign $hop cost index order
  lassign $order one two
  set flops [lindex $chain 1]
  set a [lindex $flops $index]
  set b [lindex $flops [expr {$index + 1}]]
  set b_si [$b findITerm SI]
  set hop_net [$b_si getNet]
  $b_si disconnect
  [$one findITerm SI] connect $hop_net
  [$two findITerm SI] connect [[$one findITerm QN] getNet]
  $b_si connect [[$two findITerm QN] getNet]
  lappend changed $hop_net
  puts "eco: [lindex $chain 0]: [$a getName] > [$one getName] > [$two getName] > [$b getName], [expr {$cost / 1000.0}] um more, [expr {[llength $flops] + 2}] flops"
}

# Legalize the new cells alone: every release cell is locked, and none may move.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus $status($name)
    lassign [dict get $released $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "eco: $name moved"
    }
  }
}
check_placement -verbose
global_connect

foreach name [dict keys $new_insts] {
  set inst [dict get $new_insts $name]
  lassign [$inst getLocation] x y
  puts "eco: placed $name [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]"
}

# nets whose pins changed are routed again
set file [open $::env(RESULTS_DIR)/eco1_changed_nets.txt w]
foreach net [lsort -unique $changed] {
  puts $file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
global_route -end_incremental
puts "eco: [dict size $new_insts] cells added, [llength [lsort -unique $changed]] release nets changed"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
