# Scan chains, stitched by clock tree and location after global placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A port's net inside the block, behind its port buffer, which is added where the port had no load yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] [string map {[ _ ] ""} $name]_buffer]
  set inside [odb::dbNet_create $block [$buffer getName]_X]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inside
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $buffer setPlacementStatus PLACED
  return $inside
}

# Clock source of a net: a port, or the output of a gate or mux, past buffers
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list none [$net getName]] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} { return [list inst [$inst getName] $master] }
    set net [[$inst findITerm A] getNet]
  }
}

# Functional clock of a tree: through gates and buffers, and through a mux on its functional input (A0)
proc clock_domain {net} {
  while 1 {
    set root [clock_root $net]
    lassign $root kind name master
    if {$kind ne "inst"} { return $name }
    set inst [[ord::get_db_block] findInst $name]
    switch -glob $master {
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
      default { return $name }
    }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Units: a flop, or a synchronizer's two stages, which must stay together so that a chain never leaves a first stage
# Spare flops are left out by name, because their clock and scan inputs are tied.
set scan_masters [dict values $scan_flops]
set units {}
set paired {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  if {[dict exists $paired $name]} continue
  if {[string match *sync*.u_stage1 $name]} {
    set second [$block findInst [string range $name 0 end-1]2]
    if {$second ne "NULL"} {
      dict set paired [$second getName] 1
      lappend units [list $inst $second]
      continue
    }
  }
  if {[string match *sync*.u_stage2 $name]} {
    set first [$block findInst [string range $name 0 end-1]1]
    if {$first ne "NULL"} continue
  }
  lappend units [list $inst]
}

# Trees and their functional clocks
set trees [dict create]
set domains [dict create]
foreach unit $units {
  set clock_net [[[lindex $unit 0] findITerm CLK] getNet]
  set tree [$clock_net getName]
  dict lappend trees $tree $unit
  if {![dict exists $domains $tree]} { dict set domains $tree [clock_domain $clock_net] }
}

# Order within a tree: serpentine over 20 um strips
proc order_by_location {units} {
  set strip [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order of trees: from a start point, always to the nearest end of a tree not yet taken, which is
# then run from that end. Returns {tree unit} pairs.
proc sequence_trees {names start} {
  set left [dict create]
  foreach tree $names {
    dict set left $tree [order_by_location [dict get $::trees $tree]]
  }
  set sequence {}
  set here $start
  while {[dict size $left]} {
    set best ""
    dict for {tree ordered} $left {
      foreach reversed {0 1} {
        set end [expr {$reversed ? [lindex $ordered end 0] : [lindex $ordered 0 0]}]
        set gap [distance $here [location $end]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $tree $reversed] }
      }
    }
    lassign $best gap tree reversed
    set ordered [dict get $left $tree]
    if {$reversed} { set ordered [lreverse $ordered] }
    foreach unit $ordered {
      lappend sequence [list $tree $unit]
    }
    set here [location [lindex $ordered end end]]
    dict unset left $tree
  }
  return $sequence
}

# Chains
# Every chain begins and ends on core_clk flops, so that scan_in and scan_out are timed against core_clk in
# both modes. The core_clk trees follow one another and are cut into the eight chains. The receive and APB
# trees (about 5% of the flops) go together into the middle of one host chain, so that each adds one lockup latch.
set core_trees {}
set other_trees {}
foreach tree [lsort [dict keys $trees]] {
  if {[dict get $domains $tree] eq "core_clk"} {
    lappend core_trees $tree
  } else {
    lappend other_trees $tree
  }
}
if {![llength $core_trees]} { error "no scan flop is clocked from core_clk" }
set scan_in_box [lindex [[lindex [[$block findBTerm scan_in\[0\]] getBPins] 0] getBoxes] 0]
set start [list [$scan_in_box xMin] [$scan_in_box yMin]]
set core_sequence [sequence_trees $core_trees $start]
set other_sequence {}
set other_flops 0
if {[llength $other_trees]} {
  set other_sequence [sequence_trees $other_trees [location [lindex $core_sequence end end 0]]]
  foreach item $other_sequence {
    incr other_flops [llength [lindex $item 1]]
  }
}

# Lengths in flops, a lockup latch not counted, with the total dealt out evenly. A synchronizer pair that
# falls on a cut moves the cut by one flop.
set flop_total [llength [join [join [dict values $trees]]]]
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  lappend lengths [expr {$flop_total / $scan_chains + ($i < $flop_total % $scan_chains)}]
}

proc tree_changes {sequence} {
  set changes 0
  for {set k 1} {$k < [llength $sequence]} {incr k} {
    if {[lindex $sequence $k 0] ne [lindex $sequence $k-1 0]} { incr changes }
  }
  return $changes
}

# Each chain in turn is tried as the host, and the one with the fewest lockup latches, then the shortest
# wire into and out of the other trees, is kept.
set best ""
for {set host 0} {$host < $scan_chains} {incr host} {
  set parts {}
  set next 0
  set target 0
  set taken 0
  for {set i 0} {$i < $scan_chains} {incr i} {
    incr target [expr {[lindex $lengths $i] - ($i == $host ? $other_flops : 0)}]
    set part {}
    while {$next < [llength $core_sequence]} {
      set size [llength [lindex $core_sequence $next 1]]
      if {$i < $scan_chains - 1 && $taken + $size > $target} break
      lappend part [lindex $core_sequence $next]
      incr taken $size
      incr next
    }
    lappend parts $part
  }

  # The host's core part is split where it passes from one tree to the next, if it does, else in the middle.
  set part [lindex $parts $host]
  if {[llength $part] < 2} continue
  set middle [expr {[llength $part] / 2}]
  set split $middle
  set boundary 0
  for {set k 1} {$k < [llength $part]} {incr k} {
    if {[lindex $part $k 0] eq [lindex $part $k-1 0]} continue
    if {!$boundary || abs($k - $middle) < abs($split - $middle)} {
      set split $k
      set boundary 1
    }
  }
  if {[llength $other_sequence]} {
    lset parts $host [concat [lrange $part 0 $split-1] $other_sequence [lrange $part $split end]]
  }

  set lockups 0
  foreach chain $parts {
    incr lockups [tree_changes $chain]
  }
  set wire 0
  if {[llength $other_sequence]} {
    set wire [expr {[distance [location [lindex $part $split-1 1 end]] [location [lindex $other_sequence 0 1 0]]] +
                    [distance [location [lindex $other_sequence end 1 end]] [location [lindex $part $split 1 0]]]}]
  }
  if {$best eq "" || $lockups < [lindex $best 0] || ($lockups == [lindex $best 0] && $wire < [lindex $best 1])} {
    set best [list $lockups $wire $host $parts]
  }
}
if {$best eq ""} { error "no chain can host the [llength $other_trees] trees of other clocks" }
lassign $best planned_lockups host_wire host chains
set chains [lmap part $chains {lmap item $part {lindex $item 1}}]

# Stitching
set scan_enable [port_net scan_en]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set lockup_count 0

proc place_beside {new inst} {
  set box [$inst getBBox]
  $new setLocation [$box xMin] [$box yMin]
  $new setPlacementStatus PLACED
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.txt w]
set chain_ends {}
set chain_lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set previous_net [port_net scan_in\[$i\]]
  set previous_tree ""
  set previous_inst ""
  set flops 0
  set chain_lockups 0
  set trees_seen {}
  foreach unit [lindex $chains $i] {
    foreach flop $unit {
      set clock_net [[$flop findITerm CLK] getNet]
      set tree [$clock_net getName]
      if {$previous_tree ne "" && $tree ne $previous_tree} {
        # A lockup latch, open while the launching clock is low, holds the shifted bit across the skew between two trees.
        set name scan_lockup_${i}_$lockup_count
        set lockup [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master scan_tie_${i}_$lockup_count]
        place_beside $lockup $previous_inst
        place_beside $tie $previous_inst
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$lockup findITerm RESET_B] connect [output_net $tie L_HI]
        set previous_net [output_net $lockup Q]
        incr lockup_count
        incr chain_lockups
      }
      [$flop findITerm SCD] connect $previous_net
      [$flop findITerm SCE] connect $scan_enable
      set previous_net [output_net $flop Q]
      set previous_tree $tree
      set previous_inst $flop
      incr flops
      if {$tree ni $trees_seen} { lappend trees_seen $tree }
    }
  }

  # The RTL ties scan_out low; that driver gives way to a buffer from the last flop.
  set out_net [[$block findBTerm scan_out\[$i\]] getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $out_net]
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
      error "scan_out\[$i\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$i]
  place_beside $buffer $previous_inst
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net

  # Ends
  set first_inst [lindex $chains $i 0 0]
  set first_tree [[[$first_inst findITerm CLK] getNet] getName]
  set last [$previous_inst getName]
  if {[string match *sync*.u_stage1 $last]} { error "chain $i ends on the synchronizer stage $last" }
  foreach end [list $first_tree $previous_tree] {
    if {[dict get $domains $end] ne "core_clk"} { error "chain $i begins or ends on tree $end of [dict get $domains $end]" }
  }
  puts $report [format "chain %d: %d flops, %d trees, first %s, last %s" $i $flops [llength $trees_seen] \
    [$first_inst getName] $last]
  lappend chain_ends [format "chain %d: %d lockup latches, first on %s (%s), last on %s (%s)" $i $chain_lockups \
    $first_tree [dict get $domains $first_tree] $previous_tree [dict get $domains $previous_tree]]
  lappend chain_lengths $flops
}
if {$lockup_count != $planned_lockups} { error "$lockup_count lockup latches stitched, $planned_lockups planned" }

# Summary
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
puts $report "lockup latches $lockup_count"
puts $report [format "lengths %s, spread %d flops (%.2f%% of the longest), lockup latches not counted" \
  $chain_lengths [expr {$longest - $shortest}] [expr {100.0 * ($longest - $shortest) / $longest}]]
puts $report [format "trees of other clocks in chain %d: %d flops, %.0f um of wire into and out of them" \
  $host $other_flops [expr {$host_wire / double($dbu)}]]
puts $report [join $chain_ends \n]
foreach tree [lsort [dict keys $trees]] {
  puts $report [format "tree %s: clock %s, %d flops" $tree [dict get $domains $tree] [llength [join [dict get $trees $tree]]]]
}
close $report
puts [exec cat $report_dir/scan_chains.txt]
