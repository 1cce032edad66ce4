# Connections and arrival times of release 1.0's database, for the netlist patch

source flow/common.tcl
source flow/backend.tcl

set database $::env(ECO_DATABASE)
set output $::env(ECO_CONNECTIONS)
set timing [info exists ::env(ECO_TIMING)]
if {$timing} { read_corners }
read_db $database
set block [ord::get_db_block]

set file [open $output.part w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file [join [list port [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType]] \t]
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  puts $file [join [list cell [$inst getName] [$master getName]] \t]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set direction [expr {[$iterm isOutputSignal] ? "OUTPUT" : ([$iterm isInputSignal] ? "INPUT" : "INOUT")}]
    puts $file [join [list pin [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] $direction] \t]
  }
  incr count
}
close $file
file rename -force $output.part $output
puts "exported $count cells of $database"
if {!$timing} return

foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_RELEASE_PNR)/7_final_$corner.spef }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_corner_rc

set file [open $::env(ECO_TIMING).part w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $file [join [list arrival [$inst getName] [[$iterm getMTerm] getName] $arrival] \t]
  }
}
# A port's arrival is read at the first input pin on its net.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $file [join [list arrival port [$bterm getName] $arrival] \t]
    break
  }
}
close $file
file rename -force $::env(ECO_TIMING).part $::env(ECO_TIMING)
puts "exported arrival times"
