# A cell placed by a script keeps its old orientation, and one that sits in a row of the other
# kind has its rails on the neighbouring rows' supplies. Each such cell takes its row's
# orientation, its signal wires are removed, and the router joins them again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb 5_route.sdc
set block [ord::get_db_block]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set turned {}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {![dict exists $row_orient $y]} {
    continue
  }
  set row [dict get $row_orient $y]
  set orient [$inst getOrient]
  if {($row eq "R0" && $orient in {R0 MY}) || ($row eq "MX" && $orient in {MX R180})} {
    continue
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "[$inst getName] moved while turning"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  lappend turned "[$inst getName] [[$inst getMaster] getName] $orient to [$inst getOrient] in a row $row"
}
global_connect

foreach line $turned {
  puts "turned $line"
}
puts "eco: [llength $turned] cells turned, [llength [lsort -unique $nets]] nets to route again"

if {[llength $turned] > 0} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_propagated_clock [all_clocks]
  # The router can stop on a pin without an access point (DRT-1231) on a net that was not
  # touched, as it did in run signoff1. The named pin's net loses its wires too, and the
  # router runs again, up to four times. The pin is read from this session's log.
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
      break
    }
    set pins {}
    if {[file exists $log]} {
      set file [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
      close $file
    }
    if {$attempt >= 4 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set pin [string map {\\ {}} $pin]
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] removed for pin $pin"
      }
    }
  }
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
}

# A port's net carries the port's name. The tree hook buffers a port by moving the port onto a
# new net, and the net left with the logic kept the port's name, so the written Verilog joined
# that net to the port bit itself (run signoff2: scan ports shorted through their buffers in
# the netlist, the layout being right). Such a net is renamed, and the port's net takes the
# port's name.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set inner "[string map {[ _ ] {}} $name]_buffered"
    if {[$block findNet $inner] ne "NULL"} {
      error "eco: net $inner exists already"
    }
    $other rename $inner
    puts "eco: net $name renamed $inner"
  }
  puts "eco: net [$net getName] renamed $name"
  $net rename $name
  incr renamed
}
puts "eco: $renamed port nets renamed"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
