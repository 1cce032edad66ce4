# Procedures of the ECO round that its sessions share (eco/eco_stage.tcl, eco/eco_repair.tcl): net and cell
# queries, the placement rules for release 1.0's cells, and the detailed route. The sessions keep release 1.0's
# cells in before (name: master, location, orientation), its nets in before_nets (name: pins), and the names of
# the nets whose wires they destroyed in rerouted.

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "cell $name has no pin $pin" }
  return $iterm
}

# The detailed router writes a net with a non-default rule back without the first segment at its pin when it
# changes that net's wires (core_clk came out open from an antenna round), so before each route those nets'
# wires are destroyed and the router draws them afresh from their guides.
proc route {} {
  global report_dir rerouted
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1} message]} return
    if {![regexp {DRT-1231} $message] || ![regexp {([^ ]+)/([^ /]+) } $message -> inst_name pin]} { error $message }
    set net [[find_iterm $inst_name $pin] getNet]
    puts "DRT-1231 on [$net getName]: its wires are destroyed and the route runs again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
  }
  error "detailed route failed three times"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# A release 1.0 cell that the repair resized stays where it was. Where its new size would overlap another
# release 1.0 cell, it takes its old size back and is left alone from then on; the count is returned.
proc keep_resized_in_place {} {
  global before row_cells
  set block [ord::get_db_block]
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName]} continue
    lassign $location x y
    $inst setLocation $x $y
    $inst setOrient $orient
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set overlap 0
    foreach other_name [dict get $row_cells $y] {
      if {$other_name eq $name} continue
      set other [$block findInst $other_name]
      if {$other eq "NULL"} continue
      set box [$other getBBox]
      if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] == $y} { set overlap 1; break }
    }
    if {$overlap} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      incr reverted
    }
  }
  return $reverted
}

# Legalization moves only new cells: release 1.0's cells are locked, resized ones at their old place.
proc lock_others {} {
  global before
  keep_resized_in_place
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc legalize {} {
  set locked [lock_others]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed since release 1.0, or whose cells moved
proc changed_nets {} {
  global block before before_nets
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lrange [dict get $before $name] 1 2] eq [list [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  return $changed
}

# Release 1.0's cells by row, for the overlap test of resized cells
proc index_rows {} {
  global before row_cells
  set row_cells [dict create]
  dict for {name item} $before {
    lassign $item master location
    if {[string match sg13g2_fill* $master]} continue
    dict lappend row_cells [lindex $location 1] $name
  }
}
