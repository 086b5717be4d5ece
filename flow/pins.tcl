global block tech dbu die_width die_height
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# spreads ports evenly over a stretch of one edge, each on a track of its layer
proc place_edge_pins {ports edge from to} {
  global block tech dbu die_width die_height
  if {$edge in {west east}} {
    set layer M4
    set size {0.192 0.024}
  } else {
    set layer M5
    set size {0.024 0.192}
  }
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set count [llength $ports]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $pitch}]
    set track [expr {round(($position * $dbu - $origin) / double($step))}]
    set position [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# lanes on the west edge, lane 0 at the top, each beside its own stripe
set stripe [expr {$core_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$core_bottom + $core_height - $lane * $stripe}]
  place_edge_pins [lreverse [bus rx${lane}_data 12]] west \
    [expr {$top - 0.8 * $stripe}] [expr {$top - 0.2 * $stripe}]
}

# lane clock and reset at mid-height, where the clock generator sits
set middle [expr {$core_bottom + $core_height / 2.0}]
place_edge_pins {rst_n clk_ln} west [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# links on the east edge, link A in the north half and link B in the south half
foreach link {a b} low {0.55 0.05} high {0.95 0.45} {
  set ports [concat [bus ds${link}_data 64] [bus ds${link}_keep 8] \
    [list ds${link}_last ds${link}_mark ds${link}_valid ds${link}_ready]]
  set half [expr {[llength $ports] / 2}]
  set ports [concat [lrange $ports 0 [expr {$half - 1}]] \
    [list clk_ds${link} ds${link}_rst_n] [lrange $ports $half end]]
  place_edge_pins $ports east [expr {$core_bottom + $low * $core_height}] \
    [expr {$core_bottom + $high * $core_height}]
}

# status on the north edge and test on the south edge, both in the gap between the
# codeword and chunk buffers
set status_ports [concat st_clk st_irq [bus st_lock 4] [bus st_corr_count 16] \
  [bus st_uncorr_count 16] [bus st_lost_a_count 8] [bus st_lost_b_count 8] \
  [bus st_cfg_error_count 8] [bus st_resync_count 8]]
place_edge_pins $status_ports north [expr {$core_left + 0.44 * $core_width}] \
  [expr {$core_left + 0.55 * $core_width}]

set test_ports [concat test_clk test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
place_edge_pins $test_ports south [expr {$core_left + 0.44 * $core_width}] \
  [expr {$core_left + 0.55 * $core_width}]
