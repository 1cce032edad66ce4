# The block's own port timing at one mode and corner, for comparison with its Liberty view

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set output $::env(OWN_TIMING)
set ports $::env(CHECK_PORTS)
foreach path [list $database $spef constraints/$mode.sdc] {
  if {![file isfile $path]} { error "missing $path" }
}

set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/[dict get $cell_views $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib
}
read_db $database
set ::clock_tree_built 1

# Figures as a model carries them: ideal drivers at the pins, no load outside, no derate and no
# uncertainty, which the chip adds to the model itself. The loads are set before the SPEF is read,
# because a load set afterwards is timed wrongly until the SPEF is read again.
rename set_driving_cell own_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell ""
rename own_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
read_spef $spef

proc ns {seconds} { return [sta::time_sta_ui $seconds] }

# Worst path end for each capturing clock, as a dict of {slack start_arrival end_arrival}
proc worst_ends {args} {
  set worst [dict create]
  foreach path_end [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 1] {
    if {![$path_end is_check] && ![$path_end is_output_delay]} continue
    set clock [get_name [$path_end target_clk]]
    set slack [ns [$path_end slack]]
    if {[dict exists $worst $clock] && [lindex [dict get $worst $clock] 0] <= $slack} continue
    set path [$path_end path]
    dict set worst $clock [list $slack [ns [[$path start_path] arrival]] [ns [$path arrival]]]
  }
  return $worst
}

proc figure {values edge} {
  if {![dict exists $values $edge]} { return none }
  return [format %.5f [dict get $values $edge]]
}

set file [open $output w]
foreach port $ports {
  set pin [get_ports $port]
  if {[llength $pin] != 1} { error "port $port not found" }
  if {[get_property $pin direction] eq "input"} {
    # Setup counts from the launch at 0 to the next capture edge, hold to the same edge.
    foreach check {setup hold} side {max min} {
      set figures [dict create]
      foreach edge {rise fall} {
        dict for {clock end} [worst_ends -${edge}_from $pin -path_delay $side] {
          lassign $end slack start
          if {$check eq "setup"} {
            set value [expr {[get_property [get_clocks $clock] period] - $slack - $start}]
          } else {
            set value [expr {$start - $slack}]
          }
          dict set figures $clock $edge $value
        }
      }
      dict for {clock values} $figures {
        puts $file "$port $check $clock [figure $values rise] [figure $values fall]"
      }
    }
  } else {
    # Clock-to-output is the latest arrival at the pin after a rising launch edge at 0.
    set figures [dict create]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        dict for {capture end} [worst_ends -from $clock -${edge}_to $pin -path_delay max] {
          set arrival [lindex $end 2]
          set name [get_name $clock]
          if {![dict exists $figures $name $edge] || [dict get $figures $name $edge] < $arrival} {
            dict set figures $name $edge $arrival
          }
        }
      }
    }
    dict for {clock values} $figures {
      puts $file "$port clock_to_output $clock [figure $values rise] [figure $values fall]"
    }
  }
}
close $file
puts "own timing: [llength $ports] ports, $mode mode, $corner corner, [file tail $spef]"
