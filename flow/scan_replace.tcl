set block [ord::get_db_block]
set db [ord::get_db]

# the divider and the synchronizers stay plain flops: the divider is bypassed in shift
# and a synchronizer's stages must feed nothing but each other
set keep_patterns {*/divider_* */u_divider_*/u_flop */u_stage0 */u_stage1}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr replaced
}
puts "scan replacement: $replaced flops to SDFH, $kept kept plain"
