# Corners and stage reports from the clock tree on

# Cells the platform keeps out of repair, as in placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_*}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp

# Hold margin for repair at both corners, in ns, and for the ECO on extracted parasitics
# The estimates take sign-off's RC corners, so the early margin only covers the estimate's error. Hold cells on
# the receive ports cost setup on the same paths, because their delay at the slow corner is twice the fast one.
set hold_margin 0.05
set eco_hold_margin 0.03

# Slow and fast views of the cells and the SRAMs
# The kit ships the SRAMs' fast view at -55 C, the nearest to the cells' -40 C corner.
proc read_corners {} {
  global platform_dir sram_dir srams
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
}

# Wire parasitics of the sign-off corners
# Sign-off extracts with the kit's rules and then times the slow corner with 12% more capacitance and the fast
# corner with 12% less. The estimates here take the platform's per-layer figures with the same factors, and the
# extracted parasitics are written once for each corner, so that repair sees what sign-off will judge.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_corner_rc {} {
  global platform_dir rc_scale
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner {slow fast} {
    set count 0
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      set index [lsearch -exact $arguments -capacitance]
      if {$index >= 0} {
        incr index
        lset arguments $index [expr {[lindex $arguments $index] * [dict get $rc_scale $corner]}]
      }
      $command -corner $corner {*}$arguments
      incr count
    }
    if {!$count} { error "no wire parasitics found in $platform_dir/setRC.tcl" }
  }
}

# Extracted parasitics of one stage, nominal and for each corner
proc write_corner_spefs {stage} {
  global pnr_dir rc_scale
  write_spef $pnr_dir/$stage.spef
  set file [open $pnr_dir/$stage.spef]
  set text [read $file]
  close $file
  set unit "*C_UNIT 1 PF"
  set at [string first $unit $text]
  if {$at < 0} { error "$pnr_dir/$stage.spef has no '$unit' line" }
  dict for {corner scale} $rc_scale {
    set file [open $pnr_dir/${stage}_$corner.spef w]
    puts -nonewline $file [string replace $text $at [expr {$at + [string length $unit] - 1}] "*C_UNIT $scale PF"]
    close $file
  }
}

proc read_corner_spefs {stage} {
  global pnr_dir
  foreach corner {slow fast} { read_spef -corner $corner $pnr_dir/${stage}_$corner.spef }
}

# A database after the tree, with its port budgets taken from the built tree
proc load_built_stage {name} {
  global pnr_dir platform_dir dont_use_cells
  read_corners
  read_db $pnr_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  set_corner_rc
  set_dont_use $dont_use_cells
}

proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Clock arrival at the slow corner over core_clk's own sinks, the SRAMs' clock pins included, as
# {count earliest latest}. In this mode core_clk also reaches the receive and APB registers through the
# clock muxes, so those are left out here, and report_clock_latency gives their own trees.
proc core_sink_latency {} {
  set count [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] { dict incr count [get_full_name $pin] }
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[dict get $count [get_full_name $pin]] > 1} continue
    if {[string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  foreach inst [macro_instances] { lappend arrivals [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] }
  set arrivals [lsort -real $arrivals]
  return [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

# Slack, clock tree and electrical checks of one stage; the summary line goes to the log too.
proc report_stage {stage} {
  global report_dir
  set prefix $report_dir/$stage
  lassign [corner_slack slow max] setup_wns setup_tns
  lassign [corner_slack slow min] hold_wns hold_tns
  lassign [corner_slack fast min] fast_hold_wns fast_hold_tns

  set out [open $prefix.txt w]
  puts $out [format "setup slow: WNS %.3f ns, TNS %.2f ns" $setup_wns $setup_tns]
  puts $out [format "hold slow:  WNS %.3f ns, TNS %.2f ns" $hold_wns $hold_tns]
  puts $out [format "hold fast:  WNS %.3f ns, TNS %.2f ns" $fast_hold_wns $fast_hold_tns]
  lassign [core_sink_latency] count earliest latest
  puts $out [format "core_clk sinks %d, latency %.3f to %.3f ns, spread %.3f ns" $count $earliest $latest \
    [expr {$latest - $earliest}]]
  close $out
  report_clock_skew -setup -digits 3 >> $prefix.txt
  report_clock_skew -hold -digits 3 >> $prefix.txt
  report_clock_latency -digits 3 >> $prefix.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.txt
  report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $prefix.txt
  report_checks -path_delay min -corner slow -group_path_count 1 -format end >> $prefix.txt
  report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $prefix.txt
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} >> $prefix.txt
  report_checks -path_delay min -corner fast -group_path_count 1 >> $prefix.txt

  set line [format "%-10s setup WNS %.3f TNS %.2f; hold slow WNS %.3f TNS %.2f; hold fast WNS %.3f TNS %.2f;\
 core_clk sinks %.3f to %.3f (ns)" $stage $setup_wns $setup_tns $hold_wns $hold_tns $fast_hold_wns $fast_hold_tns \
    $earliest $latest]
  set out [open $prefix.summary.txt w]
  puts $out $line
  close $out
  puts $line
}
