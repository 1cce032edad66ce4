# One slow leaf of the dn2 receive tree, planted in the extracted parasitics, must fail the dn2_rx_clk skew

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $build_dir/pnr/$stage.odb
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set python python3
if {[info exists ::env(PYTHON_EXE)]} { set python $::env(PYTHON_EXE) }
set work $build_dir/report_checks/clock_tree_fault
file delete -force $work
file mkdir $work/clean/pnr $work/fault/pnr
set skew_limit 0.5

proc missed {text} {
  puts "MISSED: $text"
  puts "CLOCK TREE FAULT TEST FAIL"
  exit 1
}

# Leaf net of the dn2 receive reset synchronizer
set sink u_rx_dn2.u_rx_reset_sync.u_stage1
read_db $database
set inst [[ord::get_db_block] findInst $sink]
if {$inst eq "NULL"} { missed "no instance $sink in $database" }
set net [[$inst findITerm CLK] getNet]
if {$net eq "NULL"} { missed "$sink/CLK has no net" }
set net_name [$net getName]

# Fault: that leaf at 400 times its resistance and 20 times its capacitance, in every SPEF that the report reads
# The report takes the stage's SPEF for each corner from its own build folder, or one SPEF for all when given.
if {[info exists ::env(SPEF)]} {
  set spefs [list [file normalize $::env(SPEF)]]
} else {
  set spefs [lmap corner $corners {file normalize $build_dir/pnr/${stage}_$corner.spef}]
}
foreach spef $spefs {
  if {![file exists $spef]} { missed "$spef not found" }
  file link -symbolic $work/clean/pnr/[file tail $spef] $spef
  if {[catch {exec $python tests/cases/spef_fault.py $spef $work/fault/pnr/[file tail $spef] --net $net_name \
      --resistance 400 --capacitance 20} output]} {
    missed "$spef not planted: $output"
  }
  puts $output
}

# The plain report on the clean and on the planted files
proc run_report {name environment} {
  global work
  set failed [catch {exec env {*}$environment openroad -no_init -no_splash -exit -threads 4 \
    -log $work/$name.log scripts/clock_tree_report.tcl > /dev/null 2>@1}]
  set lines {}
  if {[file exists $work/$name.log]} {
    set in [open $work/$name.log]
    set lines [split [read $in] \n]
    close $in
  }
  return [list $failed $lines]
}

set environment [list STAGE=$stage STAGE_DB=$database CORNERS=$corners]
set clean_environment [concat [list BUILD_DIR=$work/clean] $environment]
set fault_environment [concat [list BUILD_DIR=$work/fault] $environment]
if {[info exists ::env(SPEF)]} {
  lappend clean_environment SPEF=$work/clean/pnr/[file tail [lindex $spefs 0]]
  lappend fault_environment SPEF=$work/fault/pnr/[file tail [lindex $spefs 0]]
}
lassign [run_report clean $clean_environment] clean_failed clean_lines
lassign [run_report fault $fault_environment] fault_failed fault_lines

# Expected: dn2_rx_clk within its skew limit before, over it after, at every corner
set missed 0
foreach corner $corners {
  set before [lsearch -inline -regexp $clean_lines "^(PASS|FAIL) dn2_rx_clk $corner:"]
  set after [lsearch -inline -regexp $fault_lines "^(PASS|FAIL) dn2_rx_clk $corner:"]
  set skew_before ""
  set skew_after ""
  regexp { skew ([0-9.]+) ns} $before -> skew_before
  regexp { skew ([0-9.]+) ns} $after -> skew_after
  puts "before: $before"
  puts "after:  $after"
  if {$skew_before eq "" || $skew_after eq ""} {
    puts "MISSED $corner: no dn2_rx_clk line, see $work/clean.log and $work/fault.log"
    incr missed
  } elseif {![string match PASS* $before]} {
    puts "MISSED $corner: dn2_rx_clk fails without the fault (skew $skew_before ns)"
    incr missed
  } elseif {![string match FAIL* $after] || $skew_after <= $skew_limit} {
    puts "MISSED $corner: dn2_rx_clk skew $skew_after ns with the fault, and the line did not fail on it"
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
