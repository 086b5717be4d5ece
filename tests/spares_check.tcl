read_db $::env(SPARES_ODB)
if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
  source $::env(SPARES_CASE)
}
source [file join [file dirname [info script]] .. flow spares_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  [string trimright $message]"
  } else {
    puts "FAIL  [string trimright $message]"
    incr failures
  }
}
proc some {names} {
  return [expr {[llength $names] > 0 ? "([join [lrange [lsort $names] 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])" : ""}]
}

# positions written when the spares were fixed
set listed [dict create]
set file [open $::env(SPARES_LIST)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    puts "FAIL  unreadable line in $::env(SPARES_LIST): $line"
    exit 1
  }
  dict set listed [lindex $line 0] [lrange $line 1 end]
}
close $file
check {[dict size $listed] > 0} "[dict size $listed] spares in the list of fixed positions"

set missing {}
set moved {}
set loose {}
dict for {name entry} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] x y
  set found [list [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] \
    [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]]
  if {$found ne $entry} {
    lappend moved $name
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose $name
  }
}
set unlisted [lmap inst [spare_instances] {expr {[dict exists $listed [$inst getName]] ? [continue] : [$inst getName]}}]
check {[llength $missing] == 0} "[llength $missing] spares missing [some $missing]"
check {[llength $moved] == 0} "[llength $moved] spares moved or changed since they were fixed [some $moved]"
check {[llength $loose] == 0} "[llength $loose] spares no longer fixed [some $loose]"
check {[llength $unlisted] == 0} "[llength $unlisted] spares not in the list [some $unlisted]"

# count and area from the cell sizes
set area 0.0
foreach inst [spare_instances] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d cells, %.2f um2" [llength [spare_instances]] $area]

# group contents
set contents [dict create]
foreach inst [spare_instances] {
  dict lappend contents [spare_group_of [$inst getName]] [[$inst getMaster] getName]
}
set expected [list $spare_tie]
foreach {kind master count} $spare_group {
  lappend expected {*}[lrepeat $count $master]
}
set expected [lsort $expected]
set incomplete [dict keys [dict filter $contents script {group masters} {expr {[lsort $masters] ne $expected}}]]
check {[llength $incomplete] == 0} "[dict size $contents] groups of [llength $expected] cells, [llength $incomplete] incomplete [some $incomplete]"

# every input on its own group's tie net, driven by the tie cell alone; every output open
set untied {}
set driven {}
set touchable {}
foreach inst [spare_instances] {
  set name [$inst getName]
  set group [spare_group_of $name]
  set tie_cell spare_${group}_tie
  if {$name ne $tie_cell && [spare_kind $name] ne "flop" && ![$inst isDoNotTouch]} {
    lappend touchable $name
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin "$name/[[$term getMTerm] getName]"
    set net [$term getNet]
    if {[$term isInputSignal]} {
      set tied [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net isDoNotTouch]}]
      if {$tied} {
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[spare_group_of $other_name] ne $group} {
            set tied 0
          } elseif {[$other isOutputSignal] && ($other_name ne $tie_cell \
            || [[[$other getInst] getMaster] getName] ne $spare_tie)} {
            set tied 0
          }
        }
      }
      set tie [$block findInst $tie_cell]
      if {$tie eq "NULL" || $net eq "NULL" || [lsearch -exact [lmap other [$net getITerms] {$other getInst}] $tie] < 0} {
        set tied 0
      }
      if {!$tied} {
        lappend untied $pin
      }
    } elseif {$name ne $tie_cell && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        lappend driven $pin
      }
    }
  }
}
check {[llength $untied] == 0} "[llength $untied] spare inputs off their group's tie net [some $untied]"
check {[llength $driven] == 0} "[llength $driven] spare outputs connected [some $driven]"
check {[llength $touchable] == 0} "[llength $touchable] spare gates not don't-touch [some $touchable]"

# reach of each kind
lassign [spare_coverage] worst failing
foreach kind $spare_kinds {
  set points [llength [lsearch -all -index 2 -exact $failing $kind]]
  check {$points == 0} [format "coverage of %s: worst %.2f um, %d lattice points beyond %.1f um" \
    $kind [dict get $worst $kind] $points [expr {$spare_reach - $spare_step}]]
}

if {$failures > 0} {
  puts "spare check: $failures failed"
  exit 1
}
puts "spare check: all passed"
