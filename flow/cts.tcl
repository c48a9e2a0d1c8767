# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/trunk.tcl

read_views
read_db $build_dir/3_place.odb
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set trunk_cell BUFx12f_ASAP7_75t_L
set tree_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set trunk_stage 60.0
# M6 at double width and double spacing, from the platform's RC table
set trunk_res [expr {0.0118619 / 2.0}]
set trunk_cap 0.176146

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc place_at {inst x y} {
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Move a point out of the macros and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] \
      [expr {[$box yMin] / double($dbu) - $macro_halo_y}] [expr {[$box xMax] / double($dbu) + $macro_halo_x}] \
      [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
  }
}
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  return [list $x $y]
}

# Find the clock structure
set region_names {host interleave deinterleave decoder}
foreach region $region_names {
  set gate($region) [$block findInst u_gate_$region.g_x8.u_icg]
  if {$gate($region) eq "NULL"} {
    error "cts: no clock gate u_gate_$region"
  }
}
set core_net [[$gate(host) findITerm CLK] getNet]
set core_mux [[driver_of $core_net] getInst]
set core_port [$block findBTerm core_clk]
puts "cts: core_clk mux [$core_mux getName] drives [$core_net getName]"

# Count the flops behind the regional gates
set gated_count 0
foreach region $region_names {
  set sinks($region) [clock_sinks [[$gate($region) findITerm GCLK] getNet]]
  set flops($region) 0
  set macro_pins($region) {}
  foreach iterm $sinks($region) {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins($region) $iterm
    } else {
      incr flops($region)
    }
  }
  incr gated_count $flops($region)
}
set core_flops 0
foreach iterm [clock_sinks $core_net] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    incr core_flops
  }
}
set always_on_count [expr {$core_flops - $gated_count}]
puts [format "cts: %d core_clk flops, %d behind the regional gates (%.1f%%), %d always on" $core_flops $gated_count \
  [expr {100.0 * $gated_count / $core_flops}] $always_on_count]

# Take the macros off the tree until the registers have theirs
foreach region $region_names {
  foreach iterm $macro_pins($region) {
    lappend macro_hookup [list $region [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# Move the core_clk mux beside its port
set port_box [$core_port getBBox]
set core_box [$block getCoreArea]
set mux_x [expr {[$core_box xMax] / double($dbu) - 2.0}]
set mux_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
place_at $core_mux $mux_x $mux_y
puts [format "cts: core_clk mux at (%.2f, %.2f)" $mux_x $mux_y]

# Compute the tap points from the region centroids
set leaves {}
set gate_pin_cap [get_property [get_lib_pins */ICGx8DC_ASAP7_75t_L/CLK] capacitance]
foreach region $region_names {
  lassign [pin_centroid $sinks($region)] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  puts [format "cts: region %-12s %5d flops %2d macros, centroid (%.2f, %.2f)" $region $flops($region) \
    [llength $macro_pins($region)] $x $y]
  lassign [clear_of_macros $x $y] x y
  lappend leaves [list $region $x $y $gate_pin_cap]
}
lassign [dme_tree $leaves $mux_x $mux_y $trunk_res $trunk_cap] trunk_root trunk_nodes
dict for {name node} $trunk_nodes {
  puts [format "cts: tap %-12s (%7.2f, %7.2f) parent %-7s wire %6.2f um, Elmore %5.2f ps" $name [dict get $node x] \
    [dict get $node y] [dict get $node parent] [dict get $node wire] [dict get $node delay]]
}

# Split the mux output into the trunk and the always-on branch
foreach region $region_names {
  [$gate($region) findITerm CLK] disconnect
}
set always_on_root [insert_buffer -net [$core_net getName] -buffer_cell $tree_cell -buffer_name clk_always_on_root \
  -net_name clk_always_on -location [list $mux_x $mux_y]]
set always_on_net [[[$block findInst [get_full_name $always_on_root]] findITerm Y] getNet]
set core_net [[driver_of_inst $core_mux] getNet]

# Build the trunk: a buffer at every merge point and repeaters along the L-shaped edges
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_nets {}
proc trunk_buffer {name x y in_net} {
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  place_at $inst $x $y
  lappend ::trunk_nets $out
  return $out
}
proc trunk_edge {name x0 y0 x1 y1 in_net} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set stages [expr {int(ceil($length / $::trunk_stage))}]
  for {set k 1} {$k < $stages} {incr k} {
    set at [expr {$length * $k / $stages}]
    if {$at <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$at : $at)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($at - abs($dx))}]
    }
    set in_net [trunk_buffer ${name}_$k $x $y $in_net]
  }
  return $in_net
}
proc trunk_node {name x0 y0 in_net} {
  set node [dict get $::trunk_nodes $name]
  set x [dict get $node x]
  set y [dict get $node y]
  set net [trunk_edge clk_trunk_$name $x0 $y0 $x $y $in_net]
  if {[dict get $node children] eq {}} {
    place_at $::gate($name) {*}[clear_of_macros $x $y]
    [$::gate($name) findITerm CLK] connect $net
    return
  }
  set net [trunk_buffer clk_trunk_$name $x $y $net]
  foreach child [dict get $node children] {
    trunk_node $child $x $y $net
  }
}
trunk_node $trunk_root $mux_x $mux_y $core_net

# Keep each enable flop beside its gate
foreach region $region_names {
  set enable_driver [driver_of [[$gate($region) findITerm ENA] getNet]]
  if {$enable_driver ne "" && [[[$enable_driver getInst] getMaster] isSequential]} {
    set location [$gate($region) getLocation]
    place_at [$enable_driver getInst] [expr {[lindex $location 0] / double($dbu) - 3.0}] \
      [expr {[lindex $location 1] / double($dbu)}]
  }
}

# Route the trunk on M6 and M7 at double width and spacing
create_ndr -name clk_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Match the gate arrivals by sizing the last trunk buffer of each branch
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
           BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc gate_arrivals {} {
  set arrivals {}
  foreach region $::region_names {
    dict set arrivals $region [clock_arrival [$::gate($region) findITerm CLK] core_clk]
  }
  return $arrivals
}
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [gate_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "cts: gate arrivals, pass $pass: $arrivals"
  foreach region $region_names {
    set driver [[driver_of [[$gate($region) findITerm CLK] getNet]] getInst]
    set best ""
    foreach size $sizes {
      $driver swapMaster [[ord::get_db] findMaster $size]
      set miss [expr {abs($latest - [clock_arrival [$gate($region) findITerm CLK] core_clk])}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $size]
      }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
}
set arrivals [gate_arrivals]
puts "cts: gate arrivals after sizing: $arrivals"

# Move the pclk mux beside its port
set pclk_port [$block findBTerm pclk]
set pclk_mux [[lindex [[$pclk_port getNet] getITerms] 0] getInst]
set pclk_net [[driver_of_inst $pclk_mux] getNet]
set port_box [$pclk_port getBBox]
place_at $pclk_mux [expr {[$core_box xMin] / double($dbu) + 2.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set ring_mux [[lindex [[[$block findBTerm ring_clk] getNet] getITerms] 0] getInst]
set ring_net [[driver_of_inst $ring_mux] getNet]
detailed_placement

# Build the regional, always-on, pclk and ring_clk trees, each on its own net
set tree_nets [list [$always_on_net getName] [$pclk_net getName] [$ring_net getName]]
foreach region $region_names {
  lappend tree_nets [[[$gate($region) findITerm GCLK] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate_entry* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $tree_nets] tree nets"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_cell -buf_list $tree_cell -max_skew 40 -apply_ndr none

# Hang each macro on the nearest leaf net of its own region
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[driver_of_inst $inst] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}
foreach hookup $macro_hookup {
  lassign $hookup region inst pin
  set box [$inst getBBox]
  set best ""
  foreach net [leaf_nets [[$gate($region) findITerm GCLK] getNet]] {
    set driver_box [[[driver_of $net] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - ([$box yMin] + [$box yMax]) / 2)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  [$inst findITerm $pin] connect [lindex $best 1]
  puts "cts: [$inst getName]/$pin on [[lindex $best 1] getName]"
}
estimate_parasitics -placement

# Balance the branches: delay each branch root until its mean arrival meets the latest branch
proc branch_sinks {} {
  set branches [dict create always_on [clock_sinks $::always_on_net]]
  foreach region $::region_names {
    dict set branches $region [clock_sinks [[$::gate($region) findITerm GCLK] getNet]]
  }
  return $branches
}
proc mean_arrival {iterms {sample 200}} {
  set step [expr {max(1, [llength $iterms] / $sample)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $iterms]} {incr i $step} {
    set arrival [clock_arrival [lindex $iterms $i] core_clk]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
set branches [branch_sinks]
set branch_root [dict create always_on $always_on_net]
foreach region $region_names {
  dict set branch_root $region [[$gate($region) findITerm GCLK] getNet]
}
set means {}
dict for {branch iterms} $branches {
  dict set means $branch [mean_arrival $iterms]
}
puts "cts: branch mean arrivals before balancing: $means"
set latest [tcl::mathfunc::max {*}[dict values $means]]
set delay_index 0
dict for {branch mean} $means {
  set stage ""
  while {$latest - $mean > 8.0} {
    set net [dict get $branch_root $branch]
    set root_driver [driver_of $net]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $tree_cell -buffer_name clk_delay_$delay_index \
      -net_name clk_delay_net_$delay_index]
    incr delay_index
    set new_mean [mean_arrival [dict get $branches $branch]]
    puts [format "cts: %s branch delayed by one stage, %.1f -> %.1f ps" $branch $mean $new_mean]
    if {$new_mean - $mean < 2.0} {
      break
    }
    set mean $new_mean
  }
}

# Report the trunk and a host leaf path
set host_flop [lindex [dict get $branches host] end]
report_checks -path_delay max -through [sta::db_to_sta_pin [$gate(host) findITerm CLK]] -format full_clock_expanded \
  -digits 1 > $report_dir/4_cts_host_gate_path.rpt
with_output_to_variable text [list report_arrival [sta::db_to_sta_pin $host_flop]]
puts "cts: host leaf [[$host_flop getInst] getName]: [string trim $text]"

# Time with the tree: port budgets follow the mean register arrival
set ::clock_tree_built 1
source $sdc_file
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_cts_check_placement.rpt
global_connect
estimate_parasitics -placement

proc clock_slack {clock path_delay} {
  set worst ""
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $path_delay -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}
set summary [open $report_dir/4_cts_summary.txt w]
foreach clock {core_clk pclk ring_clk} {
  lassign [clock_slack $clock max] setup_worst setup_total
  lassign [clock_slack $clock min] hold_worst hold_total
  set line [format "cts: %-8s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $clock \
    [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $setup_total] [sta::time_sta_ui $hold_worst] \
    [sta::time_sta_ui $hold_total]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/4_cts_hold.rpt

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
puts "cts: wrote $build_dir/4_cts.odb"
