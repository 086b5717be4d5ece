# The flow sources this file inside a procedure, so the settings are declared global.
global spare_group spare_tie spare_kinds spare_reach spare_step

# group contents as kind, cell, count
set spare_group {
  flop  SDFHx1_ASAP7_75t_L  2
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  aoi   AOI22x1_ASAP7_75t_R 1
  oai   OAI22x1_ASAP7_75t_R 1
  xor   XOR2x2_ASAP7_75t_R  1
  bufx4 BUFx4_ASAP7_75t_R   1
  bufx2 BUFx2_ASAP7_75t_R   2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_kinds [lmap {kind master count} $spare_group {set kind}]

# reach of each kind, and the lattice on which it is measured
set spare_reach 20.0
set spare_step 0.5

# kind of a spare from its name, or "" for any other instance
proc spare_kind {name} {
  if {[regexp {^spare_(g[0-9]+_[0-9]+|c[0-9]+)_([a-z0-9]+)(_[0-9]+)?$} $name -> group kind]} {
    return $kind
  }
  return ""
}

proc spare_group_of {name} {
  regexp {^spare_(g[0-9]+_[0-9]+|c[0-9]+)_} $name -> group
  return $group
}

# macros with their halo, in um
proc spare_halos {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [expr {[info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : "2 2"}] halo_x halo_y
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
        [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
    }
  }
  return $boxes
}

# halos and the soft blockages of the channel mouths, in um
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [spare_halos]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

proc spare_core {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# A group needs a free 5 x 2 um box around its site, the cluster it starts as plus room
# for the legalizer.
proc spare_free {x y obstacles} {
  lassign [spare_core] left bottom right top
  set x0 [expr {$x - 2.5}]
  set x1 [expr {$x + 2.5}]
  set y0 [expr {$y - 1.0}]
  set y1 [expr {$y + 1.0}]
  if {$x0 < $left || $x1 > $right || $y0 < $bottom || $y1 > $top} {
    return 0
  }
  foreach box $obstacles {
    lassign $box a b c d
    if {$x1 > $a && $x0 < $c && $y1 > $b && $y0 < $d} {
      return 0
    }
  }
  return 1
}

# nearest free site by Manhattan distance, searched on rings of 0.25 um
proc spare_nearest_free {x y obstacles} {
  if {[spare_free $x $y $obstacles]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 200} {incr ring} {
    set distance [expr {$ring * 0.25}]
    for {set i 0} {$i < $ring} {incr i} {
      set along [expr {$i * 0.25}]
      set across [expr {$distance - $along}]
      foreach {dx dy} [list $along $across $across -$along -$along -$across -$across $along] {
        set candidate_x [expr {$x + $dx}]
        set candidate_y [expr {$y + $dy}]
        if {[spare_free $candidate_x $candidate_y $obstacles]} {
          return [list $candidate_x $candidate_y]
        }
      }
    }
  }
  error "no free place for a spare group within 50 um of $x $y"
}

# One group as a cluster of rows about 2.8 um wide centred on the site, and its tie cell.
# Detailed placement legalizes it with the logic.
proc spare_add_group {group x y} {
  global spare_group spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set cells {}
  foreach {kind master count} $spare_group {
    for {set n 1} {$n <= $count} {incr n} {
      lappend cells [list spare_${group}_${kind}_$n $master]
    }
  }
  lappend cells [list spare_${group}_tie $spare_tie]

  set rows {}
  set row {}
  set width 0
  foreach cell $cells {
    set cell_width [expr {[[$db findMaster [lindex $cell 1]] getWidth] / double($dbu)}]
    if {$width > 0 && $width + $cell_width > 2.8} {
      lappend rows [list $width $row]
      set row {}
      set width 0
    }
    lappend row [list {*}$cell $width]
    set width [expr {$width + $cell_width}]
  }
  lappend rows [list $width $row]

  set net [odb::dbNet_create $block spare_${group}_low]
  set instances {}
  set row_y [expr {$y - [llength $rows] * 0.27 / 2}]
  foreach entry $rows {
    lassign $entry width row
    foreach cell $row {
      lassign $cell name master offset
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient R0
      $inst setLocation [expr {round(($x - $width / 2 + $offset) * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend instances $inst
    }
    set row_y [expr {$row_y + 0.27}]
  }

  foreach inst $instances {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$inst getName] eq "spare_${group}_tie" && [$term isOutputSignal]} {
        $term connect $net
      }
    }
  }
  return $instances
}

# The gates and tie nets are don't-touch. The flops are not, because the tree builder stops
# on a don't-touch register; with every pin on a don't-touch tie net or open, no repair
# reaches them. Supplies are joined first, since global_connect skips don't-touch cells.
proc spare_protect {instances} {
  global_connect
  foreach inst $instances {
    if {[spare_kind [$inst getName]] ne "flop"} {
      $inst setDoNotTouch 1
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term isOutputSignal]} {
        $net setDoNotTouch 1
      }
    }
  }
}

proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Distance from every point of the standard-cell area to the nearest spare of each kind.
# The points lie on a lattice of spare_step that also holds every edge of the core and of
# the halos, so that any point of the area is within spare_step (Manhattan) of a lattice
# point in the area; a lattice point passes at spare_reach - spare_step. Returns the worst
# distance of each kind and the points that fail, each as x y kind distance.
proc spare_coverage {} {
  global spare_kinds spare_reach spare_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [spare_core] left bottom right top
  set halos [spare_halos]

  set xs {}
  set ys {}
  for {set x $left} {$x < $right} {set x [expr {$x + $spare_step}]} { lappend xs $x }
  for {set y $bottom} {$y < $top} {set y [expr {$y + $spare_step}]} { lappend ys $y }
  lappend xs $right
  lappend ys $top
  foreach box $halos {
    lassign $box a b c d
    lappend xs $a $c
    lappend ys $b $d
  }
  set xs [lsort -real -unique [lmap x $xs {expr {$x >= $left && $x <= $right ? $x : [continue]}}]]
  set ys [lsort -real -unique [lmap y $ys {expr {$y >= $bottom && $y <= $top ? $y : [continue]}}]]

  # spare centres of each kind in buckets of the reach
  set buckets [dict create]
  foreach inst [spare_instances] {
    set kind [spare_kind [$inst getName]]
    if {$kind ni $spare_kinds} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend buckets "$kind [expr {int(floor($cx / $spare_reach))}] [expr {int(floor($cy / $spare_reach))}]" [list $cx $cy]
    dict lappend buckets "$kind all" [list $cx $cy]
  }

  set worst [dict create]
  foreach kind $spare_kinds {
    dict set worst $kind 0.0
  }
  set failing {}
  set limit [expr {$spare_reach - $spare_step}]
  foreach y $ys {
    set by [expr {int(floor($y / $spare_reach))}]
    set row_halos {}
    foreach box $halos {
      if {$y > [lindex $box 1] && $y < [lindex $box 3]} {
        lappend row_halos $box
      }
    }
    foreach x $xs {
      set inside 0
      foreach box $row_halos {
        if {$x > [lindex $box 0] && $x < [lindex $box 2]} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      set bx [expr {int(floor($x / $spare_reach))}]
      foreach kind $spare_kinds {
        set best 1e9
        foreach i {-1 0 1} {
          foreach j {-1 0 1} {
            set key "$kind [expr {$bx + $i}] [expr {$by + $j}]"
            if {![dict exists $buckets $key]} continue
            foreach centre [dict get $buckets $key] {
              set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
              if {$distance < $best} {
                set best $distance
              }
            }
          }
        }
        if {$best > $spare_reach && [dict exists $buckets "$kind all"]} {
          foreach centre [dict get $buckets "$kind all"] {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $best} {
              set best $distance
            }
          }
        }
        if {$best > [dict get $worst $kind]} {
          dict set worst $kind $best
        }
        if {$best > $limit} {
          lappend failing [list $x $y $kind $best]
        }
      }
    }
  }
  return [list $worst $failing]
}
