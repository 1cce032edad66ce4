# Instances in no class, planted in a copy of the final database, must fail the cell classes

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set database $build_dir/pnr/7_final.odb
if {[info exists ::env(CELLS_DB)]} { set database $::env(CELLS_DB) }
set work $build_dir/checks/cell_classes_fault
file mkdir $work

read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

# Faults: a buffer under a name that no step of the flow gives, and a gate under the hold prefix
set planted {loose_buffer_0 sg13g2_buf_2 hold99999 sg13g2_nand2_1}
dict for {name master} $planted {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
write_db $work/7_final.odb

# Expected: exit 1, both planted cells listed, nothing else unclassified
set failed [catch {exec env CELLS_DB=$work/7_final.odb REPORT=$work/cell_classes.txt \
  openroad -no_init -no_splash -exit -threads 4 scripts/cell_classes.tcl 2>@1} output]
set line [lsearch -inline -regexp [split $output \n] {^FAIL unclassified:}]
set verdict [lsearch -inline -regexp [split $output \n] {^CELL CLASSES (PASS|FAIL)}]
set listed 1
dict for {name master} $planted {
  if {[string first "$name ($master)" $line] < 0} { set listed 0 }
}
set count [lsearch -inline -regexp [split $output \n] {^unclassified +[0-9]+$}]

puts "planted [join [dict keys $planted] {, }] in $work/7_final.odb"
if {$failed && $listed && [lindex $count end] == [dict size $planted] && $verdict eq "CELL CLASSES FAIL"} {
  puts "caught: $line"
  puts "CELL CLASSES FAULT TEST PASS"
  exit 0
}
puts "MISSED: exit [expr {$failed ? "non-zero" : "zero"}], [lindex $count end] unclassified, line \"$line\", verdict \"$verdict\""
puts "CELL CLASSES FAULT TEST FAIL"
exit 1
