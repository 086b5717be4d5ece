set block [ord::get_db_block]

# every load of scan_en back on the port's own net, its buffers removed
set port_net [[$block findBTerm scan_en] getNet]
set loads {}
set buffers {}
set queue [list $port_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend loads $term
    }
  }
}
foreach inst $buffers {
  $inst setDoNotTouch 0
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach term [$net getITerms] {
    $term disconnect
  }
  odb::dbNet_destroy $net
}
foreach term $loads {
  $term connect $port_net
}
puts "damaged: [llength $loads] loads of scan_en on its port net, [llength $buffers] buffers removed"
