# change 1: outlines of the cells that the release lacks, in microns, for eco1_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set released [dict create]
set file [open $::env(PICTURE_RELEASED)]
while {[gets $file name] >= 0} {
  dict set released $name 1
}
close $file

set out [open $::env(PICTURE_BOXES) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] || [string match FILLER_* $name]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f %s %s" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}] [string map {\\ {}} $name] [[$inst getMaster] getName]]
}
close $out
