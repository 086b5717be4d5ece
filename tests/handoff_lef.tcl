read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc edge_of {box} {
  global die
  lassign $box left bottom right top
  set edges {}
  if {$left == [$die xMin]} { lappend edges west }
  if {$right == [$die xMax]} { lappend edges east }
  if {$bottom == [$die yMin]} { lappend edges south }
  if {$top == [$die yMax]} { lappend edges north }
  return [join $edges +]
}

# LEF
set file [open $::env(CHECK_LEF)]
set macro ""
set size {}
set origin {}
set pins {}
set obstructions {}
set pin ""
set layer ""
set in_obstruction 0
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    ORIGIN { set origin [lrange $words 1 2] }
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN { set pin [lindex $words 1]; dict set pins $pin {direction "" use "" boxes {}} }
    DIRECTION { dict set pins $pin direction [lindex $words 1] }
    USE { if {$pin ne ""} { dict set pins $pin use [lindex $words 1] } }
    OBS { set in_obstruction 1 }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [list [dbu [lindex $words 1]] [dbu [lindex $words 2]] [dbu [lindex $words 3]] [dbu [lindex $words 4]]]
      if {$in_obstruction} {
        dict lappend obstructions $layer $box
      } elseif {$pin ne ""} {
        dict with pins $pin {
          lappend boxes [list $layer {*}$box]
        }
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$in_obstruction && [llength $words] == 1} {
        set in_obstruction 0
      }
    }
  }
}
close $file

# outline
check {$macro eq $design} "macro $macro is the database's block $design"
check {$origin eq {0 0} && [llength $size] == 2 && [dbu [lindex $size 0]] == [$die dx] && [dbu [lindex $size 1]] == [$die dy] \
  && [$die xMin] == 0 && [$die yMin] == 0} \
  "outline [join $size { x }] um at [join $origin { }], database [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# signal pins
set signal 0
set wrong {}
set edges {}
set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lappend names $name
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $pins $name]} {
    lappend wrong "$name missing"
    continue
  }
  set direction [string toupper [$bterm getIoType]]
  if {[dict get $pins $name direction] ne $direction} {
    lappend wrong "$name [dict get $pins $name direction], not $direction"
  }
  set found [dict get $pins $name boxes]
  if {[lsort $found] ne [lsort $expected]} {
    lappend wrong "$name at [lindex $found 0], not [lindex $expected 0]"
    continue
  }
  foreach box $expected {
    set edge [edge_of [lrange $box 1 end]]
    if {$edge eq ""} {
      lappend wrong "$name off the die edge"
    }
    dict incr edges "[lindex $box 0] $edge"
  }
}
set extra {}
dict for {name attributes} $pins {
  if {$name ni $names} {
    lappend extra $name
  }
}
check {[llength $wrong] == 0 && [llength $extra] == 0} \
  "$signal signal pins on the database's layer, shape and edge ([join [lsort [dict keys $edges]] {, }])[expr {[llength $wrong] ? ", [llength $wrong] differ: [join [lrange $wrong 0 4] {; }]" : ""}][expr {[llength $extra] ? ", [llength $extra] not in the database: $extra" : ""}]"

# supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found {}
  set use ""
  if {[dict exists $pins $net_name]} {
    set found [dict get $pins $net_name boxes]
    set use [dict get $pins $net_name use]
  }
  check {[llength $straps] > 0 && [lsort -unique $found] eq [lsort -unique $straps] \
    && $use eq [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]} \
    "$net_name pin ($use) on [llength [lsort -unique $found]] M9 shapes, the database has [llength [lsort -unique $straps]] M9 straps"
}

# obstructions
set routing {M1 M2 M3 M4 M5 M6 M7}
set layers [dict keys $obstructions]
set uncovered {}
foreach layer $routing {
  set covering 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box left bottom right top
      if {$left <= [$core xMin] && $bottom <= [$core yMin] && $right >= [$core xMax] && $top >= [$core yMax]} {
        set covering 1
      }
    }
  }
  if {!$covering} {
    lappend uncovered $layer
  }
}
check {[llength $uncovered] == 0} "M1 to M7 obstructed over the core area[expr {[llength $uncovered] ? ", open on $uncovered" : ""}]"
set others {}
foreach layer $layers {
  if {$layer ni $routing && $layer ne "M8"} {
    lappend others $layer
  }
}
check {[llength $others] == 0} "obstructions on M1 to M8 alone[expr {[llength $others] ? ", also on $others" : ""}]"

set touching {}
dict for {name attributes} $pins {
  if {[dict get $attributes use] in {POWER GROUND}} {
    continue
  }
  foreach pin_box [dict get $attributes boxes] {
    lassign $pin_box layer left bottom right top
    if {![dict exists $obstructions $layer]} {
      continue
    }
    foreach box [dict get $obstructions $layer] {
      lassign $box obs_left obs_bottom obs_right obs_top
      if {$left < $obs_right && $obs_left < $right && $bottom < $obs_top && $obs_bottom < $top} {
        lappend touching $name
      }
    }
  }
}
check {[llength $touching] == 0} "[llength $touching] signal pins overlapped by an obstruction on their layer[expr {[llength $touching] ? " ([lrange $touching 0 9])" : ""}]"

set m8 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set found {}
if {[dict exists $obstructions M8]} {
  set found [lsort -unique [dict get $obstructions M8]]
}
check {[llength $m8] > 0 && $found eq [lsort -unique $m8]} \
  "M8 obstructions are the [llength [lsort -unique $m8]] M8 supply straps ([llength $found] in the abstract)"

if {$failures} {
  puts "abstract check: $failures failed"
  exit 1
}
puts "abstract check: all passed"
