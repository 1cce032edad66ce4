# A slow root net of the scan_en tree, planted in the extracted parasitics, must fail the scan enable report

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $build_dir/pnr/$stage.odb
if {[info exists ::env(STAGE_DB)]} { set database $::env(STAGE_DB) }
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set python python3
if {[info exists ::env(PYTHON_EXE)]} { set python $::env(PYTHON_EXE) }
set work $build_dir/report_checks/scan_enable_fault
file delete -force $work
file mkdir $work/clean/pnr $work/fault/pnr

proc missed {text} {
  puts "MISSED: $text"
  puts "SCAN ENABLE FAULT TEST FAIL"
  exit 1
}

# Output net of the scan_en port buffer
read_db $database
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { missed "no net on port scan_en in $database" }
set port_buffers {}
foreach iterm [[$port getNet] getITerms] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [$iterm getInst] }
}
if {[llength $port_buffers] != 1} { missed "[llength $port_buffers] cells on the scan_en port net, expected its one buffer" }
set root_net ""
foreach iterm [[lindex $port_buffers 0] getITerms] {
  if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
}
if {$root_net eq "" || $root_net eq "NULL"} { missed "the scan_en port buffer drives no net" }
set net_name [$root_net getName]

# Fault: the root net at 400 kohm and 400 fF, in every corner's SPEF
# Totals, not factors, because the root net's own figures follow the layout: at 90 ohm and 3.5 fF, 200 and 40
# times left the tree inside its margin.
# The report reads the SPEF beside the database, so each folder gets a link to the database.
foreach folder {clean fault} {
  file link -symbolic $work/$folder/pnr/$stage.odb [file normalize $database]
}
foreach corner $corners {
  set spef [file normalize [file rootname $database]_$corner.spef]
  if {![file exists $spef]} { missed "$spef not found" }
  file link -symbolic $work/clean/pnr/${stage}_$corner.spef $spef
  if {[catch {exec $python tests/cases/spef_fault.py $spef $work/fault/pnr/${stage}_$corner.spef --net $net_name \
      --total-resistance 400000 --total-capacitance 400} output]} {
    missed "SPEF of $corner not planted: $output"
  }
  puts $output
}

# The plain report on the clean and on the planted files
proc run_report {name} {
  global work stage corners
  set failed [catch {exec env BUILD_DIR=$work/$name STAGE=$stage CORNERS=$corners openroad -no_init -no_splash \
    -exit -threads 4 scripts/scan_enable_report.tcl > $work/$name.log 2>@1}]
  set lines {}
  if {[file exists $work/$name.log]} {
    set in [open $work/$name.log]
    set lines [split [read $in] \n]
    close $in
  }
  return [list $failed $lines]
}

lassign [run_report clean] clean_failed clean_lines
lassign [run_report fault] fault_failed fault_lines

# Expected: the rule met before, broken after, at every corner
set missed 0
foreach corner $corners {
  set before [lsearch -inline -regexp $clean_lines "^(PASS|FAIL) $corner: worst pin "]
  set after [lsearch -inline -regexp $fault_lines "^(PASS|FAIL) $corner: worst pin "]
  set margin_before ""
  set margin_after ""
  regexp {margin (-?[0-9.]+) ns} $before -> margin_before
  regexp {margin (-?[0-9.]+) ns} $after -> margin_after
  puts "before: $before"
  puts "after:  $after"
  if {$margin_before eq "" || $margin_after eq ""} {
    puts "MISSED $corner: no line for the rule, see $work/clean.log and $work/fault.log"
    incr missed
  } elseif {![string match PASS* $before] || $margin_before < 0} {
    puts "MISSED $corner: the rule already fails without the fault (margin $margin_before ns)"
    incr missed
  } elseif {![string match FAIL* $after] || $margin_after >= 0} {
    puts "MISSED $corner: margin $margin_after ns with the fault, and the line did not fail"
    incr missed
  } else {
    puts [format "caught %s: margin %.3f -> %.3f ns" $corner $margin_before $margin_after]
  }
}
set verdict [lsearch -inline -regexp $fault_lines {^SCAN ENABLE FAIL: }]
set clean_verdict [lsearch -inline -regexp $clean_lines {^SCAN ENABLE PASS$}]
if {!$missed && !$clean_failed && $clean_verdict ne "" && $fault_failed && $verdict ne ""} {
  puts "stated: $verdict"
  puts "SCAN ENABLE FAULT TEST PASS"
  exit 0
}
if {!$missed} {
  puts "MISSED: clean report exit [expr {$clean_failed ? "non-zero" : "zero"}] with \"$clean_verdict\",\
 planted report exit [expr {$fault_failed ? "non-zero" : "zero"}] with \"$verdict\""
}
puts "SCAN ENABLE FAULT TEST FAIL"
exit 1
