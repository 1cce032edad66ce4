# Clock tree insertion delay and skew in functional mode, one corner a session

source flow/common.tcl

set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $pnr_dir/$stage.odb
if {[info exists ::env(STAGE_DB)]} { set database $::env(STAGE_DB) }
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }

# Limits (the specification's), insertion delay and skew in ns
set limits {
  core_clk {2.7 0.6}
  up_rx_clk {2.7 0.5}
  dn1_rx_clk {2.7 0.5}
  dn2_rx_clk {2.7 0.5}
  dn3_rx_clk {2.7 0.5}
  apb_pclk {}
}

set lines {}
set failures 0

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc verdict {passed line} {
  global failures
  if {!$passed} { incr failures }
  note "[expr {$passed ? "PASS" : "FAIL"}] $line"
}

# Both corners
# With several corners in one session the clock latencies can mix, so each corner gets its own
# session of this script, and this one only gathers their lines.
if {![info exists ::env(CORNER)]} {
  note "NOTE clock trees, stage $stage ($database), corners $corners"
  foreach corner $corners {
    set log $report_dir/clock_tree_${stage}_$corner.log
    set status [catch {exec env CORNER=$corner timeout 1800 openroad -no_init -no_splash -exit -threads 4 \
      -log $log [info script] > /dev/null 2>@1}]
    set result ""
    if {[file exists $log]} {
      set in [open $log]
      foreach line [split [read $in] \n] {
        if {[regexp {^(PASS|FAIL|NOTE) } $line]} { note $line }
        if {[regexp {^Error} $line]} { note "FAIL $corner: $line" }
        regexp "^CLOCK TREES $corner (PASS|FAIL)" $line -> result
      }
      close $in
    }
    if {$result eq "FAIL"} {
      incr failures
    } elseif {$result ne "PASS" || $status} {
      incr failures
      note "FAIL $corner: session ended without a verdict or with an error, see $log"
    }
  }
  note [expr {$failures ? "CLOCK TREES FAIL" : "CLOCK TREES PASS"}]
  set out [open $report_dir/clock_tree_$stage.txt w]
  puts $out [join $lines \n]
  close $out
  exit [expr {$failures ? 1 : 0}]
}

proc finish {} {
  global failures corner
  note [expr {$failures ? "CLOCK TREES $corner FAIL" : "CLOCK TREES $corner PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# Views of one corner
set corner $::env(CORNER)
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_libraries $corner]} {
  verdict 0 "$corner: no libraries known for this corner"
  finish
}
define_corners $corner
read_liberty $platform_dir/lib/[dict get $cell_libraries $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_libraries $corner].lib
}

if {![file exists $database]} {
  verdict 0 "$corner: database $database not found"
  finish
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A routed stage needs its SPEF, the corner's own where the flow wrote one. Before routing, the placement
# estimate stands in.
set spef $pnr_dir/$stage.spef
if {[file exists $pnr_dir/${stage}_$corner.spef]} { set spef $pnr_dir/${stage}_$corner.spef }
if {[info exists ::env(SPEF)]} { set spef $::env(SPEF) }
set estimated 0
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "from $spef"
} elseif {![info exists ::env(SPEF)] && [regexp {^[45]_} $stage]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set estimated 1
  set parasitics "estimated from placement"
} else {
  verdict 0 "$corner: parasitics $spef not found"
  finish
}

# Functional mode at the clock muxes
# OpenSTA keeps the core_clk arc of each clock mux although test_mode holds the select at 0, so core_clk
# would also reach every receive and APB register. That arc is disabled in this session.
set muxes [get_cells -quiet u_clk_mux_*.u_cell]
foreach mux $muxes {
  set select [sta::pin_sim_logic_value [get_pins [get_full_name $mux]/S]]
  if {![string match sg13g2_mux2_* [get_property $mux ref_name]] || $select ne "0"} {
    verdict 0 "$corner: clock mux [get_full_name $mux] is [get_property $mux ref_name] with select at $select"
    finish
  }
}
if {[llength $muxes] != 5} {
  verdict 0 "$corner: [llength $muxes] clock muxes u_clk_mux_*.u_cell, expected 5"
  finish
}
set_disable_timing -from A1 -to X $muxes

note "NOTE $corner: stage $stage ($database), parasitics $parasitics, func mode with propagated clocks"

# Parasitics of the clock nets
if {!$estimated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set unannotated 0
  set partly 0
  set clock_drivers {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      if {$partial eq ""} { set unannotated $count } else { set partly $count }
    } elseif {[regexp {^  \S+$} $line]} {
      # A load pin that a partly annotated driver lists under itself
      continue
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      # The tree builder's dummy loads drive no net, so they need no parasitics.
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
        if {$loads && [sta::is_clock $pin]} { lappend clock_drivers $name }
      } elseif {$name in $clock_ports} {
        lappend clock_drivers $name
      }
    } elseif {$line ne ""} {
      verdict 0 "$corner: unparsed parasitic annotation line \"$line\""
      finish
    }
  }
  if {[llength $clock_drivers]} {
    verdict 0 "$corner: [llength $clock_drivers] clock nets without parasitics, driven from [join [lrange $clock_drivers 0 9] {, }]"
    finish
  }
  note "NOTE $corner: $unannotated drivers without parasitics and $partly partly annotated, none of them on a clock tree"
}

# Sinks of each tree
# Every register, latch and SRAM clock pin must be reached by exactly one clock. Clock gates are not
# registers to OpenSTA, and their trees count with their clock. Spare flops (spare_*) have their clock pin tied
# and are no sink.
set reached [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend reached [get_full_name $pin] [get_name $clock]
  }
}
set sinks [dict create]
set problems {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_* $name]} {
    incr spare_pins
    continue
  }
  set clocks [expr {[dict exists $reached $name] ? [dict get $reached $name] : {}}]
  if {[llength $clocks] != 1} {
    lappend problems "$name reached by [llength $clocks] clocks ($clocks)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    lappend problems "$name has no clock arrival ($arrival)"
    continue
  }
  dict lappend sinks [lindex $clocks 0] [list $name $arrival]
}
note "NOTE spare flop clock pins left out: $spare_pins"
if {[llength $problems]} {
  verdict 0 "$corner: [llength $problems] clock pins cannot be given to one tree, first [lrange $problems 0 4]"
  finish
}
set sram_pins [lsearch -all -inline -index 0 [dict get $sinks core_clk] */A_CLK]
if {[llength $sram_pins] != 7} {
  verdict 0 "$corner: [llength $sram_pins] SRAM clock pins on core_clk, expected 7"
  finish
}

# Insertion delay and skew
note "NOTE $corner: arrivals are late arrivals of the rising edge from the clock port, with the constraints' derates"
dict for {clock limit} $limits {
  if {![dict exists $sinks $clock]} {
    verdict 0 "$clock $corner: no sinks"
    continue
  }
  set arrivals [lsort -real -index 1 [dict get $sinks $clock]]
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  set text [format "%s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
    $clock $corner [llength $arrivals] $earliest $latest $skew]
  if {$clock eq "core_clk"} { set text "$text, 7 SRAM clock pins counted" }
  set places "earliest $earliest_pin, latest $latest_pin"
  if {![llength $limit]} {
    note "NOTE $text, no limit, $places"
    continue
  }
  lassign $limit insertion_limit skew_limit
  verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit}] \
    [format "%s (limits %.2f and %.2f ns), %s" $text $insertion_limit $skew_limit $places]
}

# Receive tree stages
# Each receive tree is walked back from its latest EB sink (behind the root gate) and from its latest
# ungated sink to the port. Every cell on the way is named with its delay and that of the wire that it
# drives, so the report shows what sets the insertion. A cell that the walk cannot follow fails the report.
proc clock_input {cell} {
  set ref [get_property $cell ref_name]
  if {[string match sg13g2_*lgcp_* $ref]} { return CLK }
  if {[string match sg13g2_mux2_* $ref]} { return A0 }
  if {[string match sg13g2_buf_* $ref] || [string match sg13g2_dlygate* $ref]} { return A }
  return ""
}

proc stage_kind {cell ref} {
  set name [get_full_name $cell]
  if {[string match sg13g2_*lgcp_* $ref]} { return "root gate" }
  if {[string match sg13g2_mux2_* $ref]} { return "test clock mux" }
  if {[string match sg13g2_dlygate* $ref] || [string match clock_delay* $name]} { return "delay cell" }
  return buffer
}

# Stages from the port to one sink as {kind cell ref delay}, with the port buffer and the leaf named
proc clock_stages {sink} {
  set stages {}
  set pin [get_pins $sink]
  set arrival [get_property $pin arrival_max_rise]
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set input [clock_input $cell]
    if {$input eq ""} { error "no clock input known on [get_full_name $cell] ([get_property $cell ref_name])" }
    set input_pin [get_pins [get_full_name $cell]/$input]
    set input_arrival [get_property $input_pin arrival_max_rise]
    set ref [get_property $cell ref_name]
    lappend stages [list [stage_kind $cell $ref] [get_full_name $cell] $ref [expr {$arrival - $input_arrival}]]
    set pin $input_pin
    set arrival $input_arrival
  }
  set stages [lreverse $stages]
  if {[llength $stages] < 3 || [lindex $stages 0 0] ne "buffer" || [lindex $stages 1 0] ne "test clock mux"} {
    error "$sink is not reached through a port buffer and the test clock mux"
  }
  lset stages 0 0 "port buffer"
  if {[lindex $stages end 0] eq "buffer"} { lset stages end 0 leaf }
  return [list $arrival $stages]
}

foreach clock {up_rx_clk dn1_rx_clk dn2_rx_clk dn3_rx_clk} {
  if {![dict exists $sinks $clock]} continue
  set paths [dict create]
  set branch_delays [dict create]
  if {[catch {
    foreach sink [lsort -real -index 1 [dict get $sinks $clock]] {
      lassign [clock_stages [lindex $sink 0]] port_arrival stages
      set branch [expr {[lsearch -index 0 $stages "root gate"] >= 0 ? "EB" : "ungated"}]
      dict set paths $branch [list [lindex $sink 0] [lindex $sink 1] $port_arrival $stages]
      if {$branch eq "ungated"} {
        foreach stage $stages {
          if {[lindex $stage 0] eq "delay cell"} { dict set branch_delays [lindex $stage 1] [lindex $stage 2] }
        }
      }
    }
  } message]} {
    verdict 0 "$clock $corner: stages not found, $message"
    continue
  }
  foreach branch {EB ungated} {
    if {![dict exists $paths $branch]} {
      verdict 0 "$clock $corner: no $branch sink"
      continue
    }
    lassign [dict get $paths $branch] sink arrival port_arrival stages
    set text [lmap stage $stages {format "%s %s (%s) %.3f" {*}$stage}]
    note [format "NOTE %s %s: %s path to %s, %.3f ns: port %.3f, %s" $clock $corner $branch $sink $arrival \
      $port_arrival [join $text {, }]]
  }
  note [format "NOTE %s %s: %d delay cells on the ungated branch (%s)" $clock $corner [dict size $branch_delays] \
    [join [lsort -unique [dict values $branch_delays]] {, }]]
}

finish
