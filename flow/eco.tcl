# Slew, capacitance and hold repair on the routed database, from extracted parasitics

source flow/common.tcl
source flow/backend.tcl

# Database, parasitics, constraints
# The parasitics are extracted in a session of their own (flow/extract.tcl), at sign-off's slow and fast
# RC. They are read ahead of the constraints, as sign-off reads them, because the port budgets take the
# register nearest the clock's mean arrival as their reference pin, and that choice follows the wires.
read_corners
read_db $pnr_dir/6_route.odb
read_corner_spefs 6_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
report_stage 6_eco_before

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Edits
# Cells that exist and where they stand, so that the nets of new, resized and moved cells can be found.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15 -max_utilization 85
set_case_analysis 0 [get_ports {scan_en test_mode}]
lassign [corner_slack slow max] setup_wns
if {$setup_wns < 0} {
  repair_timing -setup -repair_tns 100 -max_utilization 85
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 85

# Only new and resized cells may move, so that routed nets keep their pins where the wires end.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
# The detailed router writes a net with a non-default rule back without the first segment at its pin,
# which left core_clk open, so such nets are routed afresh whenever the router runs.
if {[dict size $touched]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
global_connect

# Detailed route of the touched nets, only when the repair changed something
set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
if {[dict size $touched] || $antenna_nets} {
  set_thread_count 8
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
  for {set round 0} {$antenna_nets && $round < 2} {incr round} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin 20
    check_placement -verbose
    global_connect
    detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
  }
}
set drc_count 0
if {[file exists $report_dir/6_eco_drc.rpt]} {
  set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/6_eco_drc.rpt]]]
}
set out [open $report_dir/6_eco.counts.txt w]
puts $out "router violations $drc_count"
puts $out "antenna nets $antenna_nets"
close $out
puts [exec cat $report_dir/6_eco.counts.txt]

write_db $pnr_dir/6_eco.odb
