# Faults planted in copies of the placed database must each fail the floorplan check

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set work $build_dir/tests/floorplan_fault
file mkdir $work
read_db $build_dir/pnr/4_place.odb
set block [ord::get_db_block]

# Faults: a macro turned, a channel left open, a port on the wrong edge
set macro [$block findInst u_tt1.u_ss_buffer.u_macro]
set orientation [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R180
write_db $work/macro_turned.odb
$macro setOrient $orientation
$macro setPlacementStatus FIRM

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set channel [$blockage getBBox]; break }
}
odb::dbBlockage_destroy $blockage
write_db $work/channel_open.odb
odb::dbBlockage_create $block [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]

# Twenty flops moved from the middle of chain 0 into chain 1, so that both still run from scan_in to scan_out
proc scan_elements {index} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
  set elements {}
  while {[llength $elements] < 20000} {
    set next ""
    set pending [list $net]
    while {$next eq "" && [llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} { set next [$iterm getInst] }
        if {$pin eq "A" && [string match sg13g2_buf_* $master]} { lappend pending [[[$iterm getInst] findITerm X] getNet] }
      }
    }
    if {$next eq ""} { return $elements }
    lappend elements $next
    set net [[$next findITerm Q] getNet]
  }
  error "chain $index does not end"
}

set source_chain [scan_elements 0]
set start [expr {[llength $source_chain] / 2}]
while {[lsearch -glob [lmap inst [lrange $source_chain $start [expr {$start + 20}]] {[$inst getMaster] getName}] sg13g2_dll*] >= 0} {
  incr start
}
set moved_first [lindex $source_chain $start]
set after [lindex $source_chain [expr {$start + 20}]]
set target_chain [scan_elements 1]
set target_index [expr {[llength $target_chain] / 2}]
while {[string match sg13g2_dll* [[[lindex $target_chain $target_index] getMaster] getName]]} {
  incr target_index
}
set target_flop [lindex $target_chain $target_index]
set in_net [[$moved_first findITerm SCD] getNet]
set out_net [[$after findITerm SCD] getNet]
set target_net [[$target_flop findITerm SCD] getNet]
foreach {inst net} [list $after $in_net $moved_first $target_net $target_flop $out_net] {
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $net
}
write_db $work/scan_unbalanced.odb
foreach {inst net} [list $after $out_net $moved_first $in_net $target_flop $target_net] {
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $net
}

# Chain 0 begins on a flop clocked from apb_pclk
set first [lindex $source_chain 0]
set clock_net [[$first findITerm CLK] getNet]
[$first findITerm CLK] disconnect
[$first findITerm CLK] connect [[$block findBTerm apb_pclk] getNet]
write_db $work/scan_end_clock.odb
[$first findITerm CLK] disconnect
[$first findITerm CLK] connect $clock_net

place_pin -pin_name dn1_tx_valid -layer Metal3 -location {0 400} -pin_size {0.3 0.3} -force_to_die_boundary
write_db $work/pin_west.odb

# A lockup latch that also feeds a functional gate
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { set lockup $inst; break }
}
set gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} { set gate $inst; break }
}
set gate_pin [$gate findITerm A]
set gate_net [$gate_pin getNet]
$gate_pin disconnect
$gate_pin connect [[$lockup findITerm Q] getNet]
write_db $work/lockup_load.odb
$gate_pin disconnect
$gate_pin connect $gate_net

# A spare cell that the legalizer may move
set spare [$block findInst spare_00_nand2_0]
$spare setPlacementStatus PLACED
write_db $work/spare_loose.odb
$spare setPlacementStatus FIRM

# Expected failures, each alone in its copy
set expected {
  macro_turned macro_u_tt1.u_ss_buffer
  pin_west pin_sides
  channel_open channel_
  lockup_load lockup_loads
  scan_unbalanced scan_balance
  scan_end_clock scan_end_clocks
  spare_loose spare_cells
}
set missed 0
dict for {fault item} $expected {
  set ::env(CHECK_DB) $work/$fault.odb
  set failed [catch {exec openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>@1} output]
  set caught [regexp -line "^FAIL $item" $output]
  set other [regexp -all -line {^FAIL } $output]
  if {$failed && $caught} {
    puts "caught $fault: [lindex [regexp -inline -line "^FAIL $item.*$" $output] 0]"
  } else {
    puts "MISSED $fault: exit [expr {$failed ? "non-zero" : "zero"}], item $item failed $caught, $other items failed"
    incr missed
  }
}

if {$missed} {
  puts "FLOORPLAN FAULT TEST FAIL: $missed faults missed"
  exit 1
}
puts "FLOORPLAN FAULT TEST PASS"
