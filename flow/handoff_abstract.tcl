source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out $::env(HANDOFF_DIR)
file mkdir $out

proc um {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
}

# netlists
# The plain netlist is for simulation and timing, so taps, fillers and decaps are left out. The
# one with supplies keeps every instance, as layout versus schematic needs them.
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v

# abstract
# write_abstract_lef gives the outline, the signal pins and the M9 straps as VDD and VSS pins,
# but obstructs every layer over the whole die, the implant layers, M8 and M9 too, and the
# obstruction covers the signal pins. The obstruction is written again below.
set raw $out/$design.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw
set start [string first "\n  OBS\n" $text]
set size_line [string first "\n  SIZE " $text]
if {$start < 0 || $size_line < 0} {
  error "handoff: no OBS or SIZE in what write_abstract_lef wrote"
}
set head [string range $text 0 $start]
set size_end [string first "\n" $head [expr {$size_line + 1}]]
set head [string replace $head $size_end $size_end "\n  SYMMETRY X Y ;\n"]
set head [string replace $head $size_line $size_line "\n  ORIGIN 0 0 ;\n"]

# Signal pins are kept clear of the obstruction on their layer: a band along each edge that
# holds pins, as deep as the deepest pin there plus the layer's spacing, is left open.
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set bands {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set spacing [[$tech findLayer $layer] getSpacing]
      set depth {}
      dict set depth west [expr {[$box xMax] - [$die xMin]}]
      dict set depth east [expr {[$die xMax] - [$box xMin]}]
      dict set depth south [expr {[$box yMax] - [$die yMin]}]
      dict set depth north [expr {[$die yMax] - [$box yMin]}]
      set edge [lindex [lsort -stride 2 -index 1 -integer $depth] 0]
      set band [expr {[dict get $depth $edge] + $spacing}]
      if {![dict exists $bands $layer $edge] || [dict get $bands $layer $edge] < $band} {
        dict set bands $layer $edge $band
      }
    }
  }
}

set obstruction "  OBS\n"
foreach layer $routing_layers {
  set left [$die xMin]
  set bottom [$die yMin]
  set right [$die xMax]
  set top [$die yMax]
  if {[dict exists $bands $layer]} {
    dict for {edge band} [dict get $bands $layer] {
      switch $edge {
        west { set left [expr {$left + $band}] }
        east { set right [expr {$right - $band}] }
        south { set bottom [expr {$bottom + $band}] }
        north { set top [expr {$top - $band}] }
      }
    }
  }
  append obstruction "    LAYER $layer ;\n      RECT [um $left] [um $bottom] [um $right] [um $top] ;\n"
}

# The M8 straps of the supply grid lie under the M9 pins and take no connection from above, so
# they are obstructions of their own shape and M8 stays open between them.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend straps "      RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
    }
  }
}
if {[llength $straps] == 0} {
  error "handoff: no M8 strap in the supply grid"
}
append obstruction "    LAYER M8 ;\n" [join [lsort -unique -dictionary $straps] "\n"] "\n"
append obstruction "  END\nEND $design\n\nEND LIBRARY\n"

set file [open $out/$design.lef w]
puts $file "# abstract of $design, written by flow/handoff_abstract.tcl from $::env(HANDOFF_STAGE)"
puts -nonewline $file "$head$obstruction"
close $file
puts "handoff: $out/$design.lef, [llength [$block getBTerms]] pins, [um [$die dx]] x [um [$die dy]] um"
