# Flow settings shared by the stages and the floorplan check

# Run
set thread_count 4

# Floorplan
set utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.5
# Core outline, fixed at RTL freeze from the utilization and aspect ratio above
set core_size {1899.36 1266.30}
# Margins between core and die (x, y), whole sites and rows wide, hold the supply ring.
set ring_margin {20.16 22.68}
set macro_channel 20.16
# The SRAMs' well and Metal1 shapes reach their edges, and cells that abut them break the kit's NWell
# and Metal1 spacing rules (up to 1.8 um), so rows stop this far from every macro.
set macro_halo 3.0
set pin_keepout 20.0
# Pin layers of the west and east edges, and of the south edge
set pin_layers {Metal3 Metal2}

# Macro rows, west to east. The north row is flush with the west edge, the south row with the east edge.
set north_row {u_bulk_buffer.u_sram u_tt2.u_ss_buffer u_tt1.u_ss_buffer u_tt1.u_cs_buffer}
set south_row {u_tt2.u_cs_buffer u_tt3.u_ss_buffer u_tt3.u_cs_buffer}

# Scan
set scan_chains 8
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1

# Placement
set place_density 0.60

# Routing
# Metal1 carries only pin access and the rails, so global routing starts at Metal2.
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal2
