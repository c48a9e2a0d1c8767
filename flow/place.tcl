# Placement

source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set faults {}

proc stop_on_faults {stage} {
  foreach fault $::faults {
    puts "place: FAIL $fault"
  }
  if {[llength $::faults]} {
    error "place: [llength $::faults] checks failed $stage"
  }
}

# Read the constraints and fail on any line that matches nothing
tee -variable sdc_messages [list read_sdc $sdc_file]
foreach line [split $sdc_messages \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend faults "constraints: $line"
  }
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the constraints for gaps
# Raw resets and RxElecIdle carry only set_max_delay, so missing input delays are listed, not failed.
check_setup -verbose -no_input_delay -no_output_delay > $report_dir/3_place_port_delays.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $report_dir/3_place_check_setup.rpt

# check_setup also lists endpoints that only a set_max_delay bounds (raw resets and RxElecIdle into their
# synchronizers), so each listed endpoint is looked up and passes only if such a bound reaches it.
set report [open $report_dir/3_place_check_setup.rpt]
set warning ""
foreach line [split [read $report] \n] {
  if {[string match Warning:* $line]} {
    set warning $line
    if {![string match "*unconstrained endpoint*" $line]} {
      lappend faults "check_setup: $line"
    }
  } elseif {[string match "*unconstrained endpoint*" $warning] && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    set bounded 0
    if {[llength $pin] == 1} {
      foreach path_end [find_timing_paths -to $pin -path_delay max] {
        if {[$path_end is_path_delay] && ![$path_end is_unconstrained]} {
          set bounded 1
        }
      }
    }
    if {$bounded} {
      puts "place: $endpoint is bounded by set_max_delay alone"
    } else {
      lappend faults "check_setup: unconstrained endpoint $endpoint"
    }
  }
}
close $report

# Check the macros: fixed, upright, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Check the grid for supply shapes that join nothing
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/3_place_grid_start_$net.rpt} grid_error]} {
    lappend faults "check_power_grid $net: $grid_error"
  }
}
stop_on_faults "before placement"

# Give each tie cell its own driver near its load
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set tie_master [lindex [split $tie /] 0]
  set tie_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_master} {
      incr tie_count
    }
  }
  if {$tie_count > 0} {
    repair_tie_fanout -separation 1.0 $tie
  }
}

# Place globally, timing-driven
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max > $report_dir/3_place_gpl_slack.rpt

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

# Repair slew, capacitance and fanout
repair_design
report_scan_enable $report_dir/3_place_scan_enable.rpt

# Repair setup ahead of the tree where the settings ask for it
if {$place_repair_setup} {
  repair_timing -setup -setup_margin 0
}

# Legalize
detailed_placement
improve_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $report_dir/3_place_check_placement.rpt} placement_error]} {
  lappend faults "check_placement: $placement_error"
}

# Connect the supplies of the new cells and check the grid
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/3_place_grid_$net.rpt} grid_error]} {
    lappend faults "check_power_grid $net: $grid_error"
  }
}

# Report timing at the slow corner
estimate_parasitics -placement
proc clock_slack {clock} {
  set worst ""
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay max -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

set summary [open $report_dir/3_place_summary.txt w]
foreach clock {core_clk pclk ring_clk} {
  lassign [clock_slack $clock] worst total count
  set line [format "place: %-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock \
    [expr {[sta::time_sta_ui $worst]}] [expr {[sta::time_sta_ui $total]}] $count]
  puts $line
  puts $summary $line
}

# List the worst core_clk paths with their logic depth
# Depth counts the gates between the two registers, buffers included, read from the full report: the lines
# of the launching clock pin, its output and the endpoint are taken off.
set paths_report $report_dir/3_place_core_clk_paths.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $paths_report
puts $summary "\n# core_clk, ten worst paths: slack_ps depth start end"
set handle [open $paths_report]
set in_data 0
foreach line [split [read $handle] \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set depth -3
    set in_data 0
    set arrived 0
  } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
  } elseif {!$arrived && [string match "*clock network delay*" $line]} {
    set in_data 1
  } elseif {$in_data && [string match "*data arrival time*" $line]} {
    set in_data 0
    set arrived 1
  } elseif {$in_data && [regexp {\(\w+_ASAP7_75t_\w+\)|\(fake\w+\)} $line]} {
    incr depth
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    puts $summary [format "%8.1f %3d %s %s" $slack $depth $start $end]
  }
}
close $handle
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "\ncells %d, cell area %.1f um2, core %.1f um2" $cells $cell_area $core_area]
close $summary
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/3_place_setup.rpt
report_tns > $report_dir/3_place_tns.rpt
report_design_area

# Save the placed design, or keep a failed one apart for debugging
if {[llength $faults]} {
  write_db $build_dir/3_place_failed.odb
}
stop_on_faults "after placement"
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
puts "place: wrote $build_dir/3_place.odb"
