# The abstract LEF and the pin map read back: outline, pins by edge and layer, obstructions

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set lef $views_dir/hub_repeater_tt.lef
set pin_map $views_dir/hub_repeater_tt_pins.csv
set failures 0

proc result {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} { incr failures }
}

proc finish {} {
  puts "END lef"
  exit [expr {$::failures ? 1 : 0}]
}

# Outline of the floorplan, fixed at RTL freeze
lassign $core_size core_width core_height
lassign $ring_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {![file isfile $lef] || [catch {read_lef $lef} message]} {
  result lef_read 0 "[file tail $lef] missing or unread"
  finish
}
set master [[ord::get_db] findMaster hub_repeater_tt]
if {$master eq "NULL"} {
  result lef_read 0 "no macro hub_repeater_tt in [file tail $lef]"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
result lef_read [expr {[$master getType] eq "BLOCK"}] "macro hub_repeater_tt, class [$master getType]"

# Size
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
result lef_size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "%.2f x %.2f um, the floorplan's die %.2f x %.2f um" $width $height $die_width $die_height]

# Signal pins
set sides {
  west {core_clk core_rst_n up_* hc_*}
  east {dn1_* dn2_* dn3_*}
  south {apb_* test_mode scan_en scan_in* scan_out*}
}
set edge_layers [dict create west [lindex $pin_layers 0] east [lindex $pin_layers 0] \
  south [lindex $pin_layers 1] north [lindex $pin_layers 1]]
set lef_pins [dict create]
set wrong {}
set counts [dict create west 0 east 0 south 0 north 0 inside 0]
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    lappend supply "$name [$mterm getSigType] on $layers"
    if {$layers ne $supply_pin_layer} { lappend wrong "$name on $layers" }
    continue
  }
  if {[llength $boxes] != 1} {
    lappend wrong "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
  if {$x1 <= 0} {
    set edge west
  } elseif {$x2 >= $width} {
    set edge east
  } elseif {$y1 <= 0} {
    set edge south
  } elseif {$y2 >= $height} {
    set edge north
  } else {
    set edge inside
  }
  dict incr counts $edge
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  if {$edge ne $wanted} {
    lappend wrong "$name on the $edge edge, wants $wanted"
  } elseif {$layer ne [dict get $edge_layers $edge]} {
    lappend wrong "$name on $layer, the $edge edge takes [dict get $edge_layers $edge]"
  }
  dict set lef_pins $name [list [string tolower [$mterm getIoType]] $edge $layer \
    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
result lef_pins [expr {![llength $wrong]}] \
  "[dict size $lef_pins] signal pins and [join $supply {, }], [llength $wrong] wrong [lrange $wrong 0 5]"

# Counts and order along each edge
set planned {west 42 east 102 south 101 north 0 inside 0}
result lef_pin_counts [expr {$counts eq $planned}] "by edge $counts, planned $planned"

proc span {pattern axis} {
  set values {}
  dict for {name pin} $::lef_pins {
    if {[string match $pattern $name]} { lappend values [lindex $pin [expr {$axis eq "x" ? 3 : 4}]] }
  }
  if {![llength $values]} { return {0 0} }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [span dn1_* y] dn1_low dn1_high
lassign [span dn2_* y] dn2_low dn2_high
lassign [span dn3_* y] dn3_low dn3_high
lassign [span hc_* y] hc_low hc_high
lassign [span up_* y] up_low up_high
lassign [span apb_* x] apb_low apb_high
lassign [span scan_* x] scan_low scan_high
set ordered [expr {$dn1_low > $dn2_high && $dn2_low > $dn3_high && $hc_high < $up_low && $apb_high < $scan_low}]
result lef_pin_order $ordered [format "east dn1 %.0f-%.0f, dn2 %.0f-%.0f, dn3 %.0f-%.0f; west up_ %.0f-%.0f over hc_ %.0f-%.0f;\
 south apb_ %.0f-%.0f west of scan_ %.0f-%.0f (um)" $dn1_low $dn1_high $dn2_low $dn2_high $dn3_low $dn3_high \
  $up_low $up_high $hc_low $hc_high $apb_low $apb_high $scan_low $scan_high]

# Obstructions
# Every layer that carries the block's metal over the core must be blocked there: Metal1 for the
# rails, the signal layers, and TopMetal1 and TopMetal2 for the grid.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign $core core_x1 core_y1 core_x2 core_y2
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set open {}
foreach layer $blocked_layers {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $core_x1 && $y1 <= $core_y1 && $x2 >= $core_x2 && $y2 >= $core_y2} { set covered 1 }
    }
  }
  if {!$covered} { lappend open $layer }
}
set extents [lmap layer [lsort [dict keys $obstructions]] {
  set rects [dict get $obstructions $layer]
  format "%s %s" $layer [join [lmap rect $rects {format "(%.2f %.2f %.2f %.2f)" {*}$rect}] " "]
}]
result lef_obstructions [expr {![llength $open]}] \
  "core ([join $core { }]) blocked on [expr {[llength $blocked_layers] - [llength $open]}] of [llength $blocked_layers] layers,\
 open on [expr {[llength $open] ? $open : "none"}]; [join $extents {; }]"

# Pin map against the LEF
if {![file isfile $pin_map]} {
  result pin_map 0 "[file tail $pin_map] missing"
  finish
}
set file [open $pin_map]
set lines [split [string trimright [read $file] \n] \n]
close $file
set mismatches {}
set listed [dict create]
if {![string match "# hub_repeater_tt *" [lindex $lines 0]] || [lindex $lines 1] ne "port,direction,edge,layer,x,y"} {
  lappend mismatches "header lines"
}
foreach line [lrange $lines 2 end] {
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
    lappend mismatches "unparsed '$line'"
    continue
  }
  lassign $fields name direction edge layer x y
  dict set listed $name 1
  if {![dict exists $lef_pins $name]} {
    lappend mismatches "$name not in the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction lef_edge lef_layer lef_x lef_y
  if {$direction ne $lef_direction || $edge ne $lef_edge || $layer ne $lef_layer || abs($x - $lef_x) > 0.001 || abs($y - $lef_y) > 0.001} {
    lappend mismatches [format "%s %s %s %s (%.3f, %.3f) against %s %s %s (%.3f, %.3f)" \
      $name $direction $edge $layer $x $y $lef_direction $lef_edge $lef_layer $lef_x $lef_y]
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $listed $name]} { lappend mismatches "$name not in the map" }
}
result pin_map [expr {![llength $mismatches]}] \
  "[dict size $listed] ports against [dict size $lef_pins] LEF pins, [llength $mismatches] differ [lrange $mismatches 0 3]"
finish
