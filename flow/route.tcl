# Routing

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir corners.tcl]

set corners {ss ff}
read_corner_views $corners
read_db $build_dir/4_cts.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_supply_layer_rc
set_dont_use $dont_use_cells
# Free the kit's delay cells for hold repair. The platform's *xp* pattern bars them, and with plain buffers alone the
# fast-corner hold repair took 18,213 cells, which put the block past the specification's ceiling of 100,000.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer each port whose net reaches logic other than a buffer or an inverter
# The test controls, which case analysis holds in both modes, and scan_clk keep their direct loads. The functional
# clocks have their port buffers from the clock tree stage.
set block [ord::get_db_block]
set direct_ports {scan_clk scan_mode scan_en}
set port_buffer_cell BUFx2_ASAP7_75t_L
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] in {POWER GROUND} || [$port getName] in $direct_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -location [list $x $y]
  } else {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [sta::find_pin [$port getName]] -buffer_name port_buffer \
      -location [list $x $y]
  }
  incr port_buffers
}
puts "route: $port_buffers port buffers"
detailed_placement
global_connect

# Route globally
# M2 and M3 carry the cells' pin access and the rails' vias, so they get less of their capacity than the upper layers.
foreach {layers share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
set congestion_report $report_dir/5_route_congestion.rpt
if {[catch {tee -variable route_messages \
              [list global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose]} \
       route_error]} {
  puts "route: FAIL global route: $route_error"
  write_db $build_dir/5_route_failed.odb
  error "route: global routing failed, see $congestion_report"
}

# Stop on any overflow left in the final congestion table
# The router accepts a route with a few overflowed edges, so the total is read from its table.
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages -> \
       overflow_h overflow_v overflow]} {
  error "route: no final congestion table in the global route's output"
}
puts "route: global route overflow $overflow (largest horizontal $overflow_h, largest vertical $overflow_v)"
if {$overflow > 0} {
  write_db $build_dir/5_route_failed.odb
  error "route: global routing left $overflow overflowed edges, see $congestion_report"
}
estimate_parasitics -global_routing

# Read the constraints again on the global routes
# The port budgets take their reference register from the clock arrivals at the time the constraints are read, and
# the port loads are timed only once the wires are estimated again.
read_sdc $sdc_file
estimate_parasitics -global_routing
report_corner_slacks "route: global" $corners $report_dir/5_route_global_slack.txt

# Repair slew, capacitance, setup and hold on the global routes
# Setup keeps 30 ps in hand because the SRAM enable path read 26 ps worse once extracted than on the global routes.
# Case analysis is lifted from scan_en and scan_mode while their nets are repaired, because the timer gives a
# constant net no slew and sign-off limits it all the same. The constraints hold both at 0 in this mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10

# Give spare setup slack to smaller sizes, in a level that recovers power
# This runs on the global routes, so that detailed routing then routes every net afresh: sizes changed on the routed
# design left M1 faults that the router did not clear (trials power_01 and power_02). Thresholds stay for the round
# after routing. The clock networks, the clock gates' enable paths and the flops are kept, and a changed clock cell
# stops the stage.
if {[info exists recover_size_setup_margin]} {
  source $flow_dir/recover_keep.tcl
  # Keep the cells on the ports' nets too: the recovery takes out buffers, and sign-off wants a buffer between every
  # port and its logic (run signoff_17 found three ports bare)
  set port_cells {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend port_cells [[$iterm getInst] getName]
    }
  }
  set port_cells [lsort -unique $port_cells]
  set_dont_touch $port_cells
  puts "route: size recovery keeps [llength $port_cells] cells on the ports' nets"
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -recover_power 100 -setup_margin $recover_size_setup_margin -skip_vt_swap
  unset_dont_touch $kept
  unset_dont_touch $port_cells
  set size_counts [dict create resized 0 added 0 removed 0 clock 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      dict incr size_counts added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      dict incr size_counts [expr {[dict exists $clock_cells $name] ? "clock" : "resized"}]
    }
  }
  dict for {name master} $masters_before {
    if {[$block findInst $name] eq "NULL"} {
      dict incr size_counts [expr {[dict exists $clock_cells $name] ? "clock" : "removed"}]
    }
  }
  puts "route: size recovery: [dict get $size_counts resized] cells resized, [dict get $size_counts added] added,\
        [dict get $size_counts removed] removed, [dict get $size_counts clock] clock network cells changed"
  if {[dict get $size_counts clock]} {
    error "route: size recovery changed [dict get $size_counts clock] clock network cells"
  }
  report_corner_slacks "route: sizes recovered" $corners $report_dir/5_route_recovered_slack.txt
}

# Legalize the repair cells and reroute the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
estimate_parasitics -global_routing
report_corner_slacks "route: repaired" $corners $report_dir/5_route_repaired_slack.txt
write_db $build_dir/5_route_global.odb

# Check antennas ahead of detailed routing
check_antennas -report_file $report_dir/5_route_antenna_global.rpt

# Route in detail
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_route_antenna.rpt

# Count the checker's markers afresh
detailed_route -check_only -output_drc $report_dir/5_route_drc_check.rpt -verbose 1
set markers 0
if {[file exists $report_dir/5_route_drc_check.rpt]} {
  set handle [open $report_dir/5_route_drc_check.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $markers router DRC markers"

# Save the routed design and time it on its extracted wires
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
extract_to_spef $build_dir/5_route.def $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_corner_slacks "route: extracted" $corners $report_dir/5_route_slack.txt
if {$markers > 0} {
  error "route: $markers router DRC markers left, see $report_dir/5_route_drc_check.rpt"
}
puts "route: wrote $build_dir/5_route.odb"
