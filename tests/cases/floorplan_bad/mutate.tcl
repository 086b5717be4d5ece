set block [ord::get_db_block]

# a deskew buffer turned on its side
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && $macro eq ""} {
    set macro $inst
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM

# a lane pin moved to the east edge
set pin [lindex [[$block findBTerm "rx0_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
set right [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$right - $width}] $bottom $right $top

# chain 0 cut after its first flop
# On a routed database the hops pass through input and hold buffers, so the scan input is
# looked for behind them too.
proc scan_input_after {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $term
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set first [[scan_input_after [[$block findBTerm "scan_in\[0\]"] getNet]] getInst]
[scan_input_after [[$first findITerm QN] getNet]] disconnect

# a cell cut off its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# a die 1 um taller than the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::Rect taller_die 0 0 [$die xMax] [expr {[$die yMax] + 1000}]]
