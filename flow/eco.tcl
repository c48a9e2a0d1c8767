# Timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir corners.tcl]

# The functional round repairs slew, setup and hold, and runs twice: a cell that the first round adds is timed on
# estimated wires, and in run signoff_04 one hold cell then drove 326 ps of slew against 320 ps once routed. The
# shift round then repairs hold along the scan chains, which the functional constraints hold still.
# A level that recovers power first runs the recover round on the routed design, and the functional round then
# starts from its result (ECO_SOURCE=5_recover).
set mode [env_or ECO_MODE func]
set source_db [dict get [list recover 5_route func [env_or ECO_SOURCE 5_route] func_again 5_eco_func \
                           shift 5_eco_func_again] $mode]
set target_db [dict get {recover 5_recover func 5_eco_func func_again 5_eco_func_again shift 5_eco} $mode]
set functional [expr {$mode ne "shift"}]
set stage "5_eco_$mode"
set corners {ss ff}
read_corner_views $corners
read_db $build_dir/$source_db.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_sdc [expr {$functional ? $sdc_file : "$repo_dir/constraints/shift.sdc"}]
source $platform_dir/setRC.tcl
set_supply_layer_rc
set_dont_use $dont_use_cells

# Keep the repairs' slew a fifth under Liberty's 320 ps
# The cells that a round adds are timed on estimated wires, and a delay cell on a long wire read 326 to 336 ps once
# routed (run signoff_04, and the trial of run signoff_06).
set_max_transition 256 [current_design]

# Free the kit's delay cells for hold repair. The platform's *xp* pattern bars them, and with plain buffers alone the
# fast-corner hold repair took 18,213 cells, which put the block past the specification's ceiling of 100,000.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed design on the previous stage's extracted wires
# The constraints are read between two reads of the wires. The port budgets take their reference register from the
# clock arrivals at the time the constraints are read, and the port loads are timed only once the wires are read
# again.
set source_spef $build_dir/$source_db.spef
read_spef $source_spef
read_sdc [expr {$functional ? $sdc_file : "$repo_dir/constraints/shift.sdc"}]
set_max_transition 256 [current_design]
read_spef $source_spef
report_corner_slacks "eco $mode: before" $corners $report_dir/${stage}_before_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_before_limits.rpt

# Note each cell's master and place, to find what the repair touches
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict lappend nets_before $name [$net getName]
    }
  }
}

# Repair on the extracted wires
global_route -start_incremental
# Lift case analysis from the test nets while they are repaired, as in the routing stage
if {$mode eq "recover"} {
  source $flow_dir/recover.tcl
} elseif {$functional} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_check_types -max_slew -violators > $report_dir/${stage}_test_net_slew.rpt
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 5
}

# Repair only the chains' SI pins and scan outputs in shift mode
# Under scan_clk the trees' insertion delays differ by up to 500 ps, and padding the D, reset and functional output
# paths across them cost 300 ps of functional setup on core_clk and pclk. Those misses are left to the constraints
# and the tree, and this session alone takes them out of hold repair.
if {$mode eq "shift"} {
  set capture_pins {}
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend capture_pins $pin
    }
  }
  set functional_outputs [get_ports -quiet -filter "direction == output" {pipe_* fiber_* ring_*}]
  set_false_path -hold -to [concat $capture_pins $functional_outputs]
  puts "eco shift: [llength $capture_pins] register pins and [llength $functional_outputs] outputs left out of hold repair"
}
# Hold keeps 8 ps in hand because the cells that the repair adds are timed on estimated wires until the round ends.
if {$mode ne "recover"} {
  repair_timing -hold -hold_margin 8 -hold_missed_only
  report_check_types -max_slew -violators > $report_dir/${stage}_hold_slew.rpt
}

# Keep 40 ps in hand at the chain heads, where sign-off read scan_in[1] 33 ps worse than this session
if {$mode eq "shift"} {
  set heads [dict create]
  foreach pin [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat] {
    dict set heads [get_full_name $pin] 1
  }
  set chain_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI" && ![dict exists $heads [get_full_name $pin]]} {
      lappend chain_pins $pin
    }
  }
  set_false_path -hold -to [concat $chain_pins [get_ports {scan_out[*]}]]
  puts "eco shift: [dict size $heads] chain heads repaired with 40 ps in hand"
  repair_timing -hold -hold_margin 40 -hold_missed_only
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && [dict exists $nets_before $name]} {
    foreach net_name [dict get $nets_before $name] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $mode: [dict size $touched] nets rewired"
global_connect
global_route -end_incremental

# Route the touched nets and check the whole design
set drc_report $report_dir/${stage}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $report_dir/${stage}_drc_check.rpt -verbose 1
set markers 0
if {[file exists $report_dir/${stage}_drc_check.rpt]} {
  set handle [open $report_dir/${stage}_drc_check.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco $mode: $markers router DRC markers"
check_antennas -report_file $report_dir/${stage}_antenna.rpt

# Save the round and time it on its extracted wires
write_db $build_dir/$target_db.odb
write_def $build_dir/$target_db.def
set target_spef $build_dir/$target_db.spef
extract_to_spef $build_dir/$target_db.def $target_spef
read_spef $target_spef
report_corner_slacks "eco $mode: after" $corners $report_dir/${stage}_after_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_after_limits.rpt
if {$markers > 0} {
  error "eco $mode: $markers router DRC markers left, see $report_dir/${stage}_drc_check.rpt"
}
puts "eco $mode: wrote $build_dir/$target_db.odb"
