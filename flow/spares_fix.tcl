source [file join [file dirname [info script]] spares_common.tcl]

proc fix_spares {} {
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
  }
}

# legalized spares are fixed, so that no later legalization moves them
set spares [spare_instances]
set groups [llength [lsort -unique [lmap inst $spares {spare_group_of [$inst getName]}]]]
fix_spares
puts "spares fixed: $groups groups, [llength $spares] cells"

# A point of the standard-cell area out of reach of some kind gets a group of its own at the
# nearest place clear of the halos; a channel mouth takes one too, since a group below the
# mouth leaves the far end of a deep channel out of reach. That group stands for the
# failing points within 16 um of it, and the round's groups are legalized and fixed before
# the check runs again.
set halos [spare_halos]
set added 0
for {set round 1} {1} {incr round} {
  lassign [spare_coverage] worst failing
  puts "spare coverage round $round: [llength $failing] points out of reach, worst [join [dict values [dict map {kind distance} $worst {format "%s %.2f" $kind $distance}]] {, }]"
  if {[llength $failing] == 0} break
  if {$round > 4} {
    error "spare coverage: [llength $failing] points still out of reach after $added added groups"
  }
  set failing [lsort -real -decreasing -index 3 $failing]
  while {[llength $failing] > 0} {
    set failing [lassign $failing point]
    lassign $point x y kind distance
    incr added
    lassign [spare_nearest_free $x $y $halos] site_x site_y
    puts [format "spare group c%d added at %.2f %.2f for %s %.2f um away at %.2f %.2f" $added $site_x $site_y $kind $distance $x $y]
    spare_protect [spare_add_group c$added $site_x $site_y]
    set failing [lmap point $failing {
      expr {abs([lindex $point 0] - $site_x) + abs([lindex $point 1] - $site_y) <= 16.0 ? [continue] : $point}
    }]
  }
  detailed_placement
  fix_spares
  check_placement -verbose
}

# the fixed positions, which the spare check compares with later databases
set spares [spare_instances]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set list [open $::env(RESULTS_DIR)/3_5_spares.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign [$inst getLocation] x y
  puts $list [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $list
puts "spares: [llength [lsort -unique [lmap inst $spares {spare_group_of [$inst getName]}]]] groups, [llength $spares] cells after $added added"
