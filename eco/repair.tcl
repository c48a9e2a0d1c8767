# Functional ECO: timing repair of the touched nets

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/corners.tcl

# The functional round repairs slew, capacitance, setup and hold, the shift round hold along the scan paths
set round [env_or FUNC_ECO_ROUND func]
set source_db [dict get {func 7_cells shift 7_repair_func} $round]
set target_db [dict get {func 7_repair_func shift 7_repair} $round]
set sdc [dict get [list func $sdc_file shift $repo_dir/constraints/shift.sdc] $round]
set stage 7_repair_$round
set corners {ss ff}
read_corner_views $corners
read_db $build_dir/$source_db.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_supply_layer_rc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Time the layout on the sign-off extraction of the previous step
set source_spef $build_dir/$source_db.spef
if {![file exists $source_spef] || [file mtime $source_spef] < [file mtime $build_dir/$source_db.odb]} {
  write_def $build_dir/$source_db.def
  extract_to_spef $build_dir/$source_db.def $source_spef
}
read_spef $source_spef
read_sdc $sdc
set_max_transition 256 [current_design]
read_spef $source_spef
report_corner_slacks "$stage: before" $corners $report_dir/${stage}_before_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_before_limits.rpt

# Hold every released cell and net still, except the nets that the ECO touched
# The repair may then buffer those nets and size the new cells, and leaves the rest of release 1.0 as it is.
set earlier [lrange {cells func} 0 [expr {$round eq "func" ? 0 : 1}]]
set touched [dict create]
set added [dict create]
foreach step $earlier {
  set handle [open $build_dir/eco_touched_$step.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict set touched $name 1
  }
  close $handle
  set handle [open $build_dir/eco_added_$step.txt]
  foreach line [split [string trim [read $handle]] \n] {
    dict set added [lindex [split $line " "] 0] 1
  }
  close $handle
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "$stage: [llength $held_cells] released cells and [llength $held_nets] nets held"

# Note each cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$round eq "func"} {
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 5
}
repair_timing -hold -hold_margin 8 -hold_missed_only

# Legalize only the new and changed cells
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

# Take the wires off every net whose pins changed or moved, and list the new cells
set rewired [dict create]
set handle [open $build_dir/eco_added_$round.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    puts $handle "$name [[$inst getMaster] getName]"
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rewired [$net getName] $net
      }
    }
  }
}
close $handle
foreach net [dict values $rewired] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $build_dir/eco_touched_$round.txt w]
puts $handle [join [lsort [dict keys $rewired]] \n]
close $handle
puts "$stage: [dict size $rewired] nets rewired"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

# Route and check the whole design
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $report_dir/${stage}_drc_check.rpt -verbose 1
set markers 0
if {[file exists $report_dir/${stage}_drc_check.rpt]} {
  set handle [open $report_dir/${stage}_drc_check.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "$stage: $markers router DRC markers"

# Save the round and time it on its extracted wires
write_db $build_dir/$target_db.odb
write_def $build_dir/$target_db.def
set target_spef $build_dir/$target_db.spef
extract_to_spef $build_dir/$target_db.def $target_spef
read_spef $target_spef
report_corner_slacks "$stage: after" $corners $report_dir/${stage}_after_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_after_limits.rpt
if {$markers > 0} {
  error "$stage: $markers router DRC markers left, see $report_dir/${stage}_drc_check.rpt"
}
puts "$stage: wrote $build_dir/$target_db.odb"
