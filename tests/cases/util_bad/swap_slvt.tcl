set db [ord::get_db]
set swapped 0

# every RVT logic cell moved to its SLVT twin, in memory only; the scan_en tree's buffers
# are dont-touch, and odb refuses to change their master
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
