# Placed instances by class, with the hold cells ahead of the SRAM inputs

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set database $build_dir/pnr/7_final.odb
if {[info exists ::env(CELLS_DB)]} { set database $::env(CELLS_DB) }
set report $build_dir/reports/cell_classes.txt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }

if {![file exists $database]} {
  puts "FAIL database: no $database"
  puts "CELL CLASSES FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Classes
# Each rule gives a row of the table, an instance-name pattern and the masters allowed under it, and the
# first rule that matches an instance takes it. The patterns are the prefixes that the flow's steps give
# their cells. A step that starts naming its cells differently leaves them unclassified, which fails the script.
set rules {}
proc rule {row name masters} {
  lappend ::rules [list $row $name $masters]
}
set buffers {sg13g2_buf_*}
set delay_cells {sg13g2_dlygate4sd* sg13g2_buf_*}
set gates {sg13g2_inv_* sg13g2_nand* sg13g2_nor* sg13g2_and* sg13g2_or* sg13g2_xor* sg13g2_xnor*
  sg13g2_a2* sg13g2_o2* sg13g2_mux*}

# Synthesis
# Yosys names its cells _N_. The registers and the wrappers' kit cells keep their RTL names.
rule "logic" {^_[0-9]+_$} $gates
rule "flops: scan flops" {^u_\w+\.} {sg13g2_sdfrbp*}

# Release 1.1's ECO (eco/eco_stage.tcl)
# The ECO's new flops keep their register names and fall under the scan flops above. Its other cells carry the
# prefix eco_, with the tool's own prefix after it where a repair step named them.
rule "ECO: logic (eco_cell_)" {^eco_cell_[0-9]+$} $gates
rule "ECO: clock leaf buffers (eco_clock_leaf_)" {^eco_clock_leaf_[0-9]+_[0-9]+$} $buffers
rule "ECO: scan enable and reset buffers (eco_fanout_)" {^eco_fanout_[0-9]+$} $buffers
rule "ECO: repair buffers (eco_fanout, eco_rebuffer, ...)" {^eco_(fanout|wire|max_cap|max_length|load_slew|rebuffer|split)[0-9]+$} $buffers
rule "ECO: setup clones (eco_clone)" {^eco_clone[0-9]+$} $gates
rule "ECO: hold cells (eco_hold)" {^eco_hold[0-9]+$} $delay_cells
rule "ECO: antenna diodes (eco_ANTENNA_)" {^eco_ANTENNA_[0-9]+$} {sg13g2_antennanp}

# Scan stitching (flow/scan_stitch.tcl)
rule "flops: lockup latches" {^scan_lockup_[0-9]+_[0-9]+$} {sg13g2_dllrq_1}

# Clock trees
# clkbuf_ and clkload are the tree builder's own prefixes. clock_gate_root, clock_free_root, clock_split, clock_relay,
# clock_delay, rx_root and rx_leaf are given in flow/cts.tcl, and the clock gates and clock muxes are the wrappers' u_cell.
rule "clock tree: tree builder buffers (clkbuf_)" {^clkbuf_} $buffers
rule "clock tree: tree builder dummy loads (clkload)" {^clkload[0-9]+$} {sg13g2_buf_* sg13g2_inv_*}
rule "clock tree: root and trunk buffers (clock_*_root)" {^clock_(gate|free)_root[0-9]*$} $buffers
rule "clock tree: fanout split buffers (clock_split)" {^clock_split[0-9]+$} $buffers
rule "clock tree: far-leaf relay buffers (clock_relay)" {^clock_relay[0-9]+$} $buffers
rule "clock tree: receive tree root and leaf buffers (rx_root, rx_leaf)" {^rx_(root|leaf)_(up|dn[1-3])_[0-9]+$} $buffers
rule "clock tree: clock gates" {\.u_cell$} {sg13g2_slgcp_1 sg13g2_lgcp_1}
rule "clock tree: clock muxes" {^u_clk_mux_\w+\.u_cell$} {sg13g2_mux2_*}
rule "clock tree: skew-balance delay cells (clock_delay)" {^clock_delay[0-9]+$} $delay_cells

# Spare cells (flow/spares.tcl)
# Each of the 32 groups holds the same mix and its own tie cells, named spare_<group>_<cell>_<index>.
rule "spare" {^spare_[0-9]+_(flop|clock_gate|leaf_buffer|buffer|mux2|nand2|nor2|inv|xor2|a21oi|o21ai|tielo|tiehi)_[0-9]+$} \
  {sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_buf_16 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1
    sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_tielo sg13g2_tiehi}

# Hold repair, at the tree, in shift mode, at global route and in the ECO
rule "hold cells (hold)" {^hold[0-9]+$} $delay_cells

# Repair buffers
# place comes from timing-driven global placement, which keeps the buffers of its own repair. The next
# prefixes are repair_design's (slew, capacitance, fanout, long wires) and repair_timing's (setup).
rule "repair buffers: placement (place)" {^place[0-9]+$} $buffers
rule "repair buffers: slew, capacitance, fanout (fanout, wire, ...)" {^(fanout|wire|max_cap|max_length|load_slew)[0-9]+$} $buffers
rule "repair buffers: setup (rebuffer, split)" {^(rebuffer|split)[0-9]+$} $buffers
rule "repair: setup clones (clone)" {^clone[0-9]+$} $gates
rule "repair buffers: ECO stage, long wires into setup misses (eco_setup_buffer_)" {^eco_setup_buffer_[0-9]+$} $buffers
# The ECO stage names a group's buffer eco_split_ROUND_NET_GROUP and a driver's eco_split_ROUND_NET_driver, and
# insert_buffer appends the next instance number to either.
rule "repair buffers: ECO stage, nets over an electrical limit (eco_split_)" {^eco_split_[0-9]+_[0-9]+_(driver)?[0-9]+$} $buffers

# Antenna diodes
# sram_diode_ names the diodes that the route stage placed beside the SRAM pins, ANTENNA_ those of repair_antennas.
rule "antenna diodes: SRAM pins (sram_diode_)" {^sram_diode_[0-9]+$} {sg13g2_antennanp}
rule "antenna diodes: antenna repair (ANTENNA_)" {^ANTENNA_[0-9]+$} {sg13g2_antennanp}

# Tie cells
# repair_tie_fanout names each tie after its load, so any name is taken here.
rule "tie cells: lockup latch resets (scan_tie_)" {^scan_tie_[0-9]+_[0-9]+$} {sg13g2_tiehi}
rule "tie cells" {.} {sg13g2_tielo sg13g2_tiehi}

# Port buffers
# input and output are buffer_ports' prefixes. The scan ports' buffers are named in flow/scan_stitch.tcl.
rule "port buffers: inputs (input)" {^input[0-9]+$} $buffers
rule "port buffers: outputs (output)" {^output[0-9]+$} $buffers
rule "port buffers: scan ports (scan_*_buffer)" {^(scan_in_[0-9]+_buffer|scan_out_buffer_[0-9]+|scan_en_buffer)$} $buffers

rule "SRAMs" {^u_\w+\.u_\w+\.u_macro$} {RM_IHPSG13_1P_*}

# Fill, from filler_placement in flow/finish.tcl
rule "fill" {^FILLER_} {sg13g2_fill_* sg13g2_decap_*}

proc classify {name master} {
  foreach rule $::rules {
    lassign $rule row pattern masters
    if {![regexp $pattern $name]} continue
    foreach glob $masters {
      if {[string match $glob $master]} { return $row }
    }
  }
  return ""
}

# Count and area
set counts [dict create]
set areas [dict create]
foreach rule $rules {
  dict set counts [lindex $rule 0] 0
  dict set areas [lindex $rule 0] 0.0
}
set unclassified {}
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set row [classify [$inst getName] [$master getName]]
  if {$row eq ""} {
    lappend unclassified "[$inst getName] ([$master getName])"
    continue
  }
  if {[string match "hold cells*" $row]} { lappend hold_cells $inst }
  dict incr counts $row
  dict set areas $row [expr {[dict get $areas $row] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Hold cells by stage
# A hold cell belongs to the first of the flow's stage databases in which its name appears. The split is made
# only when every stage database is there, each written after the one before and none after the database read,
# because a stage of another run can hold the same names for other cells.
set stages {5_cts_func {clock tree, functional mode} 5_cts {clock tree, shift mode} 6_1_grt {global route}
  6_route {detailed route} 6_eco ECO}
set stage_lines {}
set unsplit ""
set previous 0
dict for {stage step} $stages {
  set path $build_dir/pnr/$stage.odb
  if {![file exists $path]} {
    set unsplit "no $path"
    break
  }
  if {[file mtime $path] < $previous || [file mtime $path] > [file mtime $database]} {
    set unsplit "$path is out of order with the other stages or newer than $database"
    break
  }
  set previous [file mtime $path]
}

set left [lmap inst $hold_cells {$inst getName}]
if {$unsplit eq ""} {
  dict for {stage step} $stages {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $build_dir/pnr/$stage.odb
    set stage_block [[$stage_db getChip] getBlock]
    set found 0
    set later {}
    foreach name $left {
      if {[$stage_block findInst $name] ne "NULL"} { incr found } else { lappend later $name }
    }
    odb::dbDatabase_destroy $stage_db
    set left $later
    lappend stage_lines [format "  %-12s %6d  %s" $stage $found $step]
  }
  if {[llength $left]} { lappend stage_lines [format "  %-12s %6d" "not found" [llength $left]] }
} else {
  lappend stage_lines "NOTE hold cells by stage: not split, since $unsplit"
}

# Hold cells ahead of the SRAMs
# The cone of a hold cell's output is followed through buffers and delay cells only, so it ends at the first
# gate or register. The SRAMs' clock pins are left out.
proc sram_inputs_reached {inst} {
  set reached {}
  set seen [dict create]
  set waiting [list $inst]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock]} {
          if {[[$load getMTerm] getSigType] ne "CLOCK" && [[$load getNet] getSigType] ne "CLOCK"} {
            lappend reached "[$load_inst getName]/[[$load getMTerm] getName]"
          }
          continue
        }
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate4sd* [$master getName]]} continue
        if {[dict exists $seen [$load_inst getName]]} continue
        dict set seen [$load_inst getName] 1
        lappend waiting $load_inst
      }
    }
  }
  return $reached
}

set sram_hold_cells 0
set sram_pins [dict create]
foreach inst $hold_cells {
  set reached [sram_inputs_reached $inst]
  if {![llength $reached]} continue
  incr sram_hold_cells
  foreach pin $reached { dict set sram_pins $pin 1 }
}

# SRAM inputs driven by logic, and the tied ones (A_DLY, the BIST pins and the bit masks)
set sram_driven 0
set sram_tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} { incr sram_tied } else { incr sram_driven }
  }
}

# Table
set lines [list "Cell classes of $database" ""]
lappend lines [format "%-60s %8s %12s" class count "area um2"]
set total_count 0
set total_area 0.0
foreach rule $rules {
  set row [lindex $rule 0]
  if {$row eq "fill"} continue
  lappend lines [format "%-60s %8d %12.1f" $row [dict get $counts $row] [dict get $areas $row]]
  incr total_count [dict get $counts $row]
  set total_area [expr {$total_area + [dict get $areas $row]}]
}
lappend lines [format "%-60s %8d %12.1f" "placed instances without fill" $total_count $total_area]
lappend lines [format "%-60s %8d %12.1f" "fill" [dict get $counts fill] [dict get $areas fill]]
lappend lines [format "%-60s %8d" "unclassified" [llength $unclassified]]
lappend lines ""
lappend lines "Hold cells by the stage that added them"
lappend lines {*}$stage_lines
lappend lines ""
lappend lines [format "Hold cells ahead of SRAM inputs: %d of %d hold cells, on %d of %d SRAM inputs driven by logic (%d more are tied)" \
  $sram_hold_cells [llength $hold_cells] [dict size $sram_pins] $sram_driven $sram_tied]
if {$sram_hold_cells < 1100 || $sram_hold_cells > 1600} {
  lappend lines "NOTE hold cells on SRAM inputs: $sram_hold_cells, outside the 1,100 to 1,600 that the design review (R9) expected"
}
lappend lines ""

set failed [llength $unclassified]
if {$failed} {
  lappend lines "FAIL unclassified: [llength $unclassified] instances in no class, first [join [lrange $unclassified 0 9] {, }]"
  lappend lines "CELL CLASSES FAIL"
} else {
  lappend lines "CELL CLASSES PASS"
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
