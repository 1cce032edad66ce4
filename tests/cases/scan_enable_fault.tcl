# Every scan flop on the scan_en port buffer, as before the tree is built, must fail the scan enable report

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $build_dir/pnr/$stage.odb
if {[info exists ::env(STAGE_DB)]} { set database $::env(STAGE_DB) }
set corners slow
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set work $build_dir/report_checks/scan_enable_fault
file mkdir $work

# The report reads the stage from the main build and writes its own files under the work folder.
set environment [list BUILD_DIR=$work STAGE=$stage STAGE_DB=$database CORNERS=$corners]

# Fault: every SCE pin moved onto the output net of the scan_en port buffer, in the session's copy only
# The moved pins bring no wire with them, so the fault is lighter than a real unbuffered net. It still breaks
# the rule at the slow corner, but at the fast corner it only just meets it, so this case runs at the slow
# corner unless told otherwise.
set edit {
  set block [ord::get_db_block]
  set port_buffer ""
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set port_buffer [$iterm getInst] }
  }
  set root_net [[$port_buffer findITerm X] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] getName] ni $scan_masters} continue
    $enable disconnect
    $enable connect $root_net
    incr moved
  }
  note "NOTE $corner: fault, $moved SCE pins moved onto [$root_net getName]"
}

# The same report without and with the fault
proc run_report {name environment} {
  global work
  set failed [catch {exec env {*}$environment openroad -no_init -no_splash -exit -threads 4 \
    scripts/scan_enable_report.tcl > $work/$name.log 2>@1}]
  set lines {}
  if {[file exists $work/$name.log]} {
    set in [open $work/$name.log]
    set lines [split [read $in] \n]
    close $in
  }
  return [list $failed $lines]
}

lassign [run_report clean $environment] clean_failed clean_lines
lassign [run_report fault [concat $environment [list SCAN_ENABLE_EDIT=$edit]]] fault_failed fault_lines

# Expected: the rule met before, broken after, at every corner
set missed 0
foreach corner $corners {
  set before [lsearch -inline -regexp $clean_lines "^(PASS|FAIL) $corner: worst pin "]
  set after [lsearch -inline -regexp $fault_lines "^(PASS|FAIL) $corner: worst pin "]
  set planted [lsearch -inline -regexp $fault_lines "^NOTE $corner: fault, \[1-9\]"]
  set margin_before ""
  set margin_after ""
  regexp {margin (-?[0-9.]+) ns} $before -> margin_before
  regexp {margin (-?[0-9.]+) ns} $after -> margin_after
  puts "before: $before"
  puts "after:  $after"
  if {$margin_before eq "" || $margin_after eq "" || $planted eq ""} {
    puts "MISSED $corner: the rule's line or the fault's note is missing, see $work/clean.log and $work/fault.log"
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
 faulty report exit [expr {$fault_failed ? "non-zero" : "zero"}] with \"$verdict\""
}
puts "SCAN ENABLE FAULT TEST FAIL"
exit 1
