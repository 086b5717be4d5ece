set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_top [expr {$core_bottom + $core_height}]

global macros

# macros by master, in instance name order, which is lane order and link order
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}
proc macros_of {master count} {
  global macros
  set names [lsort -dictionary [dict get $macros $master]]
  if {[llength $names] != $count} {
    error "expected $count instances of $master, found [llength $names]"
  }
  return $names
}
proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# every macro keeps R0 (pins west) or MY (pins east), so that its M4 pin edge faces its
# logic. Its origin goes on the 48 nm pitch of those pins, below the requested point, which
# keeps the pins on the M4 tracks and the macro inside the core.
proc put {name x y orientation} {
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  puts [format "macro %-40s %8.3f %8.3f %s" $name $x $y $orientation]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# link FIFOs in the east, 16 um in from the edge for the link outputs
lassign [macro_size fakeregfile_64x64] fifo_width fifo_height
set fifo_x [expr {$core_left + $core_width - 16.0 - $fifo_width}]
set middle [expr {$core_bottom + $core_height / 2.0}]
lassign [macros_of fakeregfile_64x64 2] fifo_a fifo_b
put $fifo_a $fifo_x [expr {$middle + 10.0}] R0
put $fifo_b $fifo_x [expr {$middle - 10.0 - $fifo_height}] R0

# chunk buffers in abutted pairs on the north (link A) and south (link B) edges; the
# west buffer of a pair faces the steering logic and the east one the packet builder
lassign [macro_size fakeram_256x64] chunk_width chunk_height
set chunk_x [expr {$fifo_x - 16.0 - 2 * $chunk_width}]
lassign [macros_of fakeram_256x64 4] chunk_a0 chunk_a1 chunk_b0 chunk_b1
put $chunk_a0 $chunk_x [expr {$core_top - $chunk_height}] R0
put $chunk_a1 [expr {$chunk_x + $chunk_width}] [expr {$core_top - $chunk_height}] MY
put $chunk_b0 $chunk_x $core_bottom R0
put $chunk_b1 [expr {$chunk_x + $chunk_width}] $core_bottom MY

# codeword buffers in abutted pairs, lanes 0 and 1 on the north edge and lanes 2 and 3
# on the south edge, each facing its own decoder
lassign [macro_size fakeregfile_128x64] codeword_width codeword_height
set codeword_x [expr {$core_left + 0.31 * $core_width}]
lassign [macros_of fakeregfile_128x64 4] codeword_0 codeword_1 codeword_2 codeword_3
put $codeword_0 $codeword_x [expr {$core_top - $codeword_height}] R0
put $codeword_1 [expr {$codeword_x + $codeword_width}] [expr {$core_top - $codeword_height}] MY
put $codeword_2 $codeword_x $core_bottom R0
put $codeword_3 [expr {$codeword_x + $codeword_width}] $core_bottom MY

# deskew buffers in a column east of the lane band, one beside each lane's stripe; the
# outer two sit flush with the edges so that no channel narrower than 14 um opens there
lassign [macro_size fakeregfile_32x46] deskew_width deskew_height
set deskew_x [expr {$codeword_x - 16.0 - $deskew_width}]
lassign [macros_of fakeregfile_32x46 4] deskew_0 deskew_1 deskew_2 deskew_3
put $deskew_0 $deskew_x [expr {$core_top - $deskew_height}] R0
put $deskew_1 $deskew_x [expr {$core_bottom + 0.625 * $core_height - $deskew_height / 2.0}] R0
put $deskew_2 $deskew_x [expr {$core_bottom + 0.375 * $core_height - $deskew_height / 2.0}] R0
put $deskew_3 $deskew_x $core_bottom R0

# soft blockages over the channels between facing macros keep logic out of their mouths
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed [$inst getBBox]
  }
}
foreach first $placed {
  foreach second $placed {
    if {[$first xMax] <= [$second xMin] && [$second xMin] - [$first xMax] < 20 * $dbu} {
      set low [expr {max([$first yMin], [$second yMin])}]
      set high [expr {min([$first yMax], [$second yMax])}]
      if {$high > $low} {
        set blockage [odb::dbBlockage_create $block [$first xMax] $low [$second xMin] $high]
        $blockage setSoft
      }
    }
    if {[$first yMax] <= [$second yMin] && [$second yMin] - [$first yMax] < 20 * $dbu} {
      set low [expr {max([$first xMin], [$second xMin])}]
      set high [expr {min([$first xMax], [$second xMax])}]
      if {$high > $low} {
        set blockage [odb::dbBlockage_create $block $low [$first yMax] $high [$second yMin]]
        $blockage setSoft
      }
    }
  }
}
