# Hold repair in shift mode

source flow/common.tcl
source flow/backend.tcl

read_corners
read_db $pnr_dir/5_cts_func.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement

# In shift every flop runs from core_clk, the receive and APB registers through the clock muxes. Paths that
# cross between trees in the functional mode, where their hold is not timed, are then hold paths on one
# clock, and the muxed trees reach their registers at other times than the core tree does.
proc shift_line {stage} {
  lassign [corner_slack slow max] setup_wns
  lassign [corner_slack slow min] hold_wns hold_tns
  lassign [corner_slack fast min] fast_hold_wns fast_hold_tns
  return [format "%-12s shift setup WNS %.3f; hold slow WNS %.3f TNS %.2f; hold fast WNS %.3f TNS %.2f (ns)" \
    $stage $setup_wns $hold_wns $hold_tns $fast_hold_wns $fast_hold_tns]
}

set before [shift_line 5_cts_func]
report_checks -path_delay min -corner slow -group_path_count 5 -format end > $report_dir/5_cts_shift.txt
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [shift_line 5_cts]
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report_dir/5_cts_shift.txt
report_checks -path_delay min -corner fast -group_path_count 1 >> $report_dir/5_cts_shift.txt

set out [open $report_dir/5_cts_shift.summary.txt w]
puts $out $before
puts $out $after
close $out
puts $before
puts $after

global_connect
write_db $pnr_dir/5_cts.odb
