global detached_pins

# clock wires on M5 and above
set_wire_rc -clock -layer M5

# The placer pulls the bypass muxes to the middle of their clock's registers, and the tree
# builder moves them there too, which puts a long wire on the divider outputs and on the
# root net. They go back beside the divider, locked, and each divided clock gets a trunk
# from there once its tree stands.
set block [ord::get_db_block]
foreach {divider bypass} {divider_h u_h_mux divider_q u_q_mux} {
  set register [$block findInst u_clock_gen/u_$divider/u_flop]
  set mux [$block findInst u_clock_gen/$bypass/u_and_or]
  lassign [$register getLocation] x y
  $mux setOrient [$register getOrient]
  $mux setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
  $mux setPlacementStatus LOCKED
  puts "moved [$mux getName] beside [$register getName]"
}

# The macro clock pins would otherwise go on a macro tree of their own, balanced apart from
# the registers, and the divider and the bypass muxes' test inputs would be balanced against
# the clk_ln registers. They leave the tree builder's nets here and are connected again
# once the trees stand.
set detached_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set divider [string match {u_clock_gen/u_divider_[hq]/u_flop} $name]
  set bypass [string match {u_clock_gen/u_[hq]_mux/u_and_or} $name]
  set macro [[$inst getMaster] isBlock]
  if {!$divider && !$bypass && !$macro} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {($divider && $pin eq "CLK") || ($bypass && $pin eq "B1") || ($macro && [string match *clk $pin])} {
      lappend detached_pins [list $name $pin [$net getName] [expr {$macro ? "macro" : "root"}]]
      $iterm disconnect
    }
  }
}

foreach entry $detached_pins {
  puts "detached [join $entry { }]"
}
if {[llength $detached_pins] != 2 + 2 + 24} {
  error "expected 28 pins off the clock nets, found [llength $detached_pins]"
}
