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

# Electrical limits on the rerouted nets, from their own extracted parasitics
# The nets that the edits above rerouted have no parasitics in this session, so repair judged them by their
# pins alone, and a diode from the antenna repair counts as a load against the fanout limit of 8 as well. The
# database so far is therefore written, extracted in a session of its own as the stage before it was, and its
# parasitics read back. Each net that then breaks the slew, capacitance or fanout limit at either corner is mended:
# where it has more loads than Liberty's fanout limit, its loads are divided by place into groups of at most four
# pins, a diode going with the gate it stands nearest, and each group gets a buffer at its centre, so that the long
# wire ends at a few buffer inputs and the short wires to the gates need no diode. A driving buffer is raised to
# sg13g2_buf_4, and another driver gets one beside it. The mended nets are rerouted and repaired for antennas,
# and the check runs again, at most three times.
set split_buffer sg13g2_buf_2
set split_driver sg13g2_buf_4
set split_group_pins 4
set split_fanout_limit 8

proc extract_again {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
  set ::env(STAGE) $name
  exec timeout 1800 openroad -no_init -no_splash -exit -threads 4 -log $pnr_dir/${name}_extract.log flow/extract.tcl \
    > /dev/null
  read_corner_spefs $name
}

# Driver pins of the nets over a limit, from the checks' own report
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "electrical check names '$name', which is no pin" }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  if {[regexp -all {\(VIOLATED\)} $text] && ![dict size $nets]} { error "electrical report not read:\n$text" }
  return [dict values $nets]
}

proc net_names {nets} {
  set names {}
  foreach net $nets { lappend names [get_full_name $net] }
  return [join $names]
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of units {weight x y pins}, halved along the longer side until each holds at most $limit pins
proc place_groups {units limit} {
  set weight 0
  foreach unit $units { incr weight [lindex $unit 0] }
  if {$weight <= $limit || [llength $units] < 2} { return [list $units] }
  set xs {}; set ys {}
  foreach unit $units { lappend xs [lindex $unit 1]; lappend ys [lindex $unit 2] }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $units]
  set first {}; set count 0
  foreach unit $sorted {
    if {[llength $first] && $count + [lindex $unit 0] > $weight / 2.0} break
    lappend first $unit
    incr count [lindex $unit 0]
  }
  set rest [lrange $sorted [llength $first] end]
  return [concat [place_groups $first $limit] [place_groups $rest $limit]]
}

# Loads of a net in groups by place, each behind a buffer of its own at the group's centre
proc split_loads {net_name gates diodes sta_pins tag} {
  global split_buffer split_group_pins
  set units_per_micron [[ord::get_db_block] getDbUnitsPerMicron]
  # Units: each gate with the diodes that stand nearest to it
  set members [dict create]
  foreach gate $gates { dict set members $gate [list $gate] }
  foreach diode $diodes {
    lassign [iterm_place $diode] x y
    set best ""; set best_distance 0
    foreach gate $gates {
      lassign [iterm_place $gate] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $gate; set best_distance $distance }
    }
    dict lappend members $best $diode
  }
  set units {}
  dict for {gate pins} $members {
    lassign [iterm_place $gate] x y
    lappend units [list [llength $pins] $x $y $pins]
  }
  set group_index 0
  foreach group [place_groups $units $split_group_pins] {
    set pins {}; set sx 0; set sy 0; set count 0
    foreach unit $group {
      foreach iterm [lindex $unit 3] {
        lappend pins [dict get $sta_pins $iterm]
        lassign [iterm_place $iterm] x y
        incr sx $x; incr sy $y; incr count
      }
    }
    set location [list [expr {$sx / double($count) / $units_per_micron}] [expr {$sy / double($count) / $units_per_micron}]]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins -location $location \
      -buffer_name eco_split_${tag}_$group_index -net_name eco_split_${tag}_${group_index}_net
    puts "ECO: $net_name split, group $group_index of $count pins at $location"
    incr group_index
  }
}

# A net over a limit: its loads split where they are more than the fanout limit, and its driver strengthened
proc split_net {sta_net tag} {
  global diode_cell split_driver split_fanout_limit
  set block [ord::get_db_block]
  set units_per_micron [$block getDbUnitsPerMicron]
  set net_name [get_full_name $sta_net]
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    puts "ECO: $net_name is a clock tree net and is left as it is"
    return
  }
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects $sta_net] { dict set sta_pins [sta::sta_to_db_pin $pin] $pin }
  set driver NULL
  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {[[$iterm getInst] getMaster] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} { lappend diodes $iterm } else { lappend gates $iterm }
  }
  if {$driver eq "NULL" || ![llength $gates]} { error "net $net_name has no cell driver or no gate to split" }
  if {[llength $gates] + [llength $diodes] > $split_fanout_limit} {
    split_loads $net_name $gates $diodes $sta_pins $tag
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[regexp {^sg13g2_buf_(\d+)$} $driver_master -> strength] && $strength < 4} {
    replace_cell [$driver_inst getName] $split_driver
    puts "ECO: [$driver_inst getName] $driver_master raised to $split_driver"
  } elseif {![string match sg13g2_buf_* $driver_master]} {
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell $split_driver -net $net_name \
      -location [list [expr {$x / double($units_per_micron)}] [expr {$y / double($units_per_micron)}]] \
      -buffer_name eco_split_${tag}_driver -net_name eco_split_${tag}_driver_net
    puts "ECO: $net_name gets $split_driver beside [$driver_inst getName] ($driver_master)"
  }
}

set round 0
extract_again 6_eco_round$round
set misses [electrical_misses]
puts "ECO: [llength $misses] nets over an electrical limit after the repair: [net_names $misses]"
while {[llength $misses] && $round < 3} {
  incr round
  set before [cell_places]
  global_route -start_incremental
  set index 0
  foreach net $misses {
    split_net $net ${round}_$index
    incr index
  }
  set antenna_nets [place_and_reroute $before]
  extract_again 6_eco_round$round
  set misses [electrical_misses]
  puts "ECO: [llength $misses] nets over an electrical limit after split round $round: [net_names $misses]"
}

set drc_count 0
if {[file exists $report_dir/6_eco_drc.rpt]} {
  set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/6_eco_drc.rpt]]]
}
set out [open $report_dir/6_eco.counts.txt w]
puts $out "router violations $drc_count"
puts $out "antenna nets $antenna_nets"
puts $out "nets over an electrical limit [llength $misses]"
close $out
puts [exec cat $report_dir/6_eco.counts.txt]

write_db $pnr_dir/6_eco.odb
