source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_shift.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# clock of every register, the divided clocks first as in the stitching
set domain [dict create]
foreach clock {clk_dsb clk_dsa clk_q clk_h clk_ln} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $domain $inst]} {
      dict set domain $inst $clock
    }
  }
}

# loads that continue a chain from a net: scan inputs, the chain's scan output, and the
# buffers and inverters on the way. The scan output comes with the term where the chain's end
# is cut: the input of the buffer that drives the port alone, or else the port itself. The
# first buffer on the way can also drive functional loads (the tree's repair puts buffers on
# a flop's output net), and a cut there would move them to the new last flop.
proc chain_loads {net target} {
  set found {}
  set buffers {}
  set queue [list [list $net ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current via
    set inputs 0
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      incr inputs
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list $inst $term]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $term]
          }
        }
      }
    }
    foreach port [$current getBTerms] {
      if {$port eq $target} {
        lappend found [list $port [expr {$via ne "" && $inputs == 0 ? $via : $port}]]
      }
    }
  }
  return [list $found $buffers]
}

# present chains: the net at the first scan input, the flops, and the term on the last
# flop's output that leads to scan_out
set chains {}
set hop_buffers {}
set chained [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set target [$block findBTerm "scan_out\[$index\]"]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  set members {}
  while 1 {
    lassign [chain_loads $net $target] loads buffers
    if {[llength $loads] != 1} {
      error "chain $index forks or ends after [llength $members] flops"
    }
    lassign [lindex $loads 0] next term
    if {$next eq $target} {
      set tail $term
      break
    }
    if {[dict exists $chained $next]} {
      error "chain $index loops at [$next getName]"
    }
    if {$head eq ""} {
      set head [[$next findITerm SI] getNet]
    } else {
      lappend hop_buffers {*}$buffers
    }
    dict set chained $next $index
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap inst $members {
    expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"}
  }]]
  if {[llength $clocks] != 1 || $clocks eq "none"} {
    error "chain $index is not on one clock ($clocks)"
  }
  lappend chains [dict create clock $clocks head $head tail $tail length [llength $members] \
    members $members]
}

# The leaf of a flop is the cell that drives its clock net. Only the flops already on the
# chains are ordered, so a spare flop, whose clock is tied low, is never stitched.
proc clock_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return ""
}
proc arrival {term} {
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
set leaves [dict create]
foreach chain $chains {
  foreach inst [dict get $chain members] {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] is chained but has no clock"
    }
    set leaf [$driver getInst]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $inst $x $y [arrival [$inst findITerm CLK]]]
  }
}

# Each leaf keeps its path up the tree with the arrival at every output, so that a hop between
# two leaves can be judged below their common cell, where the derates part the two clocks.
set paths [dict create]
set leaf_arrival [dict create]
set leaf_centre [dict create]
dict for {leaf flops} $leaves {
  set path {}
  set driver [[[[lindex $flops 0 0] findITerm CLK] getNet] getFirstOutput]
  for {set depth 0} {$depth < 100 && $driver ne "NULL"} {incr depth} {
    set path [linsert $path 0 [list [[$driver getInst] getName] [arrival $driver]]]
    set input [clock_input [$driver getInst]]
    if {$input eq ""} break
    set driver [[$input getNet] getFirstOutput]
  }
  dict set paths $leaf $path
  set sum 0.0
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 3]}]
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set count [llength $flops]
  dict set leaf_arrival $leaf [expr {$sum / $count}]
  dict set leaf_centre $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Hold skew of a hop from a flop on leaf `from` to one on leaf `to` at the slow corner, with
# the hold derates on the clock paths below their common cell: launch early, capture late.
proc hop_skew {from to} {
  global paths leaf_arrival
  set launch [dict get $paths $from]
  set capture [dict get $paths $to]
  set common 0.0
  foreach a $launch b $capture {
    if {[lindex $a 0] ne [lindex $b 0]} break
    set common [lindex $a 1]
  }
  return [expr {1.05 * ([dict get $leaf_arrival $to] - $common) \
    - 0.95 * ([dict get $leaf_arrival $from] - $common)}]
}

# A hop between leaves costs its wire and 4 um for each ps of skew beyond 2 ps. On release
# 1.0's chains the hold slack of such a hop at the fast corner fell by 0.9 ps for each ps of
# this skew and rose by 0.7 ps for each um of wire, and a quarter of the hops from 5 ps of
# skew, most of them from 10 ps, fell short of the repair's 10 ps margin.
proc hop_cost {from to} {
  global leaf_centre dbu
  lassign [dict get $leaf_centre $from] x0 y0
  lassign [dict get $leaf_centre $to] x1 y1
  set wire [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  return [expr {$wire + 4.0 * max(0.0, [hop_skew $from $to] - 2.0)}]
}

# leaves of each clock in the order of a walk down its tree, a cell's subtrees taken nearest
# first, so that leaves with a close common cell follow one another
proc subtree_centres {node} {
  global children leaf_centre leaves centres
  if {![dict exists $children $node]} {
    lassign [dict get $leaf_centre $node] x y
    set weight [llength [dict get $leaves $node]]
  } else {
    set x 0.0
    set y 0.0
    set weight 0
    foreach child [dict get $children $node] {
      lassign [subtree_centres $child] child_x child_y child_weight
      set x [expr {$x + $child_x * $child_weight}]
      set y [expr {$y + $child_y * $child_weight}]
      incr weight $child_weight
    }
    set x [expr {$x / $weight}]
    set y [expr {$y / $weight}]
  }
  dict set centres $node [list $x $y]
  return [list $x $y $weight]
}
proc tree_walk {node x y} {
  global children centres
  if {![dict exists $children $node]} {
    return [list $node]
  }
  set rest [dict get $children $node]
  set order {}
  while {[llength $rest] > 0} {
    set best ""
    foreach child $rest {
      lassign [dict get $centres $child] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $child
        set nearest $distance
      }
    }
    set rest [lsearch -all -inline -not -exact $rest $best]
    set walked [tree_walk $best $x $y]
    lappend order {*}$walked
    lassign [dict get $centres [lindex $walked end]] x y
  }
  return $order
}

# ordering of one chain's groups: the first is fixed, the rest greedy by cost, then improved by
# reversing stretches while that lowers the sum
proc path_cost {order} {
  global cost
  set sum 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set sum [expr {$sum + [dict get $cost [lindex $order [expr {$i - 1}]] [lindex $order $i]]}]
  }
  return $sum
}
proc order_groups {groups first} {
  global cost
  set order [list $first]
  set rest [lsearch -all -inline -not -exact $groups $first]
  while {[llength $rest] > 0} {
    set current [lindex $order end]
    set best ""
    foreach group $rest {
      set value [dict get $cost $current $group]
      if {$best eq "" || $value < $least} {
        set best $group
        set least $value
      }
    }
    lappend order $best
    set rest [lsearch -all -inline -not -exact $rest $best]
  }
  set total [path_cost $order]
  set count [llength $order]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set trial [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
          [lrange $order [expr {$j + 1}] end]]
        set value [path_cost $trial]
        if {$value < $total - 1e-6} {
          set order $trial
          set total $value
          set improved 1
        }
      }
    }
    # a stretch of up to three groups moved elsewhere, in its own direction
    for {set length 1} {$length <= 3} {incr length} {
      for {set i 1} {$i + $length <= $count} {incr i} {
        set stretch [lrange $order $i [expr {$i + $length - 1}]]
        set rest [lreplace $order $i [expr {$i + $length - 1}]]
        for {set j 1} {$j <= [llength $rest]} {incr j} {
          if {$j == $i} continue
          set trial [linsert $rest $j {*}$stretch]
          set value [path_cost $trial]
          if {$value < $total - 1e-6} {
            set order $trial
            set total $value
            set improved 1
            break
          }
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

proc port_centre {index} {
  global block
  set box [lindex [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains of each clock, and the clock's leaves in tree order
set chains_of [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  dict lappend chains_of [dict get [lindex $chains $index] clock] $index
}
set order_of [dict create]
foreach clock [dict keys $chains_of] {
  set children [dict create]
  set roots {}
  dict for {leaf flops} $leaves {
    if {[dict get $domain [lindex $flops 0 0]] ne $clock} continue
    set parent ""
    foreach node [dict get $paths $leaf] {
      set name [lindex $node 0]
      if {$parent eq ""} {
        lappend roots $name
      } elseif {![dict exists $children $parent] || $name ni [dict get $children $parent]} {
        dict lappend children $parent $name
      }
      set parent $name
    }
    # below its cell's name a leaf is known by its instance, since a cell that clocks flops
    # can also drive a clock gate
    dict lappend children $parent $leaf
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "$clock has [llength $roots] tree roots"
  }
  set centres [dict create]
  subtree_centres $roots
  lassign [port_centre [lindex [dict get $chains_of $clock] 0]] x y
  dict set order_of $clock [tree_walk $roots $x $y]
}

# Each chain keeps its length, and so its inversions. A clock's leaves in tree order are cut
# into its chains' lengths, and a leaf at a cut gives the flops nearest the chain so far to it.
set groups [dict create]
set group_leaf [dict create]
set group_count 0
dict for {clock indices} $chains_of {
  set queue {}
  foreach leaf [dict get $order_of $clock] {
    lappend queue [list $leaf [dict get $leaves $leaf]]
  }
  foreach index $indices {
    set room [dict get [lindex $chains $index] length]
    set taken {}
    set sum_x 0
    set sum_y 0
    while {$room > 0} {
      set queue [lassign $queue entry]
      lassign $entry leaf flops
      if {[llength $flops] > $room} {
        set x [expr {[llength $taken] ? $sum_x / [llength $taken] : [lindex [dict get $leaf_centre $leaf] 0]}]
        set y [expr {[llength $taken] ? $sum_y / [llength $taken] : [lindex [dict get $leaf_centre $leaf] 1]}]
        set flops [lsort -real -index 4 [lmap flop $flops {
          linsert $flop end [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        }]]
        set queue [linsert $queue 0 [list $leaf [lmap flop [lrange $flops $room end] {lrange $flop 0 3}]]]
        set flops [lmap flop [lrange $flops 0 [expr {$room - 1}]] {lrange $flop 0 3}]
      }
      set group group_[incr group_count]
      dict set groups $group $flops
      dict set group_leaf $group $leaf
      lappend taken $group
      foreach flop $flops {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
      }
      incr room -[llength $flops]
    }
    dict set chain_groups $index $taken
  }
  if {[llength $queue] > 0} {
    error "$clock has more chained flops than its chains hold"
  }
}

# Each chain starts on the earliest leaf within 20 um of its leaf nearest the scan_in pin.
proc group_distance {group x y} {
  global group_leaf leaf_centre
  lassign [dict get $leaf_centre [dict get $group_leaf $group]] group_x group_y
  return [expr {abs($group_x - $x) + abs($group_y - $y)}]
}
set sequences [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set taken [dict get $chain_groups $index]
  lassign [port_centre $index] x y
  set nearest [tcl::mathfunc::min {*}[lmap group $taken {group_distance $group $x $y}]]
  set first ""
  foreach group $taken {
    if {[group_distance $group $x $y] > $nearest + 20 * $dbu} continue
    set time [dict get $leaf_arrival [dict get $group_leaf $group]]
    if {$first eq "" || $time < $earliest} {
      set first $group
      set earliest $time
    }
  }
  set cost [dict create]
  foreach from $taken {
    foreach to $taken {
      dict set cost $from $to [hop_cost [dict get $group_leaf $from] [dict get $group_leaf $to]]
    }
  }
  set ordered [order_groups $taken $first]

  # each group is walked from the flop nearest the previous one
  set head [dict get [lindex $chains $index] head]
  set driver [$head getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  }
  set sequence {}
  foreach group $ordered {
    set rest [dict get $groups $group]
    while {[llength $rest] > 0} {
      set best 0
      set nearest ""
      for {set i 0} {$i < [llength $rest]} {incr i} {
        lassign [lindex $rest $i] inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set best $i
          set nearest $distance
        }
      }
      lassign [lindex $rest $best] inst x y
      lappend sequence [list $inst $group]
      set rest [lreplace $rest $best $best]
    }
  }
  dict set sequences $index $sequence
}

# rewiring: every scan input of the chains and the terms towards scan_out leave their nets
foreach chain $chains {
  foreach inst [dict get $chain members] {
    [$inst findITerm SI] disconnect
  }
  [dict get $chain tail] disconnect
}
proc output_net {inst} {
  global block
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    [$inst findITerm QN] connect $net
  }
  return $net
}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set net [dict get $chain head]
  foreach entry [dict get $sequences $index] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [dict get $chain tail] connect $net
}

# buffers that only carried the old hops
set removed 0
set rest [lsort -unique $hop_buffers]
while {[llength $rest] > 0} {
  set kept {}
  foreach inst $rest {
    set output [[$inst findITerm Y] getNet]
    set loads [expr {$output eq "NULL" ? 0 : [llength [$output getBTerms]]}]
    if {$output ne "NULL"} {
      foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  if {[llength $kept] == [llength $rest]} break
  set rest $kept
}
puts "scan order: $removed buffers of the old hops removed"

# the hops of each chain: across leaves, with a hold skew of 5 ps or more, and the longest wire
set total_hops 0
set total_late 0
set longest_overall 0
for {set index 0} {$index < $chain_count} {incr index} {
  set sequence [dict get $sequences $index]
  set groups_used [llength [lsort -unique [lmap entry $sequence {lindex $entry 1}]]]
  set across 0
  set late 0
  set longest 0
  set longest_hop ""
  for {set i 1} {$i < [llength $sequence]} {incr i} {
    lassign [lindex $sequence [expr {$i - 1}]] from from_group
    lassign [lindex $sequence $i] to to_group
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set wire [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$wire > $longest} {
      set longest $wire
      set longest_hop "[$from getName] to [$to getName]"
    }
    set from_leaf [dict get $group_leaf $from_group]
    set to_leaf [dict get $group_leaf $to_group]
    if {$from_leaf ne $to_leaf} {
      incr across
      if {[hop_skew $from_leaf $to_leaf] >= 5.0} {
        incr late
      }
    }
  }
  puts [format "scan chain %2d: %-7s %5d flops, %3d groups, %3d hops across leaves, %2d with 5 ps of skew, longest hop %.1f um" \
    $index [dict get [lindex $chains $index] clock] [llength $sequence] $groups_used $across $late $longest]
  incr total_hops $across
  incr total_late $late
  if {$longest > $longest_overall} {
    set longest_overall $longest
    set longest_name $longest_hop
  }
}
puts [format "scan order: %d hops across leaves, %d with 5 ps of skew, longest hop %.1f um (%s)" \
  $total_hops $total_late $longest_overall $longest_name]

# wires from the scan_in buffers and to the scan_out buffers
proc wire_between {first second} {
  global dbu
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
set longest_in 0.0
set longest_out 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set sequence [dict get $sequences $index]
  set driver [[dict get $chain head] getFirstOutput]
  if {$driver ne "NULL"} {
    set longest_in [expr {max($longest_in, [wire_between [$driver getInst] [lindex $sequence 0 0]])}]
  }
  set tail [dict get $chain tail]
  if {[string match *dbITerm* $tail]} {
    set longest_out [expr {max($longest_out, [wire_between [lindex $sequence end 0] [$tail getInst]])}]
  }
}
puts [format "scan order: longest wire %.1f um from a scan_in buffer, %.1f um to a scan_out buffer" \
  $longest_in $longest_out]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_scan.odb
