# Idle and full-load power at each corner, from the workload's gate-level activity

source flow/common.tcl

set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $pnr_dir/$stage.odb
if {[info exists ::env(STAGE_DB)]} { set database $::env(STAGE_DB) }
set spef $pnr_dir/$stage.spef
if {[info exists ::env(SPEF)]} { set spef $::env(SPEF) }
set activity_dir $build_dir/gatesim
set vcds [dict create load $activity_dir/workload_load.vcd idle $activity_dir/workload_idle.vcd]
if {[info exists ::env(LOAD_VCD)]} { dict set vcds load $::env(LOAD_VCD) }
if {[info exists ::env(IDLE_VCD)]} { dict set vcds idle $::env(IDLE_VCD) }
set windows_file $activity_dir/workload_windows.txt
if {[info exists ::env(WINDOWS)]} { set windows_file $::env(WINDOWS) }
set scope hub_repeater_tt_tb/dut
if {[info exists ::env(VCD_SCOPE)]} { set scope $::env(VCD_SCOPE) }
set corners {slow typ fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }

# Liberty of each corner. The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Limits: the specification's idle share, checked at the typical corner as the specification measures it, and the
# share of pins that must take their activity from the VCD.
# The VCD is written from the same netlist, so nearly every pin is in it. A missing pin gets the default
# activity, and the clock tree's cells alone are about 5% of the pins, so a lower share can hide them.
set ratio_limit 15.0
set ratio_corner typ
set annotation_limit 99.0

set lines {}
set failures 0

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc verdict {passed line} {
  global failures
  if {!$passed} { incr failures }
  note "[expr {$passed ? "PASS" : "FAIL"}] $line"
}

# First and last time stamp of a VCD file, in ns
proc vcd_span {file} {
  set in [open $file]
  set unit ""
  set header ""
  set first ""
  while {[gets $in line] >= 0} {
    if {$first eq "" && [string match {$enddefinitions*} [string trim $line]]} { set first pending }
    if {$first eq ""} {
      append header " $line"
      continue
    }
    if {[regexp {^#(\d+)} $line -> time]} {
      set first $time
      break
    }
  }
  seek $in [expr {max(0, [file size $file] - 65536)}] start
  set last ""
  foreach line [split [read $in] \n] {
    if {[regexp {^#(\d+)$} $line -> time]} { set last $time }
  }
  close $in
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    error "no timescale in its header"
  }
  if {$first eq "" || $first eq "pending" || $last eq ""} { error "no time stamps" }
  set scale [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
  return [list [expr {$first * $scale}] [expr {$last * $scale}]]
}

proc report_end {} {
  global lines failures report_dir stage
  note [expr {$failures ? "POWER FAIL" : "POWER PASS"}]
  set out [open $report_dir/power_$stage.txt w]
  puts $out [join $lines \n]
  close $out
  exit [expr {$failures ? 1 : 0}]
}

# All corners and windows
# Each corner and window gets its own session, so that no pin keeps an activity from the other file and
# no corner's views mix with another's.
if {![info exists ::env(WINDOW)]} {
  note "NOTE idle and full-load power, stage $stage ($database), parasitics $spef, corners $corners"

  # Corners
  foreach corner $corners {
    if {![dict exists $cell_views $corner]} { verdict 0 "corners: unknown corner \"$corner\"" }
  }
  if {$ratio_corner ni $corners} {
    verdict 0 "corners: the idle limit is checked at the $ratio_corner corner, which \"$corners\" leaves out"
  }

  # Window times against the VCD files
  set windows [dict create]
  if {![file exists $windows_file]} {
    verdict 0 "windows: $windows_file not found"
  } else {
    set in [open $windows_file]
    foreach line [split [read $in] \n] {
      if {[regexp {^(load|idle)_(start|end)_ns ([0-9.]+)$} $line -> window edge time]} {
        dict set windows $window $edge $time
      } elseif {[string trim $line] ne ""} {
        verdict 0 "windows: unparsed line \"$line\" in $windows_file"
      }
    }
    close $in
  }
  dict for {window vcd} $vcds {
    if {![dict exists $windows $window start] || ![dict exists $windows $window end]} {
      verdict 0 "$window: no ${window}_start_ns and ${window}_end_ns in $windows_file"
      continue
    }
    set start [dict get $windows $window start]
    set end [dict get $windows $window end]
    if {![file exists $vcd]} {
      verdict 0 "$window: $vcd not found"
      continue
    }
    if {[catch {vcd_span $vcd} span]} {
      verdict 0 "$window: $vcd cannot be read, $span"
      continue
    }
    lassign $span first last
    # The VCD may begin and end on the core clock's edge next to the window's, so 10 ns are allowed.
    verdict [expr {abs($first - $start) <= 10.0 && abs($last - $end) <= 10.0}] \
      [format "%s window: %.1f to %.1f ns, %s spans %.1f to %.1f ns" $window $start $end $vcd $first $last]
  }
  if {$failures} { report_end }

  # Sessions
  set results [dict create]
  foreach corner $corners {
    dict for {window vcd} $vcds {
      set log $report_dir/power_${stage}_${corner}_$window.log
      file delete $log
      set status [catch {exec env CORNER=$corner WINDOW=$window timeout 3000 openroad -no_init -no_splash -exit -threads 4 \
        -log $log [info script] > /dev/null 2>@1}]
      set result ""
      if {[file exists $log]} {
        set in [open $log]
        foreach line [split [read $in] \n] {
          if {[regexp {^(PASS|FAIL|NOTE) } $line]} { note $line }
          if {[regexp {^Error} $line]} { note "FAIL $corner $window: $line" }
          if {[regexp "^NOTE $corner $window: standard cells (\\S+) mW, leakage (\\S+) mW, 7 SRAMs (\\S+) mW, total (\\S+) mW" \
                $line -> cells leakage sram_power total]} {
            dict set results $corner $window [list $cells $leakage $sram_power $total]
          }
          regexp "^POWER $corner $window (PASS|FAIL)" $line -> result
        }
        close $in
      }
      if {$result eq "FAIL"} {
        incr failures
      } elseif {$result ne "PASS" || $status} {
        verdict 0 "$corner $window: session ended without a verdict or with an error, see $log"
      }
    }
  }

  # Figures by corner
  set table [list [format "%-6s %-6s %12s %12s %12s %12s" corner window cells_mW leakage_mW srams_mW total_mW]]
  foreach corner $corners {
    foreach window {load idle} {
      if {[dict exists $results $corner $window]} {
        lappend table [format "%-6s %-6s %12.4f %12.4f %12.4f %12.4f" $corner $window {*}[dict get $results $corner $window]]
      }
    }
    if {$corner ne $ratio_corner && [dict exists $results $corner load] && [dict exists $results $corner idle]} {
      set load [lindex [dict get $results $corner load] 0]
      set idle [lindex [dict get $results $corner idle] 0]
      if {$load > 0} {
        note [format "NOTE %s corner, idle/full load: %.3f mW / %.3f mW = %.1f%%, not held to the limit" \
          $corner $idle $load [expr {100.0 * $idle / $load}]]
      }
    }
  }
  lappend lines {*}$table

  # Idle limit
  if {$failures} {
    note "NOTE idle/full load: no ratio, since a session failed"
  } elseif {![dict exists $results $ratio_corner load] || ![dict exists $results $ratio_corner idle] || \
            [lindex [dict get $results $ratio_corner load] 0] <= 0} {
    verdict 0 "idle/full load: no standard-cell power for both windows at the $ratio_corner corner ($results)"
  } else {
    set load [lindex [dict get $results $ratio_corner load] 0]
    set idle [lindex [dict get $results $ratio_corner idle] 0]
    set ratio [expr {100.0 * $idle / $load}]
    verdict [expr {$ratio <= $ratio_limit}] \
      [format "idle/full load: %.3f mW / %.3f mW = %.1f%% (limit %.0f%%, %s corner)" $idle $load $ratio $ratio_limit \
        [string map {typ typical} $ratio_corner]]
  }
  report_end
}

proc finish {} {
  global failures corner window
  note [expr {$failures ? "POWER $corner $window FAIL" : "POWER $corner $window PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# One corner and window
set corner $::env(CORNER)
set window $::env(WINDOW)
set vcd [dict get $vcds $window]
foreach {file what} [list $database database $spef parasitics $vcd activity] {
  if {![file exists $file]} {
    verdict 0 "$corner $window: $what $file not found"
    finish
  }
}

# Every corner reads the nominal SPEF. The 12% wire capacitance of the timing corners is a margin for
# timing, not an expected value.
read_liberty $platform_dir/lib/[dict get $cell_views $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  verdict 0 "$corner $window: unparsed parasitic annotation report \"$text\""
  finish
}
note "NOTE $corner $window: $database with $spef, $unannotated drivers without parasitics"

read_vcd -scope $scope $vcd

# Share of pins annotated
# A pin that the VCD misses gets the default activity, which would set the ratio instead of the workload.
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
set counts [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  } elseif {[string trim $line] ne ""} {
    verdict 0 "$corner $window: unparsed activity annotation line \"$line\""
    finish
  }
}
set pins [tcl::mathfunc::max 1 [tcl::mathop::+ 0 {*}[dict values $counts]]]
set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
set share [expr {100.0 * $annotated / $pins}]
verdict [expr {$share >= $annotation_limit}] [format "%s %s activity: %d of %d pins from %s (%.1f%%, limit %.0f%%), by source %s" \
  $corner $window $annotated $pins $vcd $share $annotation_limit $counts]

# Power
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] - - leakage total
set macros [macro_instances]
if {[llength $macros] != 7} {
  verdict 0 "$corner $window: [llength $macros] SRAM macros, expected 7"
  finish
}
set sram_power 0.0
set sram_leakage 0.0
foreach inst $macros {
  lassign [sta::instance_power [get_cells [$inst getName]] $scene] - - macro_leakage macro_total
  set sram_power [expr {$sram_power + $macro_total}]
  set sram_leakage [expr {$sram_leakage + $macro_leakage}]
}
set report $report_dir/power_${stage}_${corner}_$window.txt
report_power > $report
report_power -instances [get_cells [lmap inst $macros {$inst getName}]] >> $report
set cells [expr {$total - $sram_power}]
note [format "NOTE %s %s: standard cells %.4f mW, leakage %.4f mW, 7 SRAMs %.4f mW, total %.4f mW, report %s" \
  $corner $window [expr {$cells * 1e3}] [expr {($leakage - $sram_leakage) * 1e3}] [expr {$sram_power * 1e3}] \
  [expr {$total * 1e3}] $report]

finish
