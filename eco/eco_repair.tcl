# Functional ECO round, second session: repair on extracted parasitics, routing, antennas, names and reports

source flow/common.tcl
source flow/backend.tcl
# Procedures shared with the first session
source [file join [file dirname [info script]] eco_route.tcl]

set work_dir $::env(ECO_WORK)
set prefix eco_
set start_time [clock seconds]

proc step {label} {
  global start_time
  puts [format "ECO step %-34s at %5d s" $label [expr {[clock seconds] - $start_time}]]
}

# The first session's routed database, with its parasitics extracted in a session of their own
# (flow/extract.tcl), read ahead of the constraints as sign-off reads them
# The placer's estimate comes first, so that the resizer can estimate the nets that its buffers make (without
# it, every buffer insertion failed with RSZ-0075); the extraction then replaces it on every existing net.
read_corners
read_db $pnr_dir/6_eco_routed.odb
set ::clock_tree_built 1
set_corner_rc
estimate_parasitics -placement
read_corner_spefs 6_eco_routed
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $work_dir/round_state.tcl
set block [ord::get_db_block]
set new_flops [lmap name $new_flop_names {$block findInst $name}]
set rerouted $rerouted_names
index_rows
report_stage 6_eco_extracted
step "routed database and its extraction loaded"

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair on the extracted wires
# The first session repairs on estimates, which read the new cells' long wires short (eco-3: setup +0.001 ns on
# the placer's estimate, -1.750 ns extracted), so this session repairs again on the extraction. Its scope is the
# first session's: release 1.0's cells and unchanged nets are dont_touch, except the loads of changed and new data
# nets, which must stay free for a buffer to go ahead of them; nets of the clock trees and of every SCE and
# RESET_B pin are dont_touch, and so are the ECO's own clock leaves and scan enable and reset buffers.
set changed [changed_nets]
set cells_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set tree_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set tree_net [$net getName] 1; continue }
  foreach iterm [input_iterms $net] {
    if {[[$iterm getMTerm] getName] in {SCE RESET_B}} { dict set tree_net [$net getName] 1; break }
  }
}
set free_loads [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $tree_net $name]} { $net setDoNotTouch 1; continue }
  if {![dict exists $before_nets $name] || [dict exists $changed $name]} {
    foreach iterm [input_iterms $net] { dict set free_loads [[$iterm getInst] getName] 1 }
    continue
  }
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $free_loads $name]} { $inst setDoNotTouch 1 }
  if {[string match ${prefix}clock_leaf_* $name] || [string match ${prefix}fanout_* $name]} { $inst setDoNotTouch 1 }
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15 -max_utilization 85
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
for {set round 0} {$round < 3} {incr round} {
  set reverted [keep_resized_in_place]
  puts "resized release 1.0 cells that would overlap a neighbour, taken back: $reverted"
  if {!$reverted} break
  repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {$reverted} { error "resized release 1.0 cells still overlap their neighbours after three repairs" }
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 85
legalize
check_placement -verbose
report_stage 6_eco_extracted_repair
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
step "repaired on the extraction"

# Nets of the cells that this repair added, resized or moved are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before_repair $name] &&
      [dict get $cells_before_repair $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
}
puts "repair on the extraction: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion_repair.rpt
global_connect
set_thread_count 8
if {[dict size $touched]} { route }
step "routed again"

# Antennas
# repair_antennas crashes on this database (signal 11 in dbInst::getBBox, from setDiodeLoc), in a fresh session
# too. Each pin that the check reports gets a diode of its own instead: placed at the pin's cell, legalized with
# every other cell locked, its net's wires destroyed and its guide made again by an incremental global route,
# and the net routed again.
proc violating_pins {report} {
  set found {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^Pin: +(\S+) } $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} { close $file; error "antenna report $report: a violation before its net and pin" }
      if {[lsearch -exact $found [list $net $pin]] < 0} { lappend found [list $net $pin] }
    }
  }
  close $file
  return $found
}

set diode_count 0
proc add_diodes {pins} {
  global diode_cell diode_count prefix rerouted
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set nets {}
  set diodes {}
  foreach item $pins {
    lassign $item net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "antenna report names net $net_name, which is not in the database" }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm]} { error "antenna report pin $pin_name not understood" }
    set sink [find_inst $inst_name]
    set diode [odb::dbInst_create $block $master ${prefix}ANTENNA_$diode_count]
    incr diode_count
    [$diode findITerm A] connect $net
    lassign [$sink getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $diodes $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
  }
  return [llength $diodes]
}

set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
for {set round 0} {$antenna_nets && $round < 3} {incr round} {
  set pins [violating_pins $report_dir/6_eco_antennas.rpt]
  if {![llength $pins]} { error "check_antennas found $antenna_nets nets, and its report names no violating pin" }
  global_route -start_incremental
  puts "antenna round $round: [add_diodes $pins] diodes"
  global_route -end_incremental
  global_connect
  route
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
}
step "antennas"
set_thread_count $thread_count

# Nets left without pins
# The sweep keeps them until the incremental global route has ended, because the router crashed in
# updateDirtyRoutes on nets destroyed while it was tracking changes.
set empty 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} { error "net [$net getName] has wires but no pins" }
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "$empty nets without pins removed"

# Names
# Cells and nets that the repair added take the ECO's prefix too. Registers keep their RTL names.
set flop_names [dict create]
foreach flop $new_flops { dict set flop_names [$flop getName] 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [dict exists $flop_names $name] || [string match ${prefix}* $name]} continue
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  $inst rename $prefix$name
}
set flop_nets [dict create]
foreach flop $new_flops {
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set flop_nets [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before_nets $name] || [dict exists $flop_nets $name] || [string match ${prefix}* $name]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  $net rename $prefix$name
}

# Reports
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} continue
  dict set present $name 1
  if {![dict exists $before $name]} {
    lappend added [list $name $master]
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if {$old_master ne $master} { lappend resized [list $name $old_master $master] }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
}
set removed {}
dict for {name item} $before {
  if {[string match sg13g2_fill* [lindex $item 0]]} continue
  if {![dict exists $present $name]} { lappend removed [list $name [lindex $item 0]] }
}

set out [open $report_dir/6_eco_cells.txt w]
puts $out "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
# one cell a line, names as the database writes them (they hold no spaces)
foreach item $added { puts $out "added [join $item { }]" }
foreach item $removed { puts $out "removed [join $item { }]" }
foreach item $resized { puts $out "resized [join $item { }]" }
foreach name $moved { puts $out "moved $name" }
close $out

set out [open $report_dir/6_eco_rerouted.txt w]
puts $out "nets with wires destroyed [llength [lsort -unique $rerouted]]"
foreach name [lsort -unique $rerouted] { puts $out $name }
close $out

set drc_count 0
if {[file exists $report_dir/6_eco_drc.rpt]} {
  set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/6_eco_drc.rpt]]]
}
set out [open $report_dir/6_eco.counts.txt w]
puts $out "cells added [llength $added]"
puts $out "cells removed [llength $removed]"
puts $out "cells resized [llength $resized]"
puts $out "release cells moved [llength $moved]"
puts $out "nets with wires destroyed [llength [lsort -unique $rerouted]]"
puts $out "clock leaves added $leaf_count"
puts $out "scan and reset buffers added $attach_count"
puts $out "router violations $drc_count"
puts $out "antenna nets $antenna_nets"
close $out
puts [exec cat $report_dir/6_eco.counts.txt]

write_db $pnr_dir/6_eco.odb
step "written"
