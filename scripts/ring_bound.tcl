# Ring node crossing bounds

source [file join [file dirname [info script]] .. flow settings.tcl]

set database [env_or RING_BOUND_DB $build_dir/6_final.odb]
set spef [env_or RING_BOUND_SPEF ""]
set failures {}

# Read the slow corner's views and the layout
read_views
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
puts "ring_bound: $database at SS, constraints $sdc_file, parasitics [expr {$spef eq "" ? "estimated" : $spef}]"

# Time each group's paths into the core side
foreach {group from_patterns to_patterns bound_limit} {
  requests {u_ring_node.request_toggle* u_ring_node.request_clear*} {} 941.176
  settings {u_ring_node.control_bypass* u_ring_node.preamble_words*} {} 941.176
  reset_in ring_rst_n {u_reset_sync_ring.*} 941.176
  reset_core {u_reset_sync_ring.rst_n_out*} {u_ring_node.u_reset_sync_ring_core.*} 941.176
} {
  if {$group eq "reset_in"} {
    set from [get_ports -quiet $from_patterns]
    set to [get_pins -quiet -of_objects [get_cells -quiet $to_patterns] -filter "direction==input"]
  } elseif {$group eq "reset_core"} {
    set from [get_cells -quiet $from_patterns]
    set to [get_pins -quiet -of_objects [get_cells -quiet $to_patterns] -filter "direction==input"]
  } else {
    set from [get_cells -quiet $from_patterns]
    set to [get_clocks core_clk]
  }
  if {[llength $from] == 0 || [llength $to] == 0} {
    lappend failures "$group: nothing matches $from_patterns $to_patterns"
    continue
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend failures "$group: no timed path"
    continue
  }
  set latest 0.0
  set worst_slack 1e9
  set loosest 0.0
  foreach end $ends {
    if {![$end is_path_delay]} {
      lappend failures "$group: [get_full_name [$end pin]] has no set_max_delay bound"
      continue
    }
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set bound [expr {[sta::time_sta_ui [$end data_required_time]] + [sta::time_sta_ui [$end margin]]}]
    set slack [sta::time_sta_ui [$end slack]]
    set latest [expr {max($latest, $arrival)}]
    set worst_slack [expr {min($worst_slack, $slack)}]
    set loosest [expr {max($loosest, $bound)}]
  }
  puts [format "ring_bound: %-10s %3d paths, latest arrival %6.1f ps, bound %6.1f ps, worst slack %6.1f ps" \
    $group [llength $ends] $latest $loosest $worst_slack]
  if {$loosest >= $bound_limit} {
    lappend failures [format "%s: bound %.1f ps is not under %.1f ps" $group $loosest $bound_limit]
  }
  if {$worst_slack < 0.0} {
    lappend failures [format "%s: slack %.1f ps" $group $worst_slack]
  }
}

# Report the verdict
foreach failure $failures {
  puts "ring_bound: FAIL $failure"
}
if {[llength $failures]} {
  error "ring_bound: [llength $failures] failures"
}
puts "ring_bound: PASS, every request, setting and ring reset path is inside its bound"
