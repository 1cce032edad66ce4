# Floorplan: outline, macros, keep-outs, pins and rows

source flow/common.tcl

read_libraries
read_layouts
read_verilog $build_dir/synth/hub_repeater_tt.v
link_design hub_repeater_tt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Netlist clean-up
# Each tie cell gets one load before ABC's buffers go, so that no tie is left driving a port through a removed buffer.
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers

# Cell and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[dict exists $scan_flops [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
}

# Outline
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The outline was derived once, at RTL freeze, from the cells, their scan growth and the macros at the planned
# utilization, rounded up to whole sites and rows. The same derivation on this netlist is printed beside it.
set site_width 0.48  ;# CoreSite
set row_height 3.78
set derived_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set derived_width [expr {ceil(sqrt($derived_area * $aspect_ratio) / $site_width) * $site_width}]
set derived_height [expr {ceil($derived_width / $aspect_ratio / $row_height) * $row_height}]
lassign $core_size core_width core_height
set row_width [expr {-$macro_channel}]
foreach wrapper $north_row {
  set row_width [expr {$row_width + [lindex [macro_size [find_macro $wrapper]] 0] + $macro_channel}]
}
if {$core_width < $row_width} {
  error "the north macro row needs $row_width um, wider than the core's $core_width um"
}
lassign $ring_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# Metal1 to Metal5 take the cells' own grid (0.48 um sites, 0.42 um pitch in each 3.78 um row), which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro rows
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# North row in R0, top edges on the core's top edge, pins facing south into the core
set x $core_left
set north_boxes {}
foreach wrapper $north_row {
  set inst [find_macro $wrapper]
  lassign [macro_size $inst] width height
  fix_macro $inst $x [expr {$core_top - $height}] R0
  lappend north_boxes [list $x [expr {$core_top - $height}] [expr {$x + $width}] $core_top]
  set x [expr {$x + $width + $macro_channel}]
}

# South row in MX, bottom edges on the core's bottom edge, pins facing north
set x $core_right
set south_boxes {}
foreach wrapper [lreverse $south_row] {
  set inst [find_macro $wrapper]
  lassign [macro_size $inst] width height
  set x [expr {$x - $width}]
  fix_macro $inst $x $core_bottom MX
  set south_boxes [linsert $south_boxes 0 [list $x $core_bottom [expr {$x + $width}] [expr {$core_bottom + $height}]]]
  set x [expr {$x - $macro_channel}]
}

set unplaced [expr {[llength [macro_instances]] - [llength $north_row] - [llength $south_row]}]
if {$unplaced} { error "$unplaced macros are in neither row" }

# Keep-outs
proc add_blockage {box soft} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} { $blockage setSoft }
}

# A channel between two macros of a row is a dead end, so no cell may be placed in it.
foreach boxes [list $north_boxes $south_boxes] side {north south} {
  for {set i 0} {$i + 1 < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
    lassign [lindex $boxes [expr {$i + 1}]] bx1 by1 bx2 by2
    if {$side eq "north"} {
      add_blockage [list $ax2 [expr {max($ay1, $by1)}] $bx1 $core_top] 0
    } else {
      add_blockage [list $ax2 $core_bottom $bx1 [expr {min($ay2, $by2)}]] 0
    }
  }
}

# Only buffers and repair cells may sit right in front of a macro's pin edge.
foreach box $north_boxes {
  lassign $box x1 y1 x2 y2
  add_blockage [list $x1 [expr {$y1 - $pin_keepout}] $x2 $y1] 1
}
foreach box $south_boxes {
  lassign $box x1 y1 x2 y2
  add_blockage [list $x1 $y2 $x2 [expr {$y2 + $pin_keepout}]] 1
}

# Pins
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend found [get_full_name $port] }
  }
  return [lsort -dictionary -unique $found]
}

set north_lowest [tcl::mathfunc::min {*}[lmap box $north_boxes {lindex $box 1}]]
set south_highest [tcl::mathfunc::max {*}[lmap box $south_boxes {lindex $box 3}]]
set west_top [expr {$north_lowest - $pin_keepout}]
set west_split [expr {$margin_y + 0.4 * ($west_top - $margin_y)}]
set east_bottom [expr {$south_highest + $pin_keepout}]
set east_top [expr {$die_height - $margin_y}]
set east_step [expr {($east_top - $east_bottom) / 3.0}]
set south_end [expr {[lindex $south_boxes 0 0] - $pin_keepout}]
set south_split [expr {$margin_x + 0.75 * ($south_end - $margin_x)}]

set_io_pin_constraint -region [format "left:%.2f-%.2f" $west_split $west_top] \
  -pin_names [ports {core_clk core_rst_n up_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $margin_y $west_split] \
  -pin_names [ports {hc_*}]
foreach port {dn1 dn2 dn3} index {2 1 0} {
  set low [expr {$east_bottom + $index * $east_step}]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" $low [expr {$low + $east_step}]] \
    -pin_names [ports ${port}_*]
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $margin_x $south_split] \
  -pin_names [ports {apb_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_split $south_end] \
  -pin_names [ports {test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -corner_avoidance $margin_y

# Rows
# The kit has no tap cells, so rows are only cut back from the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Record
set report [open $report_dir/floorplan.txt w]
puts $report [format "cells %d (flip-flops %d, ABC buffers removed %d)" $cell_count $flop_count $buffers_before]
puts $report [format "cell area %.0f um2, scan growth %.0f um2, macro area %.0f um2" $cell_area $scan_area $macro_area]
puts $report [format "core %.2f x %.2f um (fixed), die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "derived from this netlist: core %.2f x %.2f um" $derived_width $derived_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $pnr_dir/2_floorplan.odb
