read_db $::env(UTIL_ODB)
if {[info exists ::env(UTIL_CASE)] && $::env(UTIL_CASE) ne ""} {
  source $::env(UTIL_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# Cells are counted by instance. Every kit cell with a function counts, tie cells included;
# taps, fillers and decaps do not. Taps still count in the standard-cell area, since they
# hold row sites that no logic can use.
set counts [dict create L 0 R 0 SL 0 other 0]
set areas [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [area_um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + $area}]
}

# threshold flavors
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  puts "FAIL  no standard cells in $::env(UTIL_ODB)"
  exit 1
}
foreach flavor {L R SL other} {
  if {$flavor eq "other" && [dict get $counts other] == 0} continue
  puts [format "%-5s %7d cells  %5.1f%%  %9.1f um2  %5.1f%% of cell area" $flavor \
    [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}] \
    [dict get $areas $flavor] [expr {100.0 * [dict get $areas $flavor] / $total_area}]]
}
puts [format "total %7d cells" $total]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [area_um2 [$die dx] [$die dy]]
set core_area [area_um2 [$core dx] [$core dy]]
puts [format "die   %.3f x %.3f um, die_area_um2 %.1f" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] $die_area]
puts [format "core  %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "macros %d, %.1f um2" $macros $macro_area]

# utilization: standard-cell area over the core less the macros' outlines (halos not taken off)
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set overall [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (%.1f um2 of cells in %.1f um2 of core less macros)" $utilization \
  $cell_area [expr {$core_area - $macro_area}]]
puts [format "cells and macros over the core %.1f%%" $overall]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 25.0} {
  puts [format "FAIL  SLVT share %.1f%% of cells is over 25%%" $share]
  exit 1
}
puts [format "pass  SLVT share %.1f%% of cells, at most 25%%" $share]
