# A delay cell ahead of one receive register's clock pin must fail the dn2_rx_clk skew

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set corners slow
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set work $build_dir/report_checks/clock_tree_fault
file mkdir $work
set skew_limit 0.5

# The report reads the stage from the main build and writes its own files under the work folder.
set environment [list BUILD_DIR=$work STAGE=$stage STAGE_DB=$build_dir/pnr/$stage.odb CORNERS=$corners]
if {[info exists ::env(SPEF)]} {
  lappend environment SPEF=$::env(SPEF)
} elseif {[file exists $build_dir/pnr/$stage.spef]} {
  lappend environment SPEF=$build_dir/pnr/$stage.spef
}

# Fault: sg13g2_dlygate4sd3_1 ahead of the latest dn2 receive register, in the session's copy only
set edit {
  set latest ""
  foreach pin [all_registers -clock [get_clocks dn2_rx_clk] -clock_pins] {
    if {![string match u_rx_dn2.* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest_arrival} {
      set latest [get_full_name $pin]
      set latest_arrival $arrival
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $latest]]] getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $latest] \
    -buffer_name fault_delay -net_name fault_delay_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  note "NOTE $corner: fault sg13g2_dlygate4sd3_1 inserted ahead of $latest"
}

# The same report without and with the fault
proc run_report {name environment} {
  global work
  set failed [catch {exec env {*}$environment openroad -no_init -no_splash -exit -threads 4 \
    -log $work/$name.log scripts/clock_tree_report.tcl > /dev/null 2>@1}]
  set in [open $work/$name.log]
  set lines [split [read $in] \n]
  close $in
  return [list $failed $lines]
}

lassign [run_report clean $environment] clean_failed clean_lines
lassign [run_report fault [concat $environment [list CLOCK_TREE_EDIT=$edit]]] fault_failed fault_lines

# Expected: dn2_rx_clk within its skew limit before, over it after, at every corner
set missed 0
foreach corner $corners {
  set before [lsearch -inline -regexp $clean_lines "^(PASS|FAIL) dn2_rx_clk $corner:"]
  set after [lsearch -inline -regexp $fault_lines "^(PASS|FAIL) dn2_rx_clk $corner:"]
  set inserted [lsearch -inline -regexp $fault_lines "^NOTE $corner: fault "]
  set skew_before ""
  set skew_after ""
  regexp { skew ([0-9.]+) ns} $before -> skew_before
  regexp { skew ([0-9.]+) ns} $after -> skew_after
  puts "before: $before"
  puts "after:  $after"
  if {$skew_before eq "" || $skew_after eq "" || $inserted eq ""} {
    puts "MISSED $corner: the dn2_rx_clk line or the fault's note is missing, see $work/clean.log and $work/fault.log"
    incr missed
  } elseif {$skew_before > $skew_limit} {
    puts "MISSED $corner: dn2_rx_clk skew is already $skew_before ns without the fault"
    incr missed
  } elseif {![string match FAIL* $after] || $skew_after <= $skew_limit} {
    puts "MISSED $corner: dn2_rx_clk skew $skew_after ns with the fault, and the line did not fail"
    incr missed
  } else {
    puts [format "caught %s: dn2_rx_clk skew %.3f -> %.3f ns (limit %.2f)" $corner $skew_before $skew_after $skew_limit]
  }
}
set verdict [lsearch -inline $fault_lines "CLOCK TREES FAIL"]
if {!$missed && $fault_failed && $verdict ne ""} {
  puts "CLOCK TREE FAULT TEST PASS"
  exit 0
}
puts "CLOCK TREE FAULT TEST FAIL: [expr {$fault_failed ? "" : "exit 0 with the fault, "}]$missed corners missed"
exit 1
