# Faults planted in copies of the layout must each fail the spare report

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $build_dir/pnr/$stage.odb
if {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""} { set database $::env(SPARE_DB) }
set work $build_dir/checks/spare_fault
file mkdir $work

proc spare_report {path} {
  set failed [catch {exec env SPARE_DB=$path REPORT=[file rootname $path].txt \
    openroad -no_init -no_splash -exit -threads 4 scripts/spare_report.tcl 2>@1} output]
  return [list $failed $output]
}

# The report must pass on the layout as it is, or a fault shows nothing.
lassign [spare_report $database] failed output
if {$failed} {
  puts "MISSED: the report already fails on $database"
  puts [join [lsearch -all -inline -regexp [split $output \n] {^FAIL }] \n]
  puts "SPARE FAULT TEST FAIL"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group 12
set centre_x 0.0
set centre_y 0.0
set members {}
foreach inst [$block getInsts] {
  if {![string match spare_${group}_* [$inst getName]]} continue
  lappend members $inst
  lassign [$inst getLocation] x y
  set centre_x [expr {$centre_x + $x}]
  set centre_y [expr {$centre_y + $y}]
}
set centre_x [expr {$centre_x / [llength $members]}]
set centre_y [expr {$centre_y / [llength $members]}]

# Fault: every reset net near group 12 filled to the fanout limit with extra loads
proc near {net} {
  global centre_x centre_y dbu
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < 300 * $dbu} { return 1 }
  }
  return 0
}

set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set added 0
set filled 0
set extra_loads {}
foreach net [$block getNets] {
  set loads 0
  set reset 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { set reset 1 }
  }
  if {!$reset || $loads >= 8 || $driver eq "" || ![near $net]} continue
  incr filled
  for {} {$loads < 8} {incr loads} {
    set load [odb::dbInst_create $block $buffer fault_load_$added]
    $load setLocation {*}[$driver getLocation]
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    lappend extra_loads $load
    incr added
  }
}
write_db $work/$stage.odb
puts "planted $added extra loads on $filled reset nets near spare_$group in $work/$stage.odb"

# Fault: group 12 removed, in a second copy without the extra loads
foreach load $extra_loads { odb::dbInst_destroy $load }
foreach inst $members {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[string match spare_${group}_* [$net getName]]} { odb::dbNet_destroy $net }
}
write_db $work/group_removed.odb
puts "planted spare_$group removed in $work/group_removed.odb"

# Expected failures, each alone in its copy
set expected [list $stage.odb "spare_$group: no reset net" group_removed.odb "groups: 31"]
set missed 0
foreach {copy item} $expected {
  lassign [spare_report $work/$copy] failed output
  set caught [regexp -line "^FAIL $item.*$" $output line]
  set verdict [regexp -line {^SPARE REPORT FAIL} $output]
  if {$failed && $caught && $verdict} {
    puts "caught $copy: $line"
  } else {
    puts "MISSED $copy: exit [expr {$failed ? "non-zero" : "zero"}], item \"$item\" failed $caught"
    incr missed
  }
}

if {$missed} {
  puts "SPARE FAULT TEST FAIL: $missed faults missed"
  exit 1
}
puts "SPARE FAULT TEST PASS"
