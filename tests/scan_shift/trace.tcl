foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach liberty $::env(SCAN_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(SCAN_NETLIST)
link_design cheonan_css
read_sdc $::env(SCAN_SDC)

set block [ord::get_db_block]

# clock of every register; a divided clock's registers also count under clk_ln, so the
# divided clocks claim theirs first
set domain [dict create]
foreach clock {clk_dsb clk_dsa clk_q clk_h clk_ln} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $domain $inst]} {
      dict set domain $inst $clock
    }
  }
}

# scan inputs, and the chain's own scan output, that a net reaches directly or through the
# buffers and inverters that repair added, each with the inversions on its way
proc scan_loads {net target} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lassign $current net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
        set through [expr {$kind in {INV CKINV} ? $inversions + 1 : $inversions}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $through]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {$port eq $target} {
        lappend found [list $port $inversions]
      }
    }
  }
  return $found
}

# a damaged copy for the failure case, which the simulation then runs instead
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
  write_verilog $::env(SCAN_DAMAGED)
}

set chains [open $::env(SCAN_CHAINS) w]
set chained [dict create]
set traced 0
set lengths [dict create]
set ports 0
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  incr ports
  set target [$block findBTerm "scan_out\[$i\]"]
  set source [[$block findBTerm "scan_in\[$i\]"] getNet]
  set members 0
  set inversions 0
  set clocks {}
  set visited [dict create]
  set status broken
  set note "no scan_out\[$i\]"
  set loads {}
  if {$target ne "NULL" && $source ne "NULL"} {
    set loads [scan_loads $source $target]
  }
  while {$target ne "NULL"} {
    if {[llength $loads] == 0} {
      set note "ends after $members flops"
      break
    }
    if {[llength $loads] > 1} {
      set note "forks after $members flops"
      break
    }
    lassign [lindex $loads 0] next through
    incr inversions $through
    if {$next eq $target} {
      set status traced
      set note "reaches scan_out\[$i\]"
      break
    }
    if {[dict exists $visited $next]} {
      set note "loops after $members flops"
      break
    }
    dict set visited $next 1
    dict set chained $next 1
    incr members
    incr inversions
    lappend clocks [expr {[dict exists $domain $next] ? [dict get $domain $next] : "unclocked"}]
    set loads [scan_loads [[$next findITerm QN] getNet] $target]
  }

  set clocks [lsort -unique $clocks]
  set clock [expr {[llength $clocks] == 0 ? "none" : [join $clocks +]}]
  if {$status eq "traced" && $members == 0} {
    set status broken
    set note "holds no flop"
  } elseif {$status eq "traced" && ([llength $clocks] != 1 || $clock eq "unclocked")} {
    set status broken
    set note "not on one clock"
  }
  if {$status eq "traced"} {
    incr traced
    dict lappend lengths $clock $members
  }
  puts $chains "$i $members $inversions $clock $status"
  puts [format "chain %2d  %-9s %5d flops %5d inversions  %s" $i $clock $members $inversions $note]
}
close $chains

# Scan flops on no chain; a spare flop, named as a spare with every input on a tie cell,
# belongs on none.
source [file join [file dirname [info script]] .. spare_flops.tcl]
set unchained 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $chained $inst]} continue
  if {[tied_spare $inst]} {
    incr spares
  } else {
    incr unchained
  }
}
puts "unchained $unchained scan flops on no chain, $spares tied spare flops left out"
if {$unchained > 0} {
  puts "FAIL  $unchained scan flops on no chain"
}

dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  puts [format "balance %-9s %2d chains, %d to %d flops, spread %d" $clock [llength $counts] \
    $shortest $longest [expr {$longest - $shortest}]]
  if {$longest - $shortest > 1} {
    puts "FAIL  chains of $clock differ by [expr {$longest - $shortest}] flops, 1 at most"
  }
}

# lengths that the caller expects, as clock=flops or clock=fewest-most for each chain
if {[info exists ::env(SCAN_LENGTHS)]} {
  foreach expected $::env(SCAN_LENGTHS) {
    if {![regexp {^([a-z_]+)=(([0-9]+)(-([0-9]+))?)$} $expected -> clock range fewest - most]} {
      puts "FAIL  expected length $expected is not clock=flops or clock=fewest-most"
      continue
    }
    if {$most eq ""} {
      set most $fewest
    }
    set counts [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    set outside {}
    foreach count $counts {
      if {$count < $fewest || $count > $most} {
        lappend outside $count
      }
    }
    if {[llength $counts] > 0 && [llength $outside] == 0} {
      puts "pass  chains of $clock hold $range flops each ($counts)"
    } else {
      puts "FAIL  chains of $clock hold $range flops each ($counts)"
    }
  }
}

if {$ports < 16 || $traced == 0} {
  puts "scan trace: $traced of $ports chains traced, 16 expected"
  exit 1
}
puts "scan trace: $traced of $ports chains traced"
