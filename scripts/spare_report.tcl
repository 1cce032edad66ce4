# Spare cell groups and the nets that a metal-only ECO can hang them on

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set stage 7_final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $build_dir/pnr/$stage.odb
if {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""} { set database $::env(SPARE_DB) }
set report $build_dir/reports/spare_report_$stage.txt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }

if {![file exists $database]} {
  puts "FAIL database: no $database"
  puts "SPARE REPORT FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limits
# Liberty's default_max_fanout is 8, so a net with fewer loads takes one more. A net counts as near a group when
# it lies within one grid pitch, because a farther one is no nearer than the next group's.
set fanout_limit 8
set reach 240.0
set groups_expected 32

set lines [list "Spare cells of $database" ""]
set failures 0
proc fail {text} {
  global lines failures
  lappend lines "FAIL $text"
  incr failures
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}

lappend lines [format "%-8s %18s %6s %5s  %s" group "centre (um)" cells fixed masters]
set group_places [dict create]
foreach group [lsort [dict keys $groups]] {
  set sum_x 0.0
  set sum_y 0.0
  set fixed 0
  set masters [dict create]
  set touch_errors {}
  foreach inst [dict get $groups $group] {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} { incr fixed }
    set master [[$inst getMaster] getName]
    dict incr masters [string map {sg13g2_ ""} $master]
    set flop [string match sg13g2_sdf* $master]
    if {[$inst isDoNotTouch] == $flop} { lappend touch_errors [$inst getName] }
  }
  set count [llength [dict get $groups $group]]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  dict set group_places $group [list $x $y]
  set mix [join [lmap {master number} [lsort -stride 2 -index 0 $masters] {format "%d %s" $number $master}] ", "]
  lappend lines [format "spare_%s %8.1f %8.1f %6d %5d  %s" $group [expr {$x / $dbu}] [expr {$y / $dbu}] $count $fixed $mix]
  if {$fixed != $count} { fail "spare_$group: [expr {$count - $fixed}] cells not fixed" }
  if {[llength $touch_errors]} { fail "spare_$group: dont_touch wrong on [join $touch_errors {, }]" }
  foreach {master wanted} {sdfrbpq_1 2 buf_16 1 buf_2 2} {
    if {![dict exists $masters $master] || [dict get $masters $master] < $wanted} {
      fail "spare_$group: fewer than $wanted $master"
    }
  }
}
if {[dict size $groups] != $groups_expected} { fail "groups: [dict size $groups], expected $groups_expected" }
if {![dict size $groups]} {
  lappend lines "FAIL no spare cells"
  lappend lines "SPARE REPORT FAIL"
  puts [join $lines \n]
  exit 1
}

# Row coverage
# Every row is sampled every 10 um, and each point takes the Manhattan distance to its nearest group centre.
set worst 0.0
set worst_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {10 * $dbu}]} {
    set nearest ""
    dict for {group place} $group_places {
      lassign $place gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
}
lappend lines ""
lappend lines [format "largest distance from a row to its nearest group: %.1f um, at (%.1f, %.1f) um" \
  [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / $dbu}] [expr {[lindex $worst_at 1] / $dbu}]]

# Candidate nets
# Tree nets are the CLOCK nets that a buffer, delay cell, gate or mux drives. Reset and scan_en nets are those
# that reach a functional flop's RESET_B or SCE pin, and a tie cell's net is none of them. Spare nets are left out.
proc net_kind {net} {
  set driver ""
  set kind ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} { return "" }
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    switch [[$iterm getMTerm] getName] {
      RESET_B { set kind reset }
      SCE { set kind scan_en }
    }
  }
  if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} { return "" }
  if {[$net getSigType] eq "CLOCK"} { set kind clock }
  if {$kind eq ""} { return "" }
  return [list $kind $loads]
}

# The clock port at the root of a tree net, back through buffers, delay cells, gates (CLK) and muxes (A0)
proc tree_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "?" }
    set input ""
    foreach pin {A CLK A0} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "?" }
    set net [$input getNet]
  }
  return "?"
}

set candidates {clock {} reset {} scan_en {}}
set totals {clock 0 reset 0 scan_en 0}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set found [net_kind $net]
  if {$found eq ""} continue
  lassign $found kind loads
  dict incr totals $kind
  if {$loads >= $fanout_limit} continue
  set points {}
  foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
  dict lappend candidates $kind [list $net [expr {$fanout_limit - $loads}] $points]
}
lappend lines ""
foreach kind {clock reset scan_en} {
  lappend lines [format "%-8s nets: %6d, with a free load: %6d" $kind [dict get $totals $kind] [llength [dict get $candidates $kind]]]
}

# Nearest free net of each kind
lappend lines ""
lappend lines [format "%-8s  %-44s %-44s %-44s" group "clock tree net (free, um, root)" "reset net (free, um)" "scan_en net (free, um)"]
dict for {group place} $group_places {
  lassign $place gx gy
  set row [format "spare_%s" $group]
  foreach kind {clock reset scan_en} {
    set best ""
    foreach candidate [dict get $candidates $kind] {
      lassign $candidate net free points
      foreach point $points {
        lassign $point x y
        set distance [expr {(abs($x - $gx) + abs($y - $gy)) / $dbu}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $net $free $distance] }
      }
    }
    if {$best eq "" || [lindex $best 2] > $reach} {
      set detail [expr {$best eq "" ? "none" : [format "none within %.0f um" $reach]}]
      append row [format "  %-44s" $detail]
      fail "spare_$group: no $kind net with a free load within $reach um"
      continue
    }
    lassign $best net free distance
    set text [format "%s (%d, %.1f" [$net getName] $free $distance]
    if {$kind eq "clock"} { append text ", [tree_root $net]" }
    append row [format "  %-44s" "$text)"]
  }
  lappend lines $row
}

lappend lines ""
if {$failures} {
  lappend lines "SPARE REPORT FAIL: $failures items"
} else {
  lappend lines [format "SPARE REPORT PASS: %d groups, every group has a free clock tree, reset and scan_en net within %.0f um" \
    [dict size $groups] $reach]
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
