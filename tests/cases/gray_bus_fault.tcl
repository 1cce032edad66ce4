# One slow Gray pointer bit, planted where the Gray bus report reads, must fail the report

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
set work $build_dir/checks/gray_bus_fault
file delete -force $work
file mkdir $work/clean/pnr $work/fault/pnr

set port u_rx_dn2
set bit 1

proc missed {text} {
  puts "MISSED: $text"
  puts "GRAY BUS FAULT TEST FAIL"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
  if {[string match $port.u_wptr_sync*.u_stage1 [$inst getName]]} { lappend stages [list [$inst getName] $inst] }
}
if {[llength $stages] != 3} {
  missed "[llength $stages] first stages under $port.u_wptr_sync in $database, expected 3"
}
lassign [lindex [lsort -index 0 $stages] $bit] stage1 inst

# The report reads the corners' SPEF of a routed stage and estimates parasitics before routing. The fault
# goes where it reads: into the pointer bit's net in each SPEF, or else into the placement.
set spefs [lmap corner $corners {file normalize $build_dir/pnr/${stage}_$corner.spef}]
set routed [llength [lsearch -all -inline -not [lmap file $spefs {file exists $file}] 0]]
if {$routed && $routed != [llength $corners]} {
  missed "SPEF for only $routed of the corners $corners in $build_dir/pnr"
}

if {$routed} {
  # Fault: the wire of pointer bit 1 into its first stage at 50 times its resistance and 20 times its capacitance
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { missed "$stage1/D has no net" }
  set net_name [$net getName]
  foreach corner $corners spef $spefs {
    file link -symbolic $work/clean/pnr/[file tail $spef] $spef
    if {[catch {exec $python tests/cases/spef_fault.py $spef $work/fault/pnr/[file tail $spef] --net $net_name \
        --resistance 50 --capacitance 20} output]} {
      missed "SPEF of $corner not planted: $output"
    }
    puts $output
  }
} else {
  # Fault: the first stage of bit 1 moved 1,500 um to the west
  file link -symbolic $work/clean/pnr/$stage.odb [file normalize $database]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set moved [expr {max([[$block getCoreArea] xMin], $x - round(1500.0 * $dbu))}]
  $inst setPlacementStatus PLACED
  $inst setLocation $moved $y
  write_db $work/fault/pnr/$stage.odb
  puts [format "planted %s moved %.0f um west in %s" $stage1 [expr {($x - $moved) / double($dbu)}] \
    $work/fault/pnr/$stage.odb]
}

# The plain report on the clean and on the planted files
proc run_report {name environment} {
  global work
  set failed [catch {exec env {*}$environment openroad -no_init -no_splash -exit -threads 4 \
    -log $work/$name.log scripts/gray_bus_report.tcl > /dev/null 2>@1}]
  set lines {}
  if {[file exists $work/$name.log]} {
    set in [open $work/$name.log]
    set lines [split [read $in] \n]
    close $in
  }
  return [list $failed $lines]
}

set environment [list STAGE=$stage CORNERS=$corners]
if {$routed} { lappend environment STAGE_DB=$database }
lassign [run_report clean [concat [list BUILD_DIR=$work/clean] $environment]] clean_failed clean_lines
lassign [run_report fault [concat [list BUILD_DIR=$work/fault] $environment]] fault_failed fault_lines

# Expected: the port's bus lines pass before at every corner and fail after at one corner at least, with every
# bus measured. Before routing the move is bounded by the core's edge, which at the fast corner can leave the
# spread just under its limit.
set missed 0
set caught 0
foreach corner $corners {
  set before [lsearch -inline -regexp $clean_lines "^(PASS|FAIL) $port $corner bus:"]
  set after [lsearch -inline -regexp $fault_lines "^(PASS|FAIL) $port $corner bus:"]
  puts "before: $before"
  puts "after:  $after"
  if {![string match PASS* $before]} {
    puts "MISSED $corner: the $port bus line does not pass without the fault, see $work/clean.log"
    incr missed
  } elseif {![string match FAIL* $after]} {
    puts "still passing at $corner with the fault"
  } else {
    puts "caught $port $corner"
    incr caught
  }
}
if {!$caught} {
  puts "MISSED: the $port bus line fails at no corner with the fault, see $work/fault.log"
  incr missed
}
set unmeasured [lsearch -all -inline -regexp $fault_lines {cannot measure}]
set others [lsearch -all -inline -regexp $fault_lines "^FAIL (?!$port )"]
set verdict [lsearch -inline -regexp $fault_lines {^GRAY BUS FAIL}]
foreach line $others { puts "  other: $line" }
if {!$missed && !$clean_failed && $fault_failed && $verdict ne "" && ![llength $unmeasured]} {
  puts "stated: $verdict"
  puts "GRAY BUS FAULT TEST PASS"
  exit 0
}
puts "MISSED: clean report exit [expr {$clean_failed ? "non-zero" : "zero"}], planted report exit\
 [expr {$fault_failed ? "non-zero" : "zero"}], [llength $unmeasured] lines not measured, verdict \"$verdict\""
puts "GRAY BUS FAULT TEST FAIL"
exit 1
