# Global placement, scan stitching and legalization

source flow/common.tcl
read_libraries
read_db $pnr_dir/3_pdn.odb

# Cells the platform keeps out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_*}

# Port buffers
# Ports are buffered before the constraints are read, since buffer_ports passes over clocks and ports under case analysis (test_mode, scan_en).
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# Routing resources
# On this kit, derating Metal2 and Metal3 harder than the upper layers halves detailed routing; the placer sees the same capacity.
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Port registers
source flow/port_registers.tcl

# Global placement
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
write_db $pnr_dir/4_1_global.odb

# The port registers are legalized with the rest.
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# Scan chains
source flow/scan_stitch.tcl

# Spare cells
source flow/spares.tcl

# Electrical repair and legal placement
# Repair passes over nets under case analysis, so the scan enable, which reaches every flop, is freed while its tree is built.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -max_utilization 80
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Supplies of every cell, the new ones included
global_connect
check_power_grid -net VDD -error_file $report_dir/grid_VDD.rpt
check_power_grid -net VSS -error_file $report_dir/grid_VSS.rpt

write_db $pnr_dir/4_place.odb
