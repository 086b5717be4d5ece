set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# the grid group nearest the core centre removed with its tie net; odb changes no
# don't-touch object, so the marks are lifted first
set nearest ""
set best 1e12
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+_[0-9]+)_tie$} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $group
    }
  }
}
set net [$block findNet spare_${nearest}_low]
$net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_${nearest}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy $net
puts "damaged: group $nearest removed"

# the shift enable of another group's first flop left floating
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop_1 [$inst getName]]} {
    set net [[$inst findITerm SE] getNet]
    $net setDoNotTouch 0
    [$inst findITerm SE] disconnect
    $net setDoNotTouch 1
    puts "damaged: [$inst getName]/SE floating"
    break
  }
}
