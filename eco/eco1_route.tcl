# change 1: detailed routing of the changed nets and fill, as the release's route and fill steps
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb eco1_0_release.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Nets that the hold repair made have neither wires nor guides. Each is marked changed in the
# router's incremental mode, by taking a pin off and putting it back, and is routed globally.
global_route -start_incremental
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
      || [llength [$net getGuides]] > 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr unrouted
}
global_route -end_incremental
puts "eco: $unrouted nets routed globally"

set arguments ""
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched. That net loses its wires too, and the router runs again, up to four times.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt {*}$arguments -verbose 1} message]} {
    break
  }
  set pins {}
  if {[file exists $log]} {
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: wires of [$net getName] removed for pin $pin"
    }
  }
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
