# Fill, final database and DEF, parasitics and signed-off timing views

source flow/common.tcl
source flow/backend.tcl
load_built_stage 6_eco

# Fill
# Plain fill only: the decap cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement $filler_cells
check_placement -verbose
global_connect

# Metal fill
# density_fill fills the core area only, so the pins at the die edge keep their clearance.
# Our rules are the platform's fill.json with a 2 x 2 um shape after the 5 x 2 one and the kit's own
# filler spacings (MFil.b 0.6 um between fillers, MFil.c 0.42 um to metal). With the platform's 1.2 and
# 1.0 um, Metal2 to Metal5 stayed between 20 and 27% against the 35% minimum. Metal2 and Metal3 try a
# 5 x 5 um shape first, which packs open room more densely: without it release 2.0's Metal3 ended at
# 34.6% after the GDS fill, and sign-off's M3.j failed.
set fill_start [clock milliseconds]
density_fill -rules flow/fill_rules.json
puts [format "Metal fill: %.1f s" [expr {([clock milliseconds] - $fill_start) / 1000.0}]]

foreach fill [[ord::get_db_block] getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  if {![info exists fill_shapes($layer)]} { array set fill_shapes [list $layer 0]; array set fill_area [list $layer 0.0] }
  incr fill_shapes($layer)
  set fill_area($layer) [expr {$fill_area($layer) + [$rect dx] * double([$rect dy])}]
}
if {![array exists fill_shapes]} { error "density_fill drew no shapes" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer [lsort [array names fill_shapes]] {
  puts [format "Metal fill on %s: %d shapes, %.0f um2" $layer $fill_shapes($layer) [expr {$fill_area($layer) / $dbu / $dbu}]]
}

# Final database and netlist
write_db $pnr_dir/7_final.odb
write_def $pnr_dir/7_final.def
write_verilog -remove_cells $filler_cells $pnr_dir/7_final.v

# Parasitics at each corner
# The database and DEF are written first, since extract_parasitics drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_corner_spefs 7_final
read_corner_spefs 7_final

# The port budgets' reference pins are chosen again on the extracted wires, as sign-off chooses them.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_stage 7_final
