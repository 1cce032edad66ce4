# Spare cell groups for metal-only ECOs

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Group contents
# The flop, clock gate and leaf buffer are the design's own types. Each entry gives the name in the instance,
# the master, the count and the input pins.
set spare_mix {
  flop sg13g2_sdfrbpq_1 2 {D SCD SCE RESET_B CLK}
  clock_gate sg13g2_slgcp_1 1 {GATE SCE CLK}
  leaf_buffer sg13g2_buf_16 1 {A}
  buffer sg13g2_buf_2 2 {A}
  mux2 sg13g2_mux2_1 2 {A0 A1 S}
  nand2 sg13g2_nand2_1 3 {A B}
  nor2 sg13g2_nor2_1 3 {A B}
  inv sg13g2_inv_1 2 {A}
  xor2 sg13g2_xor2_1 1 {A B}
  a21oi sg13g2_a21oi_1 1 {A1 A2 B1}
  o21ai sg13g2_o21ai_1 1 {A1 A2 B1}
}
set spare_columns 8
set spare_rows 4
set tie_fanout 8
set group_rows 4

# Grid between the macro rows
# The band runs from the south macros' tops to the north macros' bottoms, less the halo and the soft keep-out
# in front of the SRAM pins, and each group sits at the centre of its cell of an 8 by 4 grid.
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set margin [expr {round(($macro_halo + $pin_keepout) * $dbu)}]
set band_bottom [expr {$band_bottom + $margin}]
set band_top [expr {$band_top - $margin}]
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $spare_columns}]
set pitch_y [expr {double($band_top - $band_bottom) / $spare_rows}]
puts [format "spare grid: %d by %d, pitch %.1f by %.1f um over %.1f to %.1f um" $spare_columns $spare_rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} { return $row }
  }
  return ""
}

proc inside_row {row x1 x2} {
  set box [$row getBBox]
  return [expr {[$box xMin] <= $x1 && $x2 <= [$box xMax]}]
}

proc blocked {x1 y1 x2 y2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} { return 1 }
  }
  return 0
}

# Cells and ties
# Every input is tied low, so the flops are held in reset and no output toggles. The nand2 inputs go to a
# tiehi instead, which gives an ECO a constant one inside the group.
set database [ord::get_db]
set spare_count 0
for {set group 0} {$group < $spare_columns * $spare_rows} {incr group} {
  set prefix [format spare_%02d $group]
  set cells {}
  set low_pins {}
  set high_pins {}
  foreach {kind master count pins} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$database findMaster $master] ${prefix}_${kind}_$i]
      lappend cells $inst
      foreach pin $pins {
        if {$kind eq "nand2"} { lappend high_pins [$inst findITerm $pin] } else { lappend low_pins [$inst findITerm $pin] }
      }
    }
  }
  set ties {}
  foreach {value pins port} [list lo $low_pins L_LO hi $high_pins L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set index [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block [$database findMaster sg13g2_tie$value] ${prefix}_tie${value}_$index]
      set net [odb::dbNet_create $block ${prefix}_tie${value}_${index}_net]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
      lappend ties $tie
    }
  }
  set cells [concat $ties $cells]

  # Placement at the grid point
  # The cells are packed into whole sites on four rows around the point and fixed there, so the legalizer
  # places every other cell around them.
  set column [expr {$group % $spare_columns}]
  set line [expr {$group / $spare_columns}]
  set centre_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
  set centre_y [expr {round($band_bottom + ($line + 0.5) * $pitch_y)}]
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set row_width [expr {$width / $group_rows}]
  set row [row_at $centre_x $centre_y]
  if {$row eq ""} { error "$prefix: no row at [expr {$centre_y / double($dbu)}] um" }
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set y [expr {[[$row getBBox] yMin] - ($group_rows / 2) * $row_height}]
  set start [expr {[[$row getBBox] xMin] + (($centre_x - $row_width / 2 - [[$row getBBox] xMin]) / $site_width) * $site_width}]
  set x $start
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x > $start && $x + $cell_width > $start + $row_width + 16 * $site_width} {
      set x $start
      incr y $row_height
    }
    set row [row_at $x $y]
    if {$row eq "" || ![inside_row $row $x [expr {$x + $cell_width}]] || [blocked $x $y [expr {$x + $cell_width}] [expr {$y + $row_height}]]} {
      error "$prefix: no free row for [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $cell_width
    incr spare_count
  }
}
puts "spare cells: $spare_count in [expr {$spare_columns * $spare_rows}] groups"

# Supplies, then dont_touch
# global_connect skips dont_touch cells, so the spares get their supplies first. The flops stay free, because
# the tree builder stops on a dont_touch flop (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
