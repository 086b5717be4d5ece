source [file join [file dirname [info script]] spares_common.tcl]

# Staggered grid: rows 16 um apart, sites 32 um apart along a row, every other row shifted
# by 16 um. The 16 um diamonds around the sites tile the plane, which leaves 4 um of the
# 20 um reach for legalization. The edges of the core are reached by the coverage step's
# groups whatever the grid's origin. Of the origins tried on a 1 um pitch, 2 um in from the
# west edge and 6 um up from the south edge is one of those that leave that step the fewest
# groups to add.
lassign [spare_core] left bottom right top
set pitch_x 32.0
set pitch_y 16.0
set start_x [expr {$left + 2.0}]
set start_y [expr {$bottom + 6.0}]

# share of a site's diamond that lies in the core, on a 0.5 um lattice
proc diamond_in_core {x y} {
  lassign [spare_core] left bottom right top
  set inside 0
  set total 0
  for {set i -32} {$i <= 32} {incr i} {
    for {set j [expr {abs($i) - 32}]} {$j <= 32 - abs($i)} {incr j} {
      set px [expr {$x + $i * 0.5}]
      set py [expr {$y + $j * 0.5}]
      incr total
      if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
        incr inside
      }
    }
  }
  return [expr {double($inside) / $total}]
}

# Sites more than half off the core are dropped. A site under a halo or a channel-mouth
# blockage moves to the nearest free place.
set obstacles [spare_obstacles]
set added {}
set groups 0
set moved 0
set dropped 0
for {set row -1} {$start_y + ($row - 1) * $pitch_y <= $top + $pitch_y} {incr row} {
  set y [expr {$start_y + $row * $pitch_y}]
  set shift [expr {$row % 2 ? $pitch_x / 2 : 0.0}]
  for {set column -1} {$start_x + $shift + ($column - 1) * $pitch_x <= $right + $pitch_x} {incr column} {
    set x [expr {$start_x + $shift + $column * $pitch_x}]
    if {[diamond_in_core $x $y] <= 0.5} {
      incr dropped
      continue
    }
    lassign [spare_nearest_free $x $y $obstacles] site_x site_y
    set group [format "g%02d_%02d" [expr {$row + 1}] [expr {$column + 1}]]
    if {$site_x != $x || $site_y != $y} {
      incr moved
      puts [format "spare group %s moved from %.2f %.2f to %.2f %.2f" $group $x $y $site_x $site_y]
    }
    lappend added {*}[spare_add_group $group $site_x $site_y]
    incr groups
  }
}
spare_protect $added
puts "spares: $groups groups, [llength $added] cells ($moved moved off macros and blockages, $dropped sites off the core)"
