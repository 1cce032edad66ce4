# Placed timing at the slow corner, in one mode

source flow/common.tcl
set mode $::env(MODE)
load_stage 4_place constraints/$mode.sdc
estimate_parasitics -placement

set prefix $report_dir/placed_$mode

# Constraint coverage
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $prefix.check.txt
# These checks print nothing when they pass, so any line counts, and a line without a count counts as one.
# Spare flops have their clock pins tied, so they are unclocked by design. Their pins are not counted, nor
# is a warning that lists nothing else.
set problems 0
set lines 0
set listed 0
set spares 0
set check [open $prefix.check.txt]
while {[gets $check line] >= 0} {
  if {[regexp {^\s*spare_[0-9]+_flop_[0-9]+/CLK$} $line]} {
    incr problems -1
    if {[incr spares] == $listed} { incr lines -1 }
    continue
  }
  if {[string trim $line] ne ""} { incr lines }
  if {[regexp {^Warning: There (?:is|are) (\d+)} $line -> count]} {
    incr problems $count
    set listed $count
    set spares 0
  }
}
close $check
if {$lines && !$problems} { set problems $lines }

# Slack
report_tns > $prefix.txt
report_wns >> $prefix.txt
report_worst_slack -max >> $prefix.txt
report_worst_slack -min >> $prefix.txt
report_checks -path_delay max -group_path_count 1 -format end >> $prefix.txt
report_checks -path_delay min -group_path_count 1 -format end >> $prefix.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $prefix.txt
report_checks -path_delay min -group_path_count 1 >> $prefix.txt

# Violations by unit pair
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first . $name] < 0} { return [lindex [split $name /] 0] }
  return [lindex [split $name .] 0]
}

proc classes {side} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {[dict exists $found $key]} {
      lassign [dict get $found $key] count worst
      dict set found $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set found $key [list 1 $slack]
    }
  }
  set lines {}
  dict for {key value} $found { lappend lines [list {*}$value $key] }
  return [lsort -real -index 1 $lines]
}

set summary [open $prefix.classes.txt w]
foreach side {max min} {
  puts $summary "$side: endpoints, worst slack (ns), start unit -> end unit"
  foreach line [classes $side] {
    lassign $line count worst key
    puts $summary [format "  %5d %8.3f  %s" $count $worst $key]
  }
}
close $summary

set line [format "%-6s setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns, TNS %.2f ns; unconstrained or unclocked %d" \
  $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] $problems]
set out [open $prefix.summary.txt w]
puts $out $line
close $out
puts $line

if {$problems} { error "check_setup found $problems unconstrained endpoints, unclocked registers or loops in $mode mode" }
