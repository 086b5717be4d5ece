# Damaged database for the scan order's fan-in comparison: the D pin of the first register by
# name moves to the output net of the next register with a QN, the kind of change that the
# scan order made at release 2.0's first build when it cut a chain's end at a shared buffer.
read_db $::env(CONES_IN)
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
set victim [lindex $registers 0]
set source [lindex $registers 1]
set d [$victim findITerm D]
set net [[$source findITerm QN] getNet]
if {$d eq "NULL" || $net eq "NULL"} {
  error "move load: no D pin on [$victim getName] or no QN net on [$source getName]"
}
$d disconnect
$d connect $net
puts "move load: [$victim getName]/D now on [$net getName], the output of [$source getName]"
write_db $::env(CONES_OUT)
