# Functional ECO round on the released routed database

source flow/common.tcl
source flow/backend.tcl
# Procedures shared with the repair session
source [file join [file dirname [info script]] eco_route.tcl]

set release_dir $::env(ECO_RELEASE_PNR)
set work_dir $::env(ECO_WORK)
set prefix eco_
set max_fanout 8
set start_time [clock seconds]

proc step {label} {
  global start_time
  puts [format "ECO step %-34s at %5d s" $label [expr {[clock seconds] - $start_time}]]
}

# Release 1.0 with sign-off's parasitics
read_corners
read_db $release_dir/7_final.odb
foreach corner {slow fast} { read_spef -corner $corner $release_dir/7_final_$corner.spef }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
report_stage 6_eco_before
step "release 1.0 loaded"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells and net connections of release 1.0
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

remove_fillers
global_route -start_incremental
step "fillers removed"

# Netlist patch
# The edit script from eco/netlist_patch.py calls the procedures below. Clock, scan enable and reset pins of the
# new flops are connected later, once the flops have places.
set new_cells {}
set new_flops {}
set clock_requests [dict create]
set attach_requests [dict create]
set removed_flops {}
set sweep_nets {}
set tie_count 0


proc get_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc new_inst {name master_name} {
  global new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "cannot create $name, the name is taken" }
  lappend new_cells $inst
  return $inst
}

proc detach {iterm} {
  global sweep_nets
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend sweep_nets $net
    $iterm disconnect
  }
}

proc eco_cell {name master} { new_inst $name $master }

proc eco_flop {name master} {
  global new_flops
  lappend new_flops [new_inst $name $master]
}

proc eco_connect {name pin net_name} {
  set iterm [find_iterm $name $pin]
  detach $iterm
  $iterm connect [get_net $net_name]
}

proc eco_disconnect {name pin} { detach [find_iterm $name $pin] }

proc eco_tie {name pin value} {
  global tie_count prefix
  set tie [new_inst ${prefix}tie_$tie_count [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set net [get_net ${prefix}tie_net_$tie_count]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  eco_connect $name $pin [$net getName]
  incr tie_count
}

proc eco_attach {name pin net_name} {
  global attach_requests
  dict lappend attach_requests $net_name [find_iterm $name $pin]
}

proc eco_clock {name net_name} {
  global clock_requests
  dict lappend clock_requests $net_name [find_inst $name]
}

# An output port keeps its port buffer, whose input takes the new function.
proc eco_drive_port {port net_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} { error "port $port has no driver" }
  set inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    eco_connect [$inst getName] A $net_name
  } else {
    global prefix
    detach $driver
    set buffer [new_inst ${prefix}port_[string map {[ _ ] ""} $port] sg13g2_buf_4]
    [$buffer findITerm A] connect [get_net $net_name]
    [$buffer findITerm X] connect $net
  }
}

proc eco_remove_flop {name} {
  global removed_flops
  lappend removed_flops [find_inst $name]
}




source $work_dir/edits.tcl
puts "netlist patch: [llength $new_cells] cells created, [llength $new_flops] of them flops"
step "netlist patch applied"

# Scan inputs that follow a net through buffers and delay cells: a flop's SCD, a lockup latch's D or a scan_out buffer
proc scan_successors {net} {
  global lockup_cell
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($master eq $lockup_cell && $pin eq "D") || [string match scan_out_buffer* [$inst getName]]} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Removed registers leave their chains: the next scan input takes the removed flop's own scan input.
set removed_clocks {}
foreach flop $removed_flops {
  lappend removed_clocks [[$flop findITerm CLK] getNet]
  set scan_net [[$flop findITerm SCD] getNet]
  foreach iterm [scan_successors [[$flop findITerm Q] getNet]] {
    detach $iterm
    $iterm connect $scan_net
  }
  foreach iterm [$flop getITerms] { detach $iterm }
  puts "removed register [$flop getName]"
  odb::dbInst_destroy $flop
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where the neighbours pull each new cell: the mean of the cells that it connects to, repeated so that chains of
# new cells spread between their ends. Nets of more than 24 pins and clock nets do not pull.
proc mean_positions {cells} {
  set position [dict create]
  set is_new [dict create]
  foreach inst $cells { dict set is_new [$inst getName] 1 }
  for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} continue
        foreach other $pins {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set other_name [$other_inst getName]
          if {[dict exists $is_new $other_name]} {
            if {![dict exists $position $other_name]} continue
            lassign [dict get $position $other_name] x y
          } else {
            lassign [centre $other_inst] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
  }
  return $position
}

# Taps on release 1.0's buffer trees
# The patch names a release value by its first net, at the driver. Where release 1.0 carried that value across the
# block through its own buffers, the old loads sat at the far end, near the registers that the new cones also feed.
# Each new gate takes the copy of the value that reaches it soonest: the distance from the copy's driver to where
# the gate's neighbours pull it, divided by the driver's strength (a logic gate's counting half, for its stacked
# transistors), and 50 um for each buffer stage; a copy at the
# fanout limit is passed over. The release buffers then stay in use, and the patch adds no long wire on a weak
# driver.
proc is_plain_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

proc buffer_copies {net} {
  global before
  while {[set driver [net_driver $net]] ne "" && [is_plain_buffer [$driver getInst]]
         && [dict exists $before [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set copies [list [list $net 0]]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    lassign [lindex $copies $i] copy depth
    foreach iterm [input_iterms $copy] {
      set inst [$iterm getInst]
      if {![is_plain_buffer $inst] || ![dict exists $before [$inst getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend copies [list $out [expr {$depth + 1}]] }
    }
  }
  return $copies
}

proc retap {cells position} {
  global before_nets dbu max_fanout
  set moved 0
  foreach inst $cells {
    if {![dict exists $position [$inst getName]]} continue
    lassign [dict get $position [$inst getName]] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {![dict exists $before_nets [$net getName]]} continue
      set copies [buffer_copies $net]
      if {[llength $copies] < 2} continue
      set best ""
      foreach item $copies {
        lassign $item copy depth
        set driver [net_driver $copy]
        if {$driver eq ""} continue
        lassign [centre [$driver getInst]] dx dy
        if {$copy ne $net && [llength [input_iterms $copy]] >= $max_fanout} continue
        set strength 1
        regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> strength
        if {![is_plain_buffer [$driver getInst]]} { set strength [expr {$strength / 2.0}] }
        set cost [expr {(abs($dx - $x) + abs($dy - $y)) / double($strength) + 50.0 * $dbu * $depth}]
        if {$best eq "" || $cost < $best_cost} {
          set best $copy
          set best_cost $cost
        }
      }
      if {$best ne "" && $best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

set retapped [retap $new_cells [mean_positions $new_cells]]
puts "release buffer trees: $retapped new cell inputs moved to a nearer copy of their value"
step "retapped"

# Sweep
# Gates left without loads go, and then the gates that fed only them. Antenna diodes go with their net. Spare
# cells have no loads by design and stay.
proc sweepable {inst} {
  if {[string match spare_* [$inst getName]]} { return 0 }
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_* $master]} { return 0 }
  foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dll* sg13g2_dlh* sg13g2_*lgcp* sg13g2_fill* sg13g2_decap* sg13g2_antenna*} {
    if {[string match $pattern $master]} { return 0 }
  }
  return 1
}

proc live_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [input_iterms $net] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set swept {}
set work $sweep_nets
while {[llength $work]} {
  set work [lassign $work net]
  if {[catch {$net getName}]} continue
  set driver [net_driver $net]
  if {$driver eq "" || [live_loads $net]} continue
  set inst [$driver getInst]
  if {![sweepable $inst]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} { set dead 0 }
  }
  if {!$dead} continue
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [input_iterms $other] { odb::dbInst_destroy [$load getInst] }
      $iterm disconnect
      if {[$other getWire] ne "NULL"} { odb::dbWire_destroy [$other getWire] }
    } else {
      $iterm disconnect
      lappend work $other
    }
  }
  lappend swept [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
puts "sweep: [llength $swept] cells without loads removed"

# Every net that has loads must still have a driver.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [input_iterms $net]] && [net_driver $net] eq "" && ![llength [$net getBTerms]]} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} { error "[llength $open_nets] nets have loads but no driver after the patch: [lrange $open_nets 0 9]" }
step "swept"

# Placement of the new cells
# Each new cell starts where its neighbours pull it, is spread by the global placer and then legalized with every
# other cell locked.

# Release 1.0's cells by row, for the overlap test of resized cells (keep_resized_in_place, in legalize)
index_rows

set position [mean_positions $new_cells]
set core [$block getCoreArea]
foreach inst $new_cells {
  if {[dict exists $position [$inst getName]]} {
    lassign [dict get $position [$inst getName]] x y
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
# The global placer then spreads the new cells from there, every other cell fixed, to a density of 0.75. Packed
# into the nearest free sites by legalization alone, they filled the hub link's area to its last site and global
# routing overflowed there (eco-3b); spread greedily over 20 um bins to 75% use, they moved a median
# of 109 um from their targets, and setup read -2.27 ns on the extracted wires (eco-4).
set locked [lock_others]
global_placement -skip_initial_place -density 0.75 -overflow 0.1 -skip_io
foreach inst $locked { $inst setPlacementStatus PLACED }
set targets [dict create]
foreach inst $new_cells { dict set targets [$inst getName] [$inst getLocation] }
legalize
# Distance from each new cell's target to its legal place
set displacements [lsort -real -decreasing [lmap inst $new_cells {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] lx ly
  expr {(abs($tx - $lx) + abs($ty - $ly)) / double($dbu)}
}]]
puts [format "new cells legalized: largest move %.1f um, median %.1f um" [lindex $displacements 0] \
  [lindex $displacements [expr {[llength $displacements] / 2}]]]
step "new cells placed"

# Groups of at most eight loads, by location: serpentine over 20 um strips
proc location_order {insts} {
  global dbu
  set strip [expr {20 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc groups_of {items size} {
  set groups {}
  set count [llength $items]
  set group_count [expr {($count + $size - 1) / $size}]
  set per_group [expr {($count + $group_count - 1) / $group_count}]
  for {set first 0} {$first < $count} {incr first $per_group} {
    lappend groups [lrange $items $first [expr {$first + $per_group - 1}]]
  }
  return $groups
}

proc mean_location {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}

# Clock leaves of the new flops
# Release 1.0's leaves are at Liberty's fanout limit and keep their sinks. Each group of new flops gets a copy of
# a leaf's own branch (its balance delay cell and leaf buffer), driven from the net that feeds that leaf's branch,
# where that net still has room, so the new flops sit at leaf depth.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $found
}

proc is_sink {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master] || [string match sg13g2_dll* $master]}]
}

set clock_leaves {}
set leaf_count 0
dict for {root_name flops} $clock_requests {
  set root [$block findNet $root_name]
  set branches [dict create]
  foreach net [tree_nets $root] {
    set sinks 0
    foreach iterm [input_iterms $net] { if {[is_sink [$iterm getInst]]} { incr sinks } }
    if {!$sinks} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
    # A delay cell that drives sinks itself is slow at eight loads (eco-3: 2.64 ns against release 1.0's latest
    # 2.44 ns), so only a buffer's branch is copied.
    if {[string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
    set chain {}
    set inst [$driver getInst]
    while 1 {
      set chain [linsert $chain 0 [[$inst getMaster] getName]]
      set input [[$inst findITerm A] getNet]
      if {[llength [input_iterms $input]] > 1} break
      set driver [net_driver $input]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} break
      set inst [$driver getInst]
    }
    if {![dict exists $branches [$input getName]]} { dict set branches [$input getName] [list $input $chain] }
  }
  if {![dict size $branches]} { error "clock tree from $root_name has no leaves" }

  foreach group [groups_of [location_order $flops] $max_fanout] {
    lassign [mean_location $group] x y
    set best ""
    dict for {name branch} $branches {
      lassign $branch parent chain
      set room [expr {$max_fanout - [llength [input_iterms $parent]]}]
      if {$room < 1} continue
      lassign [mean_location [lmap iterm [input_iterms $parent] {$iterm getInst}]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no branch of $root_name has room for another leaf" }
    lassign $best parent chain
    set net $parent
    set cells {}
    foreach master $chain {
      set name ${prefix}clock_leaf_${leaf_count}_[llength $cells]
      set cell [new_inst $name $master]
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$cell findITerm X] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend cells $cell
    }
    foreach flop $group { [$flop findITerm CLK] connect $net }
    lappend clock_leaves [list [$parent getName] [lmap cell $cells {$cell getName}] [$net getName] [lmap flop $group {$flop getName}]]
    incr leaf_count
  }
}
puts "clock leaves: $leaf_count"

# Scan chain
# The new flops join one chain between two consecutive flops of the hub link's tree, the pair nearest to them,
# in an order by location from the first of the pair.
set link_leaves [dict create]
dict for {root_name flops} $clock_requests {
  foreach net [tree_nets [$block findNet $root_name]] { dict set link_leaves [$net getName] 1 }
}
set scan_order {}
set splice ""
if {[llength $new_flops]} {
  lassign [mean_location $new_flops] x y
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![dict exists $link_leaves [$clock getName]]} continue
    foreach next [scan_successors [[$inst findITerm Q] getNet]] {
      if {[[$next getMTerm] getName] ne "SCD"} continue
      set next_clock [[[$next getInst] findITerm CLK] getNet]
      if {![dict exists $link_leaves [$next_clock getName]]} continue
      lassign [centre $inst] ax ay
      lassign [centre [$next getInst]] bx by
      set distance [expr {abs(($ax + $bx) / 2 - $x) + abs(($ay + $by) / 2 - $y)}]
      if {$splice eq "" || $distance < $splice_distance} {
        set splice [list $inst $next]
        set splice_distance $distance
      }
    }
  }
  if {$splice eq ""} { error "no two consecutive scan flops on the new flops' clock tree" }
  lassign $splice first next
  set left $new_flops
  set here [centre $first]
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [centre [lindex $left $i]] fx fy
      set distance [expr {abs($fx - [lindex $here 0]) + abs($fy - [lindex $here 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    lappend scan_order $flop
    set here [centre $flop]
    set left [lreplace $left $best $best]
  }
  set scan_net [$next getNet]
  $next disconnect
  foreach flop $scan_order {
    [$flop findITerm SCD] connect $scan_net
    set scan_net [[$flop findITerm Q] getNet]
  }
  $next connect $scan_net
  puts "scan: [llength $scan_order] flops between [$first getName] and [[$next getInst] getName]"
}

# Scan enable and reset
# Their nets are at the fanout limit too. Each group of new pins gets a buffer of its own on the nearest net of the
# source's buffer tree that still has room, so no release 1.0 pin changes its driver.
set attach_count 0
proc attach_groups {source pins} {
  global max_fanout attach_count prefix
  set block [ord::get_db_block]
  set candidates {}
  foreach net [tree_nets $source] {
    if {[$net getSigType] eq "CLOCK"} continue
    set room [expr {$max_fanout - [llength [input_iterms $net]]}]
    if {$room < 1 || ![llength [input_iterms $net]]} continue
    lappend candidates [list $net $room [mean_location [lmap iterm [input_iterms $net] {$iterm getInst}]]]
  }
  set insts [location_order [lmap pin $pins {$pin getInst}]]
  set by_inst [dict create]
  foreach pin $pins { dict set by_inst [[$pin getInst] getName] $pin }
  foreach group [groups_of $insts $max_fanout] {
    lassign [mean_location $group] x y
    set best -1
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      lassign [lindex $candidates $i] net room where
      if {$room < 1} continue
      lassign $where cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} { error "no net in the tree of [$source getName] has room for another load" }
    lassign [lindex $candidates $best] net room where
    lset candidates $best 1 [expr {$room - 1}]
    set driver [net_driver $net]
    set master sg13g2_buf_2
    if {$driver ne "" && [is_buffer [$driver getInst]]} { set master [[[$driver getInst] getMaster] getName] }
    set buffer [new_inst ${prefix}fanout_$attach_count $master]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${prefix}fanout_${attach_count}_net]
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach inst $group {
      set pin [dict get $by_inst [$inst getName]]
      detach $pin
      $pin connect $out
    }
    incr attach_count
  }
}

set enable_source ""
if {[llength $new_flops]} {
  set enable_source [[[lindex $splice 0] findITerm SCE] getNet]
  while {[set driver [net_driver $enable_source]] ne "" && [is_buffer [$driver getInst]]} {
    set enable_source [[[$driver getInst] findITerm A] getNet]
  }
  attach_groups $enable_source [lmap flop $new_flops {$flop findITerm SCE}]
}
dict for {net_name pins} $attach_requests {
  attach_groups [$block findNet $net_name] $pins
}
puts "scan enable and reset: $attach_count buffers"
legalize
step "clock, scan and reset joined"

# Repair scope
# Release 1.0's cells are dont_touch, and so are its nets, except the data nets that the patch changed. The clock,
# scan enable and reset trees keep their own nets; the ECO's buffers on them are free.
set changed [changed_nets]
set tree_names [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set tree_names [$net getName] 1 }
}
foreach source [concat $enable_source [lmap name [dict keys $attach_requests] {$block findNet $name}]] {
  foreach net [tree_nets $source] { dict set tree_names [$net getName] 1 }
}
# The loads of those data nets, and of the patch's new nets, stay free as well, because the resizer cannot put a
# buffer ahead of a dont_touch pin. They can then be resized, which the cell report counts. The setup repair neither swaps pins, clones gates
# nor removes buffers, since each of these connects pins to nets that may be dont_touch (ODB-0373). The ECO's own
# clock leaves and scan enable and reset buffers are dont_touch as well.
set touchable 0
set free_loads [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before_nets $name]} {
    if {[$net getSigType] ne "CLOCK" && ![dict exists $tree_names $name]} {
      foreach iterm [input_iterms $net] { dict set free_loads [[$iterm getInst] getName] 1 }
    }
    continue
  }
  if {[dict exists $changed $name] && ![dict exists $tree_names $name]} {
    incr touchable
    foreach iterm [input_iterms $net] { dict set free_loads [[$iterm getInst] getName] 1 }
    continue
  }
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $free_loads $name]} { $inst setDoNotTouch 1 }
  if {[string match ${prefix}clock_leaf_* $name] || [string match ${prefix}fanout_* $name]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
}
puts "repair may change [dict size $changed] changed nets, of which $touchable are release 1.0 data nets\
 with [dict size $free_loads] cells on them left free"

# Parasitics: the placer's estimate on the changed nets, sign-off's extraction on the rest
proc refresh_parasitics {{source placement}} {
  global work_dir release_dir before_nets before block
  set drop [open $work_dir/changed_nets.txt w]
  puts $drop [join [dict keys [changed_nets]] \n]
  dict for {name pins} $before_nets {
    if {[$block findNet $name] eq "NULL"} { puts $drop $name }
  }
  # Removed cells' pins still appear in the coupling capacitances of unchanged nets.
  dict for {name item} $before {
    if {![string match sg13g2_fill* [lindex $item 0]] && [$block findInst $name] eq "NULL"} { puts $drop "cell $name" }
  }
  close $drop
  # read_spef drops every estimate, so the estimate of the changed nets (from placement, or from the global
  # route) is merged into the extracted file.
  estimate_parasitics -$source -spef_file $work_dir/estimate.spef
  foreach corner {slow fast} {
    exec python3 eco/spef_filter.py --spef $release_dir/7_final_$corner.spef --drop $work_dir/changed_nets.txt \
      --add $work_dir/estimate_$corner.spef --out $work_dir/parasitics_$corner.spef >@ stdout
    read_spef -corner $corner $work_dir/parasitics_$corner.spef
  }
  report_parasitic_annotation
}

refresh_parasitics
report_stage 6_eco_edit
step "parasitics"

# Failing paths through new cells
# The new cells start where their nets pull them, which can stretch a path that crosses the block, and the repair
# cannot move cells. Each new cell on a failing path moves towards the middle of its neighbours on that path,
# a few times over, and the cells are legalized again.
proc straighten_paths {} {
  global before
  set moved [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set insts {}
    foreach point [get_property $path_end points] {
      # a port starts or ends some paths, and has no cell
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]} inst]} continue
      if {![llength $insts] || [lindex $insts end] ne $inst} { lappend insts $inst }
    }
    for {set round 0} {$round < 6} {incr round} {
      for {set i 1} {$i < [llength $insts] - 1} {incr i} {
        set inst [lindex $insts $i]
        if {[dict exists $before [$inst getName]]} continue
        lassign [centre [lindex $insts [expr {$i - 1}]]] x0 y0
        lassign [centre [lindex $insts [expr {$i + 1}]]] x1 y1
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round(($x + ($x0 + $x1) / 2) / 2)}] [expr {round(($y + ($y0 + $y1) / 2) / 2)}]
        dict set moved [$inst getName] 1
      }
    }
  }
  return [dict size $moved]
}

# Repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15 -max_utilization 85
set_case_analysis 0 [get_ports {scan_en test_mode}]
# One pass only: on the real patch, later passes moved cells that another failing path needed (-0.22 ns after
# the first pass, -0.90 and -0.71 ns after the next two).
for {set pass 0} {$pass < 1} {incr pass} {
  lassign [corner_slack slow max] setup_wns
  if {$setup_wns >= 0} break
  set count [straighten_paths]
  puts "pass $pass: $count new cells moved along failing paths"
  if {!$count} break
  legalize
  refresh_parasitics
  # the moves stretch some nets of the new cells past the slew limit
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 15 -cap_margin 15 -max_utilization 85
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
# Resized release 1.0 cells that cannot keep their place take their old size back, and setup is repaired again
# without them.
for {set round 0} {$round < 3} {incr round} {
  set reverted [keep_resized_in_place]
  puts "resized release 1.0 cells that would overlap a neighbour, taken back: $reverted"
  if {!$reverted} break
  refresh_parasitics
  repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {$reverted} { error "resized release 1.0 cells still overlap their neighbours after three repairs" }
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 85
legalize
check_placement -verbose
report_stage 6_eco_repair
write_db $pnr_dir/6_eco_repaired.odb
step "repaired"
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repaired"} { exit }

# Stitching report, in the format of release 1.0's
# Each chain is traced from its scan_in port, and every scan flop must be on exactly one chain.
set release_scan [open $::env(ECO_RELEASE_SCAN)]
set release_lines [split [string trim [read $release_scan]] \n]
close $release_scan
set tree_counts [dict create]
set tree_clocks [dict create]
set release_chains [dict create]
foreach line $release_lines {
  if {[regexp {^tree (\S+): clock (\S+), (\d+) flops$} $line -> tree clock count]} {
    dict set tree_counts $tree $count
    dict set tree_clocks $tree $clock
  } elseif {[regexp {^chain (\d+): \d+ flops, (\d+) trees,} $line -> index trees]} {
    dict set release_chains $index $trees
  }
}
if {![dict size $tree_counts] || [dict size $release_chains] != $scan_chains} {
  error "cannot read release 1.0's stitching report $::env(ECO_RELEASE_SCAN):\
 [dict size $tree_counts] trees, [dict size $release_chains] chains in [llength $release_lines] lines"
}

proc tree_of {net} {
  global tree_counts
  while {![dict exists $tree_counts [$net getName]]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

foreach net $removed_clocks {
  set tree [tree_of $net]
  if {$tree eq ""} { error "the clock tree of a removed register is not in the stitching report" }
  dict incr tree_counts $tree -1
}
dict for {root_name flops} $clock_requests {
  set tree [tree_of [$block findNet $root_name]]
  if {$tree eq ""} { error "the clock tree $root_name of the new flops is not in the stitching report" }
  dict incr tree_counts $tree [llength $flops]
}

set chain_lines {}
set chain_total 0
set lockup_total 0
set joined ""
set on_chain [dict create]
for {set i 0} {$i < $scan_chains} {incr i} {
  set net [[$block findBTerm scan_in\[$i\]] getNet]
  set flops {}
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} { error "chain $i: [llength $next] scan inputs follow net [$net getName]" }
    set inst [[lindex $next 0] getInst]
    if {[string match scan_out_buffer* [$inst getName]]} break
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      incr lockup_total
    } else {
      lappend flops [$inst getName]
      dict set on_chain [$inst getName] $i
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $new_flops] && [dict exists $on_chain [[lindex $new_flops 0] getName]] && $joined eq ""} { set joined $i }
  lappend chain_lines [format "chain %d: %d flops, %d trees, first %s, last %s" $i [llength $flops] \
    [dict get $release_chains $i] [lindex $flops 0] [lindex $flops end]]
  incr chain_total [llength $flops]
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_flops]} { incr scan_total }
}
set tree_total [tcl::mathop::+ {*}[dict values $tree_counts]]
if {$chain_total != $scan_total || [dict size $on_chain] != $scan_total || $tree_total != $scan_total} {
  error "scan flops $scan_total, on chains $chain_total ([dict size $on_chain] distinct), in trees $tree_total"
}
set out [open $report_dir/scan_chains.txt w]
puts $out [join $chain_lines \n]
puts $out "lockup latches $lockup_total"
foreach tree [lsort [dict keys $tree_counts]] {
  puts $out [format "tree %s: clock %s, %d flops" $tree [dict get $tree_clocks $tree] [dict get $tree_counts $tree]]
}
close $out

set out [open $report_dir/6_eco_scan.txt w]
if {[llength $new_flops]} {
  lassign $splice first next
  puts $out "chain $joined takes [llength $scan_order] new flops between [$first getName] and [[$next getInst] getName]"
  foreach flop $scan_order { puts $out "  [$flop getName]" }
}
puts $out "registers removed [llength $removed_flops]"
close $out


# Clock arrival at the slow corner, on the placer's estimate for the new wires, before routing
set out [open $report_dir/6_eco_clock_leaves.txt w]
lassign [core_sink_latency] count earliest latest
puts $out [format "core_clk sinks %d, latency %.3f to %.3f ns, spread %.3f ns" $count $earliest $latest \
  [expr {$latest - $earliest}]]
foreach leaf $clock_leaves {
  lassign $leaf parent cells net sinks
  set arrivals [lsort -real [lmap sink $sinks {get_property [get_pins $sink/CLK] arrival_max_rise}]]
  puts $out [format "leaf %s from %s through %s on %s, %d sinks at %.3f to %.3f ns: %s" [lindex $cells end] $parent \
    [join $cells { }] $net [llength $sinks] [lindex $arrivals 0] [lindex $arrivals end] [join $sinks { }]]
}
close $out


# Wires
# Nets whose pins changed or moved are routed again. The detailed router writes a net with a non-default rule back
# without the first segment at its pin, which left core_clk open in release 1.0's own ECO, so those nets are
# routed afresh too.
set changed [changed_nets]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { dict set changed [$net getName] $net }
}
set rerouted {}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
step "global route ended"

# Repair at global route
# The placer's estimate read the new cells' long wires at about half their routed capacitance (eco-3: setup
# +0.001 ns after repair on that estimate, -1.750 ns once extracted), so setup and hold are repaired again on the
# global route's estimate of the changed nets, in the same scope, and what this repair changes is routed again
# incrementally.
refresh_parasitics global_routing
report_stage 6_eco_grt
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
for {set round 0} {$round < 3} {incr round} {
  set reverted [keep_resized_in_place]
  puts "resized release 1.0 cells that would overlap a neighbour, taken back: $reverted"
  if {!$reverted} break
  repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {$reverted} { error "resized release 1.0 cells still overlap their neighbours after three repairs" }
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 85
legalize
check_placement -verbose
dict for {name net} [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
refresh_parasitics global_routing
report_stage 6_eco_grt_repair
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
global_connect
write_db $pnr_dir/6_eco_placed.odb
step "repaired at global route"

# Detailed route
# An ECO's detailed route can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# That net's wires are then destroyed as well and the route runs again (eco/eco_route.tcl).
set_thread_count 8
route
step "detailed route"
set_thread_count $thread_count

# The round goes on after an extraction of this database in a session of its own (flow/extract.tcl), in
# eco/eco_repair.tcl. What that session needs of this one is written beside the database.
set out [open $work_dir/round_state.tcl w]
puts $out "# Written by eco/eco_stage.tcl for eco/eco_repair.tcl"
puts $out [list set before $before]
puts $out [list set before_nets $before_nets]
puts $out [list set new_flop_names [lmap flop $new_flops {$flop getName}]]
puts $out [list set rerouted_names $rerouted]
puts $out [list set leaf_count $leaf_count]
puts $out [list set attach_count $attach_count]
close $out
write_db $pnr_dir/6_eco_routed.odb
step "written"
