# Shift mode holds scan_en at 1 (constraints/shift.sdc). The steering unit's clock gates take
# scan_en on their SE pins, and with the case value there OpenSTA gives the registers behind
# those gates no setup or hold check: on run respin2's final database 1,344 SI pins of the
# steering unit stood untimed in shift, among them the first flops of chains 9 and 10 and the
# last of chain 8. This moves the value from the port to the SE pins of the scan flops, which
# is what the port's 1 sets there, and leaves the gates' SE pins free, so the gates pass the
# clock as they do with SE at 1. The spare flops' SE pins are tied low and stay out.
# Used for timing and models only; the signed-off SDC is unchanged.
proc shift_case_on_scan_flops {} {
  set flop_se {}
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDF* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
      lappend flop_se $pin
    }
  }
  if {[llength $flop_se] == 0} {
    error "shift case: no scan flop SE pin found"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_se
  puts "shift case: scan_en's 1 moved from the port to [llength $flop_se] scan flop SE pins"
  return [llength $flop_se]
}
