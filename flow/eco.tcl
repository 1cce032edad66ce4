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

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Legalize the new cells, reroute their nets and repair antennas on them. Only new and resized cells may move,
# so that routed nets keep their pins where the wires end.
proc place_and_reroute {before} {
  global report_dir diode_cell
  set block [ord::get_db_block]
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
  return $antenna_nets
}

set before [cell_places]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15 -max_utilization 85
set_case_analysis 0 [get_ports {scan_en test_mode}]
lassign [corner_slack slow max] setup_wns
if {$setup_wns < 0} {
  repair_timing -setup -repair_tns 100 -max_utilization 85
}

# Long wires into setup misses
# Repair on extracted parasitics cannot rebuffer a net (RSZ-0075), and a clock gate's enable has been seen to
# miss by half a nanosecond behind a nand4 that drove 450 um. An endpoint that still misses gets a buffer
# beside the driver of its own net when that driver stands more than 150 um away.
lassign [corner_slack slow max] setup_wns
if {$setup_wns < 0} {
  set count 0
  set reach [expr {150 * [$block getDbUnitsPerMicron]}]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    set endpoint [$path pin]
    set net [get_nets -of_objects $endpoint]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] driver_x driver_y
    lassign [[$block findInst [get_full_name [get_cells -of_objects $endpoint]]] getLocation] load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < $reach} continue
    set location [list [expr {$driver_x / double([$block getDbUnitsPerMicron])}] \
      [expr {$driver_y / double([$block getDbUnitsPerMicron])}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -location $location -buffer_name eco_setup_buffer_$count
    puts "ECO: buffer on [get_full_name $net] beside [get_full_name $driver], for [get_full_name $endpoint]"
    incr count
  }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 85
set antenna_nets [place_and_reroute $before]

# Fanout after the antenna repair
# A diode counts as a load, and the antenna repair can add one to a net that repair_design left at the fanout
# limit of 8, so such a net is split once more and rerouted.
proc fanout_misses {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  return [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
}
set fanout_misses [fanout_misses]
puts "ECO: $fanout_misses fanout misses after the antenna repair"
if {$fanout_misses} {
  set before [cell_places]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 15 -cap_margin 15 -max_utilization 85
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set antenna_nets [place_and_reroute $before]
  puts "ECO: [fanout_misses] fanout misses after the second round"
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
