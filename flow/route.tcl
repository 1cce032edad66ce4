# Global route, antenna repair and detailed route

source flow/common.tcl
source flow/backend.tcl

# With ROUTE_FROM_GUIDES set, the run starts at the detailed route, from the saved global route and its guides.
set from_guides [expr {[info exists ::env(ROUTE_FROM_GUIDES)] && $::env(ROUTE_FROM_GUIDES)}]
load_built_stage [expr {$from_guides ? "6_1_grt" : "5_cts"}]

# Routing resources, as seen by the placer
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

if {!$from_guides} {
  # Antennas at the SRAMs
  # The SRAMs' LEF views carry the kit's antenna figures (gate area on each input, diffusion on each output),
  # so the antenna check and repair below see their nets like any other, and no diode is placed ahead of them.

  # Global route
  # Without -allow_congestion the router stops on overflow, and the congestion report says where.
  # Resistance-aware layer assignment puts timing-critical and long nets on Metal4 and Metal5.
  set start [clock seconds]
  pin_access
  if {[catch {global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $report_dir/6_congestion.rpt -verbose} message]} {
    write_db $pnr_dir/6_1_grt_failed.odb
    error "global route overflows, see $report_dir/6_congestion.rpt: $message"
  }
  puts "global route took [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing
  report_stage 6_1_grt

  # Repair at global route
  # Hold is repaired to the full margin here, before detailed routing, because an ECO's detailed route on
  # the finished wires has been seen to leave core_clk's trunk unconnected to its pin. Setup is repaired
  # only when the routed estimate misses. The changed nets are routed again incrementally.
  lassign [corner_slack slow max] setup_wns
  global_route -start_incremental
  if {$setup_wns < 0} {
    repair_timing -setup -repair_tns 100 -max_utilization 80
  }
  repair_timing -hold -hold_margin $hold_margin -max_utilization 80
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_stage 6_1_grt_repair

  # Antennas at global route
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  check_placement -verbose
  global_connect
  write_guides $pnr_dir/6_route.guide
  write_db $pnr_dir/6_1_grt.odb
} else {
  read_guides $pnr_dir/6_route.guide
}

# Detailed route
# Progress goes to the log every iteration, so a run that stops converging shows there.
set thread_count 8
set_thread_count $thread_count
set start [clock seconds]
detailed_route \
  -output_drc $report_dir/6_route_drc.rpt \
  -verbose 1
puts "detailed route took [expr {[clock seconds] - $start}] s"

# Antennas after routing
# Each round reruns the router's first passes (a few minutes), so three rounds are allowed and what
# remains is reported.
set antenna_nets [check_antennas -report_file $report_dir/6_antennas.rpt]
for {set round 0} {$antenna_nets && $round < 3} {incr round} {
  repair_antennas $diode_cell -iterations 1 -ratio_margin 20
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc $report_dir/6_route_drc.rpt \
    -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/6_antennas.rpt]
}

set drc_count 0
if {[file exists $report_dir/6_route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/6_route_drc.rpt]]]
}
set out [open $report_dir/6_route.counts.txt w]
puts $out "router violations $drc_count"
puts $out "antenna nets $antenna_nets"
close $out
puts [exec cat $report_dir/6_route.counts.txt]

write_db $pnr_dir/6_route.odb
