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

place_pin -pin_name dn1_tx_valid -layer Metal3 -location {0 400} -pin_size {0.3 0.3} -force_to_die_boundary
write_db $work/pin_west.odb

# A lockup latch that also feeds a functional gate
set lockup [$block findInst scan_lockup_0_0]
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

# Expected failures, each alone in its copy
set expected {
  macro_turned macro_u_tt1.u_ss_buffer
  pin_west pin_sides
  channel_open channel_
  lockup_load lockup_loads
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
