# writes the outline, macros, cells, rows and pins of a database as rectangles in microns; a
# macro line ends with its instance and master names, and fill and tap cells are kinds of their own
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]
proc emit {kind box args} {
  global out dbu
  lassign $box left bottom right top
  puts $out [string trimright [format "%s %.3f %.3f %.3f %.3f %s" $kind [expr {$left / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] [join $args]]]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

emit die [corners [$block getDieArea]]
emit core [corners [$block getCoreArea]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set box [corners [$inst getBBox]]
  if {[$master isBlock]} {
    emit macro $box [$inst getName] [$master getName]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    emit fill $box
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    emit tap $box
  } else {
    emit cell $box
  }
}
foreach row [$block getRows] {
  emit row [corners [$row getBBox]]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      emit pin [corners $box]
    }
  }
}
close $out
