# Timing of a routed stage in one mode at the flow's corners, from its extracted parasitics

source flow/common.tcl
source flow/backend.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_corners
read_db $pnr_dir/$stage.odb
read_corner_spefs $stage
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_stage ${stage}_$mode
