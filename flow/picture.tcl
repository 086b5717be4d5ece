# writes the outline, macros, cells and pins of a database as rectangles in microns
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]
proc emit {kind box} {
  global out dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
emit die [$block getDieArea]
emit core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  emit [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      emit pin $box
    }
  }
}
close $out
