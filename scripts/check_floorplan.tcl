# Floorplan and scan targets on the placed database

source flow/settings.tcl

set database build/pnr/4_place.odb
if {[info exists ::env(BUILD_DIR)]} { set database $::env(BUILD_DIR)/pnr/4_place.odb }
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization
# Cells that the flow adds after the floorplan (port buffers, repair buffers, scan lockups) are left out of the planned figure.
proc added_later {name} {
  if {[string match *.* $name]} { return 0 }
  foreach pattern {input* output* place* rebuffer* split* wire* fanout* max_cap* max_length* load_slew* clone* hold* scan_*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The outline was fixed at RTL freeze from the planned 0.52. Release 1.1's hub link change came after the
# freeze and adds about one point of logic on the same outline, so the planned cells are now held to 0.53.
set planned_target 0.53

# Spare cells are counted apart, in their groups, and must all be fixed.
set spare_groups_planned 32
set planned 0.0
set placed 0.0
set spare_area 0.0
set spare_count 0
set spare_loose 0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed [expr {$placed + $area}]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    dict incr spare_groups $group
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { incr spare_loose }
    continue
  }
  if {![added_later [$inst getName]]} { set planned [expr {$planned + $area}] }
}
set planned_utilization [expr {$planned / $core_area}]
result utilization [expr {abs($planned_utilization - $planned_target) <= $utilization_tolerance}] \
  [format "%.3f of the core at the floorplan (target %.2f +- %.2f, outline from %.2f), %.3f as placed" \
    $planned_utilization $planned_target $utilization_tolerance $utilization [expr {$placed / $core_area}]]
result spare_cells [expr {[dict size $spare_groups] == $spare_groups_planned && !$spare_loose}] \
  [format "%d spare cells in %d groups (planned %d), %.3f of the core, %d not fixed" \
    $spare_count [dict size $spare_groups] $spare_groups_planned [expr {$spare_area / $core_area}] $spare_loose]

# Macros
proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $wrapper.u_macro [$inst getName]]} { return $inst }
  }
  return ""
}

set boxes {}
foreach row [list $north_row $south_row] orientation {R0 MX} edge {north south} {
  foreach wrapper $row {
    set inst [macro $wrapper]
    if {$inst eq ""} {
      result macro_$wrapper 0 "no macro found"
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set flush [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set placed_status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result macro_$wrapper [expr {[$inst getOrient] eq $orientation && $inside && $flush && $on_grid && $placed_status}] \
      [format "%s at (%.2f, %.2f), %s row wants %s, inside core %d, flush %d, on grid %d, fixed %d" \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $edge $orientation $inside $flush $on_grid $placed_status]
    lappend boxes [list $wrapper [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set overlaps {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $i] a ax1 ay1 ax2 ay2
    lassign [lindex $boxes $j] b bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} { lappend overlaps "$a/$b" }
  }
}
result macro_overlap [expr {![llength $overlaps]}] "overlapping pairs: [llength $overlaps] $overlaps"

# Keep-outs
proc covered {box soft} {
  lassign $box x1 y1 x2 y2
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] != $soft} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= $y1 && [$area yMax] >= $y2} { return 1 }
  }
  return 0
}

set keepout [expr {round($pin_keepout * $dbu)}]
foreach row [list $north_row $south_row] edge {north south} {
  set row_boxes [lmap wrapper $row {lrange [lsearch -inline -index 0 $boxes $wrapper] 1 end}]
  for {set i 0} {$i + 1 < [llength $row_boxes]} {incr i} {
    lassign [lindex $row_boxes $i] ax1 ay1 ax2 ay2
    lassign [lindex $row_boxes [expr {$i + 1}]] bx1 by1 bx2 by2
    if {$edge eq "north"} {
      set channel [list $ax2 [expr {max($ay1, $by1)}] $bx1 [$core yMax]]
    } else {
      set channel [list $ax2 [$core yMin] $bx1 [expr {min($ay2, $by2)}]]
    }
    result channel_${edge}_$i [covered $channel 0] \
      [format "hard blockage over the channel %.2f um wide" [microns [expr {$bx1 - $ax2}]]]
  }
  foreach wrapper $row box $row_boxes {
    lassign $box x1 y1 x2 y2
    if {$edge eq "north"} {
      set front [list $x1 [expr {$y1 - $keepout}] $x2 $y1]
    } else {
      set front [list $x1 $y2 $x2 [expr {$y2 + $keepout}]]
    }
    result pin_edge_$wrapper [covered $front 1] "soft blockage $pin_keepout um deep in front of the pins"
  }
}

# Pins
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} { return unplaced }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_centre {bterm axis} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$axis eq "x"} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sides {
  west {core_clk core_rst_n up_* hc_*}
  east {dn1_* dn2_* dn3_*}
  south {apb_* test_mode scan_en scan_in* scan_out*}
}
set groups [dict create]
set misplaced {}
set layers_used {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side; dict lappend groups [lindex [split $pattern _*] 0] $bterm }
    }
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} { lappend misplaced "$name ($side, wants $wanted)" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set layers_used [[$box getTechLayer] getName] 1 }
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 5]"

proc span {bterms axis} {
  set values [lmap bterm $bterms {pin_centre $bterm $axis}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

lassign [span [dict get $groups dn1] y] dn1_low dn1_high
lassign [span [dict get $groups dn2] y] dn2_low dn2_high
lassign [span [dict get $groups dn3] y] dn3_low dn3_high
result east_order [expr {$dn1_low > $dn2_high && $dn2_low > $dn3_high}] \
  [format "dn1 %.0f-%.0f, dn2 %.0f-%.0f, dn3 %.0f-%.0f um" [microns $dn1_low] [microns $dn1_high] \
    [microns $dn2_low] [microns $dn2_high] [microns $dn3_low] [microns $dn3_high]]

lassign [span [concat [dict get $groups up] [dict get $groups core]] y] up_low up_high
lassign [span [dict get $groups hc] y] hc_low hc_high
result west_order [expr {$hc_high < $up_low}] \
  [format "up_ and core_ %.0f-%.0f, hc_ %.0f-%.0f um" [microns $up_low] [microns $up_high] [microns $hc_low] [microns $hc_high]]

lassign [span [dict get $groups apb] x] apb_low apb_high
set half [expr {([$die xMin] + [$die xMax]) / 2}]
result apb_west_half [expr {$apb_high < $half}] [format "apb_ at x %.0f-%.0f um, die centre %.0f um" \
  [microns $apb_low] [microns $apb_high] [microns $half]]

# Routing layers
set stack {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign $signal_layers lowest highest
set allowed [lrange $stack [lsearch $stack $lowest] [lsearch $stack $highest]]
set stray [lsearch -all -inline -not -regexp [dict keys $layers_used] "^([join $allowed |])\$"]
result routing_layers [expr {[llength $allowed] && [lsearch $stack $lowest] >= 0 && $highest eq "Metal5" && ![llength $stray]}] \
  "signals on $lowest to $highest, signal pins on [lsort [dict keys $layers_used]]"

set supply_layers_used {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set supply_layers_used [[$box getTechLayer] getName] 1 }
  }
}
result supply_pins [expr {[dict keys $supply_layers_used] eq $supply_pin_layer}] "supply pins on [dict keys $supply_layers_used]"

# Scan chains
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# From a net to the next chain element: past buffers, to a scan input, a lockup latch or the scan_out port
proc chain_step {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} { return $inst }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set next [chain_step [[$inst findITerm X] getNet]]
      if {$next ne ""} { return $next }
    }
  }
  return ""
}

# Spare flops are on no chain and are counted apart.
set scan_masters [dict values $scan_flops]
set plain 0
set scan_total 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters && $master ni [dict keys $scan_flops]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {$master in $scan_masters} { incr scan_total }
  if {$master in [dict keys $scan_flops]} { incr plain }
}
result scan_flops [expr {$plain == 0 && $scan_total > 0}] \
  "$scan_total scan flops, $plain flip-flops without scan, $spare_flops spare flops apart"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Functional clock of a flop: back through buffers and clock gates, and through a test clock mux on its A0 input
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "undriven [$net getName]" }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf_* { set net [[$cell findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_mux2_* { set net [[$cell findITerm A0] getNet] }
      default { return [$cell getName] }
    }
  }
  return unconnected
}

set chained [dict create]
set complete 0
set chain_lengths {}
set bad_ends {}
set end_clocks {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm scan_in\[$i\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set element [chain_step [$bterm getNet]]
  set length 0
  set first ""
  set last ""
  while {$element ne "" && ![string match scan_out* $element]} {
    if {[dict exists $chained [$element getName]]} { set element ""; break }
    dict set chained [$element getName] 1
    if {[[$element getMaster] getName] in $scan_masters} {
      incr length
      if {$first eq ""} { set first $element }
      set last $element
    }
    set output [[$element findITerm Q] getNet]
    if {$output eq "NULL"} { set element ""; break }
    set element [chain_step $output]
  }
  if {$element eq "scan_out\[$i\]" && $last ne ""} {
    incr complete
    if {[string match *sync*.u_stage1 [$last getName]]} { lappend bad_ends "$i ([$last getName])" }
    foreach end [list $first $last] {
      set clock [clock_source $end]
      if {$clock ne "core_clk"} { lappend end_clocks "$i ([$end getName] on $clock)" }
    }
  }
  lappend chain_lengths $length
}
set flops_chained [tcl::mathop::+ 0 {*}$chain_lengths]
result scan_chains [expr {$complete == $scan_chains && $flops_chained == $scan_total}] \
  "$complete of $scan_chains chains run from scan_in to scan_out, lengths $chain_lengths, $flops_chained of $scan_total scan flops chained"
result scan_chain_ends [expr {![llength $bad_ends]}] "chains ending on a synchronizer's first stage: [llength $bad_ends] $bad_ends"
result scan_end_clocks [expr {$complete == $scan_chains && ![llength $end_clocks]}] \
  "chain ends off core_clk: [llength $end_clocks] [lrange $end_clocks 0 3]"

# Balance
# The tester's shift time follows the longest chain, so the eight lengths (flops only, lockup latches not
# counted) must lie within 1% of the shortest.
set longest [tcl::mathfunc::max 0 {*}$chain_lengths]
set shortest [tcl::mathfunc::min $longest {*}$chain_lengths]
result scan_balance [expr {[llength $chain_lengths] == $scan_chains && $shortest > 0 && $longest - $shortest <= 0.01 * $shortest}] \
  [format "lengths %d to %d flops, spread %d against %.1f allowed" $shortest $longest [expr {$longest - $shortest}] \
    [expr {0.01 * $shortest}]]

# Lockup latch loads
# The functional mode's exceptions from the lockup latches rest on each latch driving only scan inputs
# (SCD or scan_out), which scan_en = 0 deselects.
set lockup_other {}
set lockup_count 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  incr lockup_count
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [string match sg13g2_antenna* $master]} continue
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$load findITerm X] getNet]
        continue
      }
      lappend lockup_other "[$inst getName] to [$load getName]/$pin"
    }
  }
}
result lockup_loads [expr {$lockup_count > 0 && ![llength $lockup_other]}] \
  "$lockup_count lockup latches, [llength $lockup_other] driving other than scan inputs [lrange $lockup_other 0 4]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
