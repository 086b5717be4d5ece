# For every register and macro input pin other than SI, SE and clocks, and for every output
# port but scan_out: the registers and input ports in its combinational fan-in, one line a pin,
# into OUT. The cts stage compares these before and after the scan order, which may move scan
# inputs and nothing else (the spares, which drive nothing, stay out).
read_db $::env(ODB)
set block [ord::get_db_block]
proc is_seq {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]}]
}
array set memo {}
proc sources {net} {
  global memo
  set name [$net getName]
  if {[info exists memo($name)]} { return $memo($name) }
  set memo($name) {}
  set result {}
  foreach b [$net getBTerms] { if {[$b getIoType] eq "INPUT"} { lappend result "port:[$b getName]" } }
  foreach t [$net getITerms] {
    if {![$t isOutputSignal]} continue
    set inst [$t getInst]
    if {[is_seq [$inst getMaster]]} { lappend result [$inst getName]; continue }
    foreach it [$inst getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend result {*}[sources [$it getNet]] }
    }
  }
  set result [lsort -unique $result]
  set memo($name) $result
  return $result
}
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_seq $master]} continue
  if {[string match spare_* [$inst getName]]} continue
  foreach t [$inst getITerms] {
    if {![$t isInputSignal] || [$t getNet] eq "NULL"} continue
    set pin [[$t getMTerm] getName]
    if {$pin in {SI SE}} continue
    if {[[$t getNet] getSigType] eq "CLOCK"} continue
    puts $out "[$inst getName]/$pin: [sources [$t getNet]]"
  }
}
foreach b [$block getBTerms] {
  if {[$b getIoType] ne "OUTPUT" || [string match scan_out* [$b getName]]} continue
  puts $out "port:[$b getName]: [sources [$b getNet]]"
}
close $out
puts "scan cones: [llength [array names memo]] nets traced, written to $::env(OUT)"
