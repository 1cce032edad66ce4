# Scan enable tree in shift mode, one corner a session

source flow/common.tcl

set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $pnr_dir/$stage.odb
if {[info exists ::env(STAGE_DB)]} { set database $::env(STAGE_DB) }
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }

set lines {}
set failures {}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc verdict {passed line} {
  global failures
  if {!$passed} { lappend failures $line }
  note "[expr {$passed ? "PASS" : "FAIL"}] $line"
}

# Both corners
if {![info exists ::env(CORNER)]} {
  note "NOTE scan enable tree, stage $stage ($database), corners $corners"
  if {![llength $corners]} { verdict 0 "no corners given" }
  set details {}
  foreach corner $corners {
    set log $report_dir/scan_enable_${stage}_$corner.log
    set detail $report_dir/scan_enable_${stage}_$corner.txt
    file delete -force $log $detail
    set status [catch {exec env CORNER=$corner timeout 1800 openroad -no_init -no_splash -exit -threads 4 \
      [info script] > $log 2>@1}]
    set result ""
    set before [llength $failures]
    if {[file exists $log]} {
      set in [open $log]
      foreach line [split [read $in] \n] {
        if {[regexp {^(PASS|NOTE) } $line]} { note $line }
        if {[regexp {^FAIL (.*)$} $line -> text]} { verdict 0 $text }
        if {[regexp {^Error} $line]} { verdict 0 "$corner: $line" }
        regexp "^SCAN ENABLE $corner (PASS|FAIL)" $line -> result
      }
      close $in
    }
    if {$result eq "" || ($status && $result eq "PASS") || ($result eq "FAIL" && [llength $failures] == $before)} {
      verdict 0 "$corner: session ended without a verdict or with an error, see $log"
    }
    if {[file exists $detail]} { lappend details $detail }
  }

  if {[llength $failures] > 1} {
    set result "SCAN ENABLE FAIL: [lindex $failures 0] (and [expr {[llength $failures] - 1}] more)"
  } elseif {[llength $failures]} {
    set result "SCAN ENABLE FAIL: [lindex $failures 0]"
  } else {
    set result "SCAN ENABLE PASS"
  }
  lappend lines $result
  set out [open $report_dir/scan_enable_$stage.txt w]
  puts $out [join $lines \n]
  foreach detail $details {
    set in [open $detail]
    puts $out "\n[read -nonewline $in]"
    close $in
  }
  close $out
  puts $result
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc finish {} {
  global failures corner
  note [expr {[llength $failures] ? "SCAN ENABLE $corner FAIL" : "SCAN ENABLE $corner PASS"}]
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e3}]
}

# Nets from the scan_en port through buffers and inverters, as {net driver level loads}, and the pins
# where the tree ends
proc enable_tree {} {
  set bterm [[ord::get_db_block] findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port scan_en" }
  set queue [list [list [get_nets [[$bterm getNet] getName]] [get_ports scan_en] 0]]
  set nets {}
  set leaves {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver level
    set name [get_full_name $net]
    if {[dict exists $seen $name]} { error "net $name is reached twice from scan_en" }
    dict set seen $name 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend nets [list $net $driver $level [llength $loads]]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] ne "input"} { lappend leaves [list $port port] }
    }
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        lappend leaves [list $load pin]
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next eq ""} { error "[get_full_name $output] in the scan_en tree drives no net" }
      lappend queue [list $next $output [expr {$level + 1}]]
    }
  }
  return [list $nets $leaves]
}

# Views of one corner
set corner $::env(CORNER)
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_libraries $corner]} {
  verdict 0 "$corner: no libraries known for this corner"
  finish
}
define_corners $corner
read_liberty $platform_dir/lib/[dict get $cell_libraries $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_libraries $corner].lib
}

if {![file exists $database]} {
  verdict 0 "$corner: database $database not found"
  finish
}
read_db $database
set scan_masters [lsearch -all -inline -glob $scan_flops sg13g2_sdf*]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics of this corner, beside the database
# The tree is only measured on a routed layout, so there is no fallback to a placement estimate.
set spef [file rootname $database]_$corner.spef
if {![file exists $spef]} {
  verdict 0 "$corner: parasitics $spef not found"
  finish
}
read_spef $spef
note "NOTE $corner: stage $stage ($database), parasitics from $spef, shift mode"

if {[catch {enable_tree} tree]} {
  verdict 0 "$corner: $tree"
  finish
}
lassign $tree tree_nets leaves

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set drivers [lmap item $tree_nets {get_full_name [lindex $item 1]}]
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [regexp {^  \S+$} $line] || $line eq ""} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    verdict 0 "$corner: unparsed parasitic annotation line \"$line\""
    finish
  }
  if {$name in $drivers} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  verdict 0 "$corner: [llength $unannotated] scan_en tree nets without parasitics, driven from [join [lrange $unannotated 0 9] {, }]"
  finish
}

# Pins reached
# Spare flops (spare_*) have SCE tied low and are not expected on the tree.
set expected [dict create]
foreach master $scan_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    if {[string match spare_* [get_full_name $cell]]} continue
    dict set expected [get_full_name $cell]/SCE 1
  }
}
set reached [dict create]
set others [dict create]
foreach leaf $leaves {
  lassign $leaf pin kind
  set name [get_full_name $pin]
  dict set reached $name 1
  if {[dict exists $expected $name]} continue
  if {$kind eq "port"} {
    dict incr others port
  } else {
    dict incr others [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  }
}
set missing {}
foreach name [dict keys $expected] {
  if {![dict exists $reached $name]} { lappend missing $name }
}
set text [format "%s: %d pins reached, %d of %d scan flop SCE pins" $corner [dict size $reached] \
  [expr {[dict size $expected] - [llength $missing]}] [dict size $expected]]
if {[dict size $others]} {
  set text "$text, and [tcl::mathop::+ {*}[dict values $others]] other pins ([join [lmap {type count} $others {list $count $type}] {, }])"
}
if {[llength $missing]} { set text "$text, not reached: [join [lrange $missing 0 4] {, }]" }
verdict [expr {[dict size $reached] > 0 && [dict size $expected] > 0 && ![llength $missing]}] $text
if {![dict size $reached]} { finish }

# scan_en as a timed input
# The shift constraints hold scan_en at 1, so its case analysis is removed here. The tester changes it on
# a falling edge of core_clk, which is where the input delay puts it, and the SDC's driving cell stays.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk -clock_fall [get_ports scan_en]
set root_load [lindex [get_pins -of_objects [lindex $tree_nets 0 0] -filter "direction == input"] 0]
set test_load [lindex [get_pins -of_objects [get_nets [[[[ord::get_db_block] findBTerm test_mode] getNet] getName]] \
  -filter "direction == input"] 0]
set port_slew [get_property [get_ports scan_en] slew_max]
if {[sta::pin_sim_logic_value $root_load] ne "X" || [sta::pin_sim_logic_value $test_load] ne "1"} {
  verdict 0 "$corner: scan_en is at [sta::pin_sim_logic_value $root_load] and test_mode at\
 [sta::pin_sim_logic_value $test_load] at their first loads, expected X and 1"
  finish
}
if {![finite $port_slew] || $port_slew <= 0} {
  verdict 0 "$corner: scan_en port slew is $port_slew ns, so the SDC's driving cell is missing"
  finish
}
set clock [sta::find_clock core_clk]
set period [get_property [get_clocks core_clk] period]
set falling [sta::time_sta_ui [lindex [$clock waveform] 1]]
set window [expr {$period - $falling}]

# Delays and setup at every scan enable pin
# Delays are the SDC's late and early arrivals after the falling edge. The setup time is the Liberty check
# at the pin's own slews, for the data edge that it pairs with. Pins without a setup check, such as antenna
# diodes, count as reached but have no delay here.
set longest {}
set shortest {}
set worst {}
set clock_pins {}
set problems {}
foreach leaf $leaves {
  lassign $leaf pin kind
  if {$kind eq "port"} continue
  set name [get_full_name $pin]
  set setup {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set graph_edge [$edges next]
    if {[$graph_edge role] ne "setup"} continue
    lappend clock_pins [$graph_edge from_pin]
    foreach arc [$graph_edge timing_arcs] {
      set data_edge [$arc to_edge_name]
      set time [sta::time_sta_ui [tcl::mathfunc::max {*}[$graph_edge arc_delays $arc]]]
      if {![dict exists $setup $data_edge] || $time > [dict get $setup $data_edge]} { dict set setup $data_edge $time }
    }
  }
  $edges finish
  if {![dict size $setup]} {
    if {[dict exists $expected $name]} { lappend problems "$name has no setup check" }
    continue
  }

  set late {}
  set early {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set first [get_property $pin arrival_min_$edge]
    if {![finite $arrival] || ![finite $first]} continue
    dict set late $edge [expr {$arrival - $falling}]
    dict set early $edge [expr {$first - $falling}]
  }
  if {![dict size $late]} {
    lappend problems "$name has no arrival from scan_en"
    continue
  }
  set delay [tcl::mathfunc::max {*}[dict values $late]]
  set first [tcl::mathfunc::min {*}[dict values $early]]
  if {$longest eq "" || $delay > [lindex $longest 0]} { set longest [list $delay $name] }
  if {$shortest eq "" || $first < [lindex $shortest 0]} { set shortest [list $first $name] }
  dict for {edge time} $setup {
    if {![dict exists $late $edge]} continue
    set total [expr {[dict get $late $edge] + $time}]
    if {$worst eq "" || $total > [lindex $worst 0]} { set worst [list $total [dict get $late $edge] $time $name $pin] }
  }
}
if {[llength $problems] || $worst eq ""} {
  verdict 0 "$corner: [llength $problems] pins without a delay or a setup check, first [join [lrange $problems 0 4] {, }]"
  finish
}
note [format "NOTE %s: scan_en from the falling edge at %.3f ns with port slew %.3f ns, delay longest %.3f ns (%s),\
 shortest %.3f ns (%s)" $corner $falling $port_slew [lindex $longest 0] [lindex $longest 1] [lindex $shortest 0] \
  [lindex $shortest 1]]

# Fanout and slew on the tree's nets
set levels [dict create]
set largest {0 {}}
set slowest {0 {}}
foreach item $tree_nets {
  lassign $item net driver level loads
  set slew 0.0
  foreach net_pin [concat [list $driver] [get_pins -of_objects $net -filter "direction == input"]] {
    set value [get_property $net_pin slew_max]
    if {![finite $value]} {
      verdict 0 "$corner: [get_full_name $net_pin] has no slew"
      finish
    }
    set slew [expr {max($slew, $value)}]
    if {$value > [lindex $slowest 0]} { set slowest [list $value [get_full_name $net_pin]] }
  }
  if {$loads > [lindex $largest 0]} { set largest [list $loads "[get_full_name $net] from [get_full_name $driver]"] }
  dict update levels $level entry {
    if {![info exists entry]} { set entry {0 0 0 0.0} }
    lassign $entry count load_count fanout worst_slew
    set entry [list [incr count] [incr load_count $loads] [expr {max($fanout, $loads)}] [expr {max($worst_slew, $slew)}]]
  }
}
note [format "NOTE %s: %d nets on %d levels, largest fanout %d (%s), worst slew %.3f ns (%s)" $corner \
  [llength $tree_nets] [dict size $levels] {*}$largest {*}$slowest]

# Clock arrival at the scan flops
set earliest {}
set latest {}
foreach pin $clock_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    verdict 0 "$corner: [get_full_name $pin] has no core_clk arrival in shift mode"
    finish
  }
  if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
  if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
}
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
note [format "NOTE %s: core_clk at %d scan flops, earliest %.3f ns (%s), latest %.3f ns (%s), spread %.3f ns" \
  $corner [llength $clock_pins] [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $spread]

# Worst pin as a shift-mode path, for the uncertainty and a cross-check of the figures above
lassign $worst total delay setup name pin
sta::redirect_string_begin
report_checks -to $pin -path_delay max -format full -fields {slew cap fanout} -digits 3
set path [sta::redirect_string_end]
set uncertainty ""
set path_arrival ""
set path_setup ""
foreach line [split $path \n] {
  regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $line -> uncertainty
  regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time$} $line -> path_setup
  if {$path_arrival eq ""} { regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line -> path_arrival }
}
if {$uncertainty eq "" || $path_arrival eq "" || $path_setup eq ""} {
  verdict 0 "$corner: no uncertainty, arrival or setup time found in the path to $name"
  finish
}
set uncertainty [expr {-$uncertainty}]
set path_total [expr {$path_arrival - $falling - $path_setup}]
if {abs($path_total - $total) > 0.002} {
  verdict 0 [format "%s: delay and setup %.3f ns at %s, but %.3f ns on its timed path" $corner $total $name $path_total]
  finish
}

# Rule
# The tester's falling edge can line up with any point of the core_clk tree, so we allow for it at the latest
# scan flop while the earliest one captures: every delay plus setup plus the shift-mode setup uncertainty must
# fit in the time from the falling edge to the next rising edge, less the spread of the tree.
set allowed [expr {$window - $spread}]
set sum [expr {$total + $uncertainty}]
note [format "NOTE %s: rule: delay + setup + uncertainty <= %.3f ns from falling to rising edge - spread" $corner $window]
verdict [expr {$sum <= $allowed}] [format "%s: worst pin %s, delay %.3f + setup %.3f + uncertainty %.3f = %.3f ns,\
 allowed %.3f - %.3f = %.3f ns, margin %.3f ns" $corner $name $delay $setup $uncertainty $sum $window $spread $allowed \
  [expr {$allowed - $sum}]]

# Levels and the worst path, for the report
set out [open $report_dir/scan_enable_${stage}_$corner.txt w]
puts $out "scan_en tree, $corner corner"
puts $out [format "%-6s %6s %7s %7s %9s" level nets loads fanout "slew ns"]
foreach level [lsort -integer [dict keys $levels]] {
  lassign [dict get $levels $level] count load_count fanout worst_slew
  puts $out [format "%-6d %6d %7d %7d %9.3f" $level $count $load_count $fanout $worst_slew]
}
puts $out "\nWorst pin, timed from the falling edge at the port\n$path"
close $out

finish
