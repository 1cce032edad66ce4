# Clock trees, timing repair at the slow and fast corners, legal placement

source flow/common.tcl
source flow/backend.tcl

read_corners
read_db $pnr_dir/4_place.odb
read_sdc constraints/func.sdc
set_corner_rc
set_dont_use $dont_use_cells

# Scan enable and test mode trees
# The placed database can reach this stage with scan_en on one port buffer and every scan flop as its load,
# which also stalls antenna repair on that one net, and test_mode reaches every clock gate and mux from one
# driver. Repair passes over nets under case analysis, so both are freed while their trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_utilization 80
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Clock gates at their groups' centres
# Each gate goes to the centre of the registers that it clocks, where the tree builder puts its root buffer,
# so that the gate's weak output drives a short wire.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Spare clock gates drive nothing, so they are left out here and below.
set gates {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  if {![string match spare_* [get_full_name $gate]]} { lappend gates $gate }
}
foreach gate $gates {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  [sta::sta_to_db_inst $gate] setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
detailed_placement

# Gate trunk
# The root gates join core_clk through a trunk of their own, so that they are not as deep as the free
# registers' leaves, and the free registers get a tree of their own beside it. buf_4 keeps the builder from
# taking the two nets as already buffered; both buffers become buf_16 after the tree.
set root_gates {}
foreach gate $gates {
  if {[string match u_cg_* [get_full_name $gate]]} { lappend root_gates $gate }
}
set core_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
  [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]] -filter "direction == output"]]
set gate_pins {}
set sum_x 0.0
set sum_y 0.0
foreach gate $root_gates {
  lappend gate_pins [get_pins [get_full_name $gate]/CLK]
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $gate_pins -buffer_name clock_gate_root -net_name clock_gate_trunk \
  -location [list [expr {$sum_x / [llength $root_gates] / $dbu}] [expr {$sum_y / [llength $root_gates] / $dbu}]]
set free_pins [get_pins -of_objects $core_net -filter "direction == input"]
set free_pins [lsearch -all -inline -not -glob [lmap pin $free_pins {get_full_name $pin}] clock_gate_root*]
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $free_pins] -buffer_name clock_free_root \
  -net_name clock_free_trunk -location [list $centre_x $centre_y]
detailed_placement
estimate_parasitics -placement

# Clock trees
# The builder's own latency balance delays each clock gate's input to the free registers' arrival, which puts
# the gated trees later still, so it is turned off (-no_insertion_delay) and the trees are balanced below.
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters stay at 8 sinks. The tree is built
# without the tool's own rule, because repair_timing stops on it (ODB-0445); the trunk gets ours below.
# The clock ports keep their sg13g2_buf_4 port buffers. The tree builder skips any net on which it finds
# one of its own buffer types, so buf_4 stays out of its list and the trees start below the port buffers.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none \
  -no_insertion_delay

set_propagated_clock [all_clocks]

# Clock port and trunk buffers
# The tree builder leaves these alone, and a buf_4 is slow to drive a trunk.
set port_buffers [lmap cell [get_cells {clock_gate_root* clock_free_root*}] {get_full_name $cell}]
foreach port {core_clk up_rx_clk dn1_rx_clk dn2_rx_clk dn3_rx_clk apb_pclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_buf_4"} { lappend port_buffers [$inst getName] }
  }
}
foreach name $port_buffers { replace_cell [get_cells $name] sg13g2_buf_16 }
puts "buf_16 at [join $port_buffers {, }]"
estimate_parasitics -placement

# Clock gates beside their roots
# The builder puts each gated tree's root buffer at the middle of the tree, which can lie hundreds of microns
# from the gate, and the gate's weak output then takes 0.6 ns. Each gate moves next to its root buffer.
foreach gate $gates {
  set gate_inst [sta::sta_to_db_inst $gate]
  set loads {}
  foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
  $gate_inst setLocation {*}[[lindex $loads 0] getLocation]
}
detailed_placement
estimate_parasitics -placement

# Receive tree roots
# The builder gives each receive mux output a tree of its own, which puts the EB root gate two buffers below
# the mux, and it hangs the gate's sinks on leaves of about four, so the gate's root buffer drives 16 leaves
# and the fanout split below adds a level. The EB sinks then came out 1.4 to 1.6 ns after the pin against the
# planned 0.9 ns. The gate moves back onto the mux output, and its sinks are grouped again at eight a leaf,
# so the tree is port buffer, mux, gate, root buffer and leaves. Buffers left without loads are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach port {up dn1 dn2 dn3} {
  set mux_net [[[$block findInst u_clk_mux_$port.u_cell] findITerm X] getNet]
  set eb_gate [$block findInst u_rx_$port.u_eb_gate.u_cell]
  set clock_pin [$eb_gate findITerm CLK]
  set old_net [$clock_pin getNet]
  if {$old_net ne $mux_net} {
    $clock_pin disconnect
    $clock_pin connect $mux_net
    remove_unloaded $old_net
  }

  set root_net ""
  foreach iterm [[[$eb_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root_net [[[$iterm getInst] findITerm X] getNet] }
  }
  set sinks {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      # The builder's dummy loads have no output net.
      set output_net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} { lappend nets $output_net }
    }
    if {$net ne $root_net} { odb::dbNet_destroy $net }
  }

  # Leaves along the longer side of the EB, eight sinks or fewer each
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + 7) / 8}]
  set per_group [expr {([llength $points] + $groups - 1) / $groups}]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_16]

  # More than 64 sinks need a second root buffer beside the first, on the gate's output, because a third
  # level would cost more than the gate's extra load.
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set root [$iterm getInst] }
  }
  set roots [list $root]
  set root_nets [list $root_net]
  for {set count 1} {$count < ($groups + 7) / 8} {incr count} {
    set extra [odb::dbInst_create $block $leaf_master rx_root_${port}_$count]
    set extra_net [odb::dbNet_create $block rx_root_${port}_${count}_net]
    $extra_net setSigType CLOCK
    [$extra findITerm A] connect [[$eb_gate findITerm GCLK] getNet]
    [$extra findITerm X] connect $extra_net
    $extra setLocation {*}[$root getLocation]
    $extra setPlacementStatus PLACED
    lappend roots $extra
    lappend root_nets $extra_net
  }

  set leaf_count 0
  for {set first 0} {$first < [llength $points]} {incr first $per_group} {
    set name rx_leaf_${port}_$leaf_count
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [lindex $root_nets [expr {$leaf_count * [llength $roots] / $groups}]]
    [$leaf findITerm X] connect $leaf_net
    set sum_x 0.0
    set sum_y 0.0
    set group [lrange $points $first [expr {$first + $per_group - 1}]]
    foreach point $group {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $leaf_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $leaf setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $leaf setPlacementStatus PLACED
    incr leaf_count
  }
  puts "receive tree $port: EB gate on [$mux_net getName], [llength $sinks] sinks on $groups leaves under [llength $roots] root buffers"
}
detailed_placement
estimate_parasitics -placement

# Clock net fanout
# Liberty's fanout limit of 8 binds the tree too, but the builder can give a gated tree's root more loads
# than that. Such a net gets a buf_8 for each group of at most eight loads, grouped by position.
proc split_clock_net {net} {
  global dbu
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [lrange $loads $first [expr {$first + $per_group - 1}]] {
      lassign $load x y inst pin
      lappend pins [get_pins [$inst getName]/$pin]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split -net_name clock_split_net \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
  puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 8} { split_clock_net $net }
}
estimate_parasitics -placement

# Far leaves
# The builder can hang a few sinks at the die's edge on a leaf buffer hundreds of microns away (the
# stream tree's upstream port registers), and that wire alone took their clock slew past 150 ps at the
# typical corner. Sinks more than 250 um from their driver get a buf_8 of their own at their centre.
set relays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 250 * $dbu} { lappend far [list $x $y $iterm] }
  }
  if {![llength $far]} continue
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign $load x y iterm
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_relay -net_name clock_relay_net \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  incr relays
}
puts "far leaves: $relays relay buffers"
detailed_placement
estimate_parasitics -placement

# Skew balance
# The tree builder balances each gate's own tree, but not the gated trees against the free branches, whose
# registers then see the clock well over a nanosecond early. Early sinks get delay cells against the latest
# sinks of their clock, over a few passes with timing updated in between. A leaf buffer that drives only sinks
# gets its delay at its input, so the sinks keep its slew. A sink on a net that also feeds the tree further
# down gets its own delay cell, because delay ahead of that driver would move the later sinks as well.
# Clock gates count as registers, but their trees follow them, so they are no sinks here. all_registers also
# lists the receive and APB registers under core_clk, through the clock muxes, so core_clk's sinks leave out
# every register that another clock reaches. Each receive and APB tree is balanced against its own latest
# sinks, because the ungated branch ahead of its gate is otherwise early.
set clock_count [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] { dict incr clock_count [get_full_name $pin] }
}

proc sink_pins {clock} {
  global clock_count
  set pins {}
  set core [expr {[get_name $clock] eq "core_clk"}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$core && [dict get $clock_count [get_full_name $pin]] > 1} continue
    if {[string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend pins $pin
  }
  if {[get_name $clock] eq "core_clk"} {
    foreach inst [macro_instances] { lappend pins [get_pins [$inst getName]/A_CLK] }
  }
  return $pins
}

# Each sink's net, with the sinks on it and their arrivals; a net counts as a leaf when it feeds only sinks
proc sink_nets {pins} {
  set nets [dict create]
  foreach pin $pins {
    dict set nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $nets
}

proc leaf_driver {net sinks} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$driver eq ""} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} { return "" }
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[dict exists $sinks [get_full_name $load]]} continue
    # The tree builder's dummy loads drive nothing.
    foreach iterm [[sta::sta_to_db_inst [get_cells -of_objects $load]] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { return "" }
      }
    }
  }
  return $cell
}

proc delay_before {pin cell} {
  global dbu
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_delay -net_name clock_delay_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Delay cells by their delay at the slow corner, longest first
set delay_cells {{0.55 sg13g2_dlygate4sd3_1} {0.30 sg13g2_dlygate4sd2_1} {0.17 sg13g2_dlygate4sd1_1} {0.08 sg13g2_buf_2}}
proc delay_cell {need} {
  global delay_cells
  foreach entry $delay_cells {
    lassign $entry delay cell
    if {$need >= $delay} { return $cell }
  }
  return ""
}

# The target is set once, at the 98th percentile of the sinks, so a few late lockup latches
# don't set it and a delay cell that comes out longer than listed moves no other sink.
set targets [dict create]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [sink_pins $clock] { lappend arrivals [get_property $pin arrival_max_rise] }
  if {![llength $arrivals]} continue
  set arrivals [lsort -real $arrivals]
  dict set targets [get_name $clock] [lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]]
  puts [format "%s: sinks %d, earliest %.3f ns, target %.3f ns" [get_name $clock] [llength $arrivals] \
    [lindex $arrivals 0] [dict get $targets [get_name $clock]]]
}

# Sinks of one tree root, through the tree's buffers, delay cells and clock gates
proc root_sinks {root} {
  set sinks {}
  set inst [[ord::get_db_block] findInst $root]
  set nets [list [[$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc arrival_spread {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set count [llength $arrivals]
  return [list $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
}

# Where the spread comes from: the free tree and each gated tree, before any delay is added
set core_sinks [dict create]
foreach pin [sink_pins [get_clocks core_clk]] { dict set core_sinks [get_full_name $pin] 1 }
set free_root [get_full_name [get_cells clock_free_root*]]
foreach root [concat $free_root [lmap gate $gates {get_full_name $gate}]] {
  set pins [lmap pin [root_sinks $root] {if {[dict exists $core_sinks [get_full_name $pin]]} {set pin} else continue}]
  if {![llength $pins]} continue
  puts [format "tree %s: sinks %d, arrival %.3f / %.3f / %.3f ns (earliest / median / latest)" $root {*}[arrival_spread $pins]]
}

# Root delays
# The free registers' tree has neither a gate nor the gates' trunk ahead of it, and the gated trees differ in
# depth and reach, so each tree's sinks come out early by about the same amount. Delay cells ahead of a tree's
# root (the free root buffer's input, or a root gate's clock pin) move all of its sinks together, until its
# latest sink meets the target, and the passes below then trim the rest. A later gate clock also gives its
# enable more time.
set root_delays 0
foreach root [concat $free_root [lmap gate $root_gates {get_full_name $gate}]] {
  set pins [lmap pin [root_sinks $root] {if {[dict exists $core_sinks [get_full_name $pin]]} {set pin} else continue}]
  if {![llength $pins]} continue
  set input [get_pins $root/[expr {$root eq $free_root ? "A" : "CLK"}]]
  for {set count 0} {$count < 6} {incr count} {
    set cell [delay_cell [expr {[dict get $targets core_clk] - [lindex [arrival_spread $pins] 3]}]]
    if {$cell eq ""} break
    delay_before $input $cell
    estimate_parasitics -placement
    incr root_delays
  }
  puts [format "tree %s: %d delay cells at its root, sinks now %.3f / %.3f / %.3f ns" $root $count \
    {*}[lrange [arrival_spread $pins] 1 end]]
}
puts "root delays: $root_delays delay cells"

# Receive trees are matched only to within 0.2 ns of their target. They are asynchronous to every other
# clock, so their insertion buys nothing, and each delay cell that lifts the ungated branch would only add
# hold delay on the receive inputs. The specification allows them 0.5 ns of skew.
set rx_allowance 0.2

set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  dict for {name target} $targets {
    if {[string match *_rx_clk $name]} { set target [expr {$target - $rx_allowance}] }
    set nets [sink_nets [sink_pins [get_clocks $name]]]
    dict for {net sinks} $nets {
      set leaf [leaf_driver $net $sinks]
      if {$leaf ne ""} {
        set cell [delay_cell [expr {$target - [tcl::mathfunc::max {*}[dict values $sinks]]}]]
        if {$cell ne ""} {
          delay_before [get_pins -of_objects $leaf -filter "direction == input"] $cell
          incr inserted
        }
        continue
      }
      dict for {pin arrival} $sinks {
        set cell [delay_cell [expr {$target - $arrival}]]
        if {$cell ne ""} {
          delay_before [get_pins $pin] $cell
          incr inserted
        }
      }
    }
  }
  puts "skew balance pass $pass: $inserted delay cells"
  incr added $inserted
  if {!$inserted} break
  estimate_parasitics -placement
}
puts "skew balance: $added delay cells on the clock trees"

detailed_placement
estimate_parasitics -placement

# Port budgets after the tree
# The hub link and APB port delays follow the tree, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_tree

# Timing repair
# Extracted wires come out longer than the placement estimate, so slew and capacitance are repaired with margin.
# The clock gates have moved since scan_en and test_mode were buffered, so both are freed again for it.
repair_timing -setup -repair_tns 100 -max_utilization 80
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 25 -max_utilization 80
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Trunk rule
# The trunk runs from the core_clk port through single-load buffers, and ends with the first net that branches,
# which carries the clock to the roots at the core's centre. It gets double width and double spacing.
proc single_buffer_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set net [[$block findBTerm core_clk] getNet]
set trunk_nets [list $net]
while {[set buffer [single_buffer_load $net]] ne ""} {
  set net [[$buffer findITerm X] getNet]
  lappend trunk_nets $net
}
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
  puts "trunk rule on [$net getName]"
}

global_connect
report_stage 5_cts
write_db $pnr_dir/5_cts_func.odb
