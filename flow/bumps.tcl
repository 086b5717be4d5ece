# Assumed bump sites for static IR: each rail on a 50 um pitch along rows 50 um apart, every
# other row shifted by 25 um, and VSS 25 um east of VDD. A site feeds the net at the nearest
# point on one of its M9 straps. The points are written as the [power] sources of the
# sign-off configuration.
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc straps {net_name} {
  set block [ord::get_db_block]
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "$net_name has no M9 strap"
  }
  return $boxes
}

set out [open $::env(BUMPS_OUT) w]
foreach {net shift} {VDD 0.0 VSS 25.0} {
  set boxes [straps $net]
  set points {}
  for {set row 0} {25.0 + 50.0 * $row < $height} {incr row} {
    set y [expr {25.0 + 50.0 * $row}]
    for {set x [expr {12.5 + $shift + 25.0 * ($row % 2)}]} {$x < $width} {set x [expr {$x + 50.0}]} {
      set best ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < $y1 - $y0} {
          set px [expr {($x0 + $x1) / 2.0}]
          set py [expr {min(max($y * $dbu, $y0), $y1)}]
        } else {
          set px [expr {min(max($x * $dbu, $x0), $x1)}]
          set py [expr {($y0 + $y1) / 2.0}]
        }
        set distance [expr {abs($px - $x * $dbu) + abs($py - $y * $dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} [expr {[lindex $best 1] / $dbu}] [expr {[lindex $best 2] / $dbu}]]
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] bump sites"
}
close $out
