global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set domains {clk_ln clk_h clk_q clk_dsa clk_dsb}

# scan flops of each clock domain, with their placed centres; all_registers also counts a
# divided clock's registers under its master, so the divided clocks take theirs first
set flops [dict create]
set taken [dict create]
set total 0
foreach clock [lreverse $domains] {
  dict set flops $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $taken $inst]} {
      continue
    }
    dict set taken $inst $clock
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr total
  }
}

# the chain count of each domain is fixed, since the SDC budgets each scan port against its
# chain's clock: chain 0 on clk_ln, 1 to 10 on clk_h, 11 to 13 on clk_q, 14 and 15 on the
# byte clocks
set shares [dict create clk_ln 1 clk_h 10 clk_q 3 clk_dsa 1 clk_dsb 1]
foreach clock $domains {
  if {[llength [dict get $flops $clock]] < [dict get $shares $clock]} {
    error "$clock has [llength [dict get $flops $clock]] scan flops for [dict get $shares $clock] chains"
  }
}

# a domain's flops are cut into vertical strips of equal count, one strip a chain, and
# each strip is walked in rows of 10 um that alternate direction
set chains {}
foreach clock $domains {
  set share [dict get $shares $clock]
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $members]
  for {set i 0} {$i < $share} {incr i} {
    set first [expr {$i * $count / $share}]
    set last [expr {($i + 1) * $count / $share - 1}]
    set strip {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / (10 * $dbu)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend strip [list $inst $row $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]
    lappend chains [list $clock [lmap member $strip {lindex $member 0}]]
  }
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# shift enable to every scan flop
set enable [port_net scan_en]
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    [$inst findITerm SE] connect $enable
  }
}

# each chain runs from scan_in[i] through its flops to scan_out[i]; SDFH has only QN,
# so every stage inverts and the tester counts the inversions
set index 0
foreach chain $chains {
  lassign $chain clock members
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie [$output getNet]
  $output disconnect
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    foreach term [$tie getITerms] {
      set driver [$term getInst]
      if {[$term isOutputSignal] && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie getITerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }
  $output connect $previous
  puts [format "scan chain %2d: %-7s %5d flops" $index $clock [llength $members]]
  incr index
}

# scan_en and test_mode are constant in functional mode, so repair leaves their nets alone.
# test_mode reaches some 30 pins and is buffered here while its case analysis is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
rsz::repair_net_cmd [get_nets test_mode] 0 0 0
set_case_analysis 0 [get_ports test_mode]

# cells that placement added join the supplies too
global_connect

source [file join [file dirname [info script]] scan_en_tree.tcl]

# spares go in once the chains stand, so that stitching never sees them
source [file join [file dirname [info script]] spares.tcl]
