# One Liberty view read back in a fresh session, its interface arcs against the block's own port timing

set mode $::env(MODE)
set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set own_timing $::env(OWN_TIMING)
set spef_name $::env(SPEF_NAME)
set work $::env(WORK)
set tolerance [expr {$::env(TOLERANCE_PS) / 1000.0}]
set label "$mode $corner"

proc result {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc finish {} {
  puts "END liberty $::label"
  exit
}

# Library, cell and the parasitics it was written with
if {![file isfile $liberty]} {
  result "liberty $label" 0 "missing [file tail $liberty]"
  finish
}
set file [open $liberty]
set header [gets $file]
close $file
set expected_header "/\\* hub_repeater_tt $mode mode, $corner corner, with (\\S+);"
if {![regexp $expected_header $header -> written_with]} { set written_with "no header" }
if {[catch {read_liberty $liberty} message]} {
  result "liberty $label" 0 "read_liberty failed: $message"
  finish
}
set library hub_repeater_tt_${mode}_$corner
set cell [get_lib_cells -quiet $library/hub_repeater_tt]
if {[llength $cell] != 1} {
  result "liberty $label" 0 "no cell hub_repeater_tt in a library $library"
  finish
} else {
  result "liberty $label" [expr {$written_with eq $spef_name}] \
    "cell hub_repeater_tt in library $library, written with $written_with, expected $spef_name"
}

# Own figures
set figures {}
set file [open $own_timing]
while {[gets $file line] >= 0} {
  set fields [split $line]
  if {[llength $fields] != 5 || [lindex $fields 1] ni {setup hold clock_to_output}} {
    result "liberty $label own figures" 0 "unparsed line '$line'"
    continue
  }
  lappend figures $fields
}
close $file
if {![llength $figures]} { result "liberty $label own figures" 0 "none in [file tail $own_timing]" }

# A wrapper that drives every input of the model from a port of its own and loads every output with
# nothing but its own pin, as the own figures are taken
set directions {}
foreach lib_pin [get_lib_pins $library/hub_repeater_tt/*] {
  dict set directions [regsub {\[\d+\]$} [get_name $lib_pin] ""] [get_property $lib_pin direction]
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set lib_port [$ports next]
  if {[$lib_port is_bus_bit]} continue
  set name [$lib_port name]
  set range ""
  if {[$lib_port is_bus]} {
    set indices {}
    set members [$lib_port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper $work/wrapper_${mode}_$corner.v
set file [open $wrapper w]
puts $file "module views_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  hub_repeater_tt u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_wrapper
sta::find_delays

# Arc values in ns, {rise value fall value} by the data or output edge
proc arc_values {clock port role} {
  set values {}
  foreach edge [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$port]] {
    if {[$edge role] ne $role} continue
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] ne "rise"} continue
      dict set values [$arc to_edge_name] [lindex [$edge arc_delay_strings $arc 0 5] end]
    }
  }
  return $values
}

set roles {setup setup hold hold clock_to_output {Reg Clk to Q}}
foreach figure $figures {
  lassign $figure port check clock own_rise own_fall
  set item "liberty $label $port $check/$clock"
  set model [arc_values $clock $port [dict get $roles $check]]
  set passed 1
  set parts {}
  set worst 0.0
  foreach edge {rise fall} own [list $own_rise $own_fall] {
    if {![dict exists $model $edge] || ![string is double -strict $own]} {
      set passed 0
      lappend parts "$edge model [expr {[dict exists $model $edge] ? [dict get $model $edge] : "none"}] own $own"
      continue
    }
    set value [dict get $model $edge]
    set difference [expr {$value - $own}]
    if {abs($difference) > abs($worst)} { set worst $difference }
    if {abs($difference) > $tolerance} { set passed 0 }
    lappend parts [format "%s %.4f ns (own %.4f)" $edge $value $own]
  }
  result $item $passed [format "%s, difference %+.1f ps" [join $parts ", "] [expr {$worst * 1000}]]
}
finish
