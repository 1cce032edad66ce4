# Hand-off views of the final layout: Liberty and SDC for one mode and corner, and the abstract LEF

source flow/common.tcl
source flow/backend.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session, because with several loaded the faster views take the slower clock-to-output times.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/[dict get $cell_views $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib
}
read_db $pnr_dir/7_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $pnr_dir/7_final.spef

# The block's model must not carry the test bench's port drivers into every arc.
set_drive 0 [all_inputs]

set name hub_repeater_tt_${mode}_$corner
write_timing_model -library_name $name -cell_name hub_repeater_tt $views_dir/$name.lib
write_sdc -no_timestamp $views_dir/hub_repeater_tt_$mode.sdc
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/hub_repeater_tt.lef
}
puts "views: $name.lib written"
