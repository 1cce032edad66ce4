# Fill, final database and DEF, parasitics and signed-off timing views

source flow/common.tcl
source flow/backend.tcl
load_built_stage 6_eco

# Fill
# Plain fill only: the decap cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement $filler_cells
check_placement -verbose
global_connect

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
