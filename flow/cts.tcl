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

set root_cell BUFx24_ASAP7_75t_SL
set tree_cell BUFx12f_ASAP7_75t_SL
set tree_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set delay_cell BUFx12_ASAP7_75t_L
set macro_cell BUFx16f_ASAP7_75t_SL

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

# Move a macro pin's point straight across the nearer of its macro's long edges that lies inside the core
# The SRAM clock pins sit at the top corner, against the core's top edge, where the nearest free row is 80 um away.
proc off_macro_edge {x y} {
  set core [$::block getCoreArea]
  set core_low [expr {[$core yMin] / double($::dbu)}]
  set core_high [expr {[$core yMax] / double($::dbu)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set below [expr {$y0 - 0.5}]
      set above [expr {$y1 + 0.5}]
      if {$below < $core_low || ($above <= $core_high && $y1 - $y < $y - $y0)} {
        return [clear_of_macros $x $above]
      }
      return [clear_of_macros $x $below]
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

# Move the clock muxes beside their ports
set port_box [$core_port getBBox]
set core_box [$block getCoreArea]
set mux_x [expr {[$core_box xMax] / double($dbu) - 2.0}]
set mux_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
place_at $core_mux $mux_x $mux_y
set pclk_port [$block findBTerm pclk]
set pclk_mux [$block findInst u_mux_pclk.u_mux]
set pclk_net [[driver_of_inst $pclk_mux] getNet]
set port_box [$pclk_port getBBox]
place_at $pclk_mux [expr {[$core_box xMin] / double($dbu) + 2.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set ring_mux [$block findInst u_mux_ring.u_mux]
set ring_net [[driver_of_inst $ring_mux] getNet]

# Clock gates below the regional gates that a level names in its settings
if {![info exists fine_gate_patterns]} {
  set fine_gate_patterns {}
}
proc fine_gate {name} {
  foreach pattern $::fine_gate_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Take the core_clk mux and its clock gates to SLVT, since the gates' budget counts from the port
$core_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_L $master] && ([string match u_gate_* [$inst getName]] ||
                                                 [string match *u_tx_adapter.u_fifo.*u_gate_entry* [$inst getName]] ||
                                                 [fine_gate [$inst getName]])} {
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $master]]
  }
}

# Buffer each functional clock port beside its pin
# Sign-off wants a buffer at every switching port. It goes in here rather than with the other port buffers, so that
# the trunk is timed with it.
set clock_port_cell BUFx6f_ASAP7_75t_SL
foreach name {core_clk pclk ring_clk} {
  set port [$block findBTerm $name]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax]) / double($dbu)}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_port_cell -buffer_name ${name}_port_buffer \
    -net_name ${name}_port_net -location [list $x $y]
}
set core_net [[driver_of_inst $core_mux] getNet]

# Report the regions
foreach region $region_names {
  lassign [pin_centroid $sinks($region)] x y
  puts [format "cts: region %-12s %5d flops %2d macros, centroid (%.2f, %.2f)" $region $flops($region) \
    [llength $macro_pins($region)] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Time clock wires on global routes
# Placement estimates price every clock wire near M5, and put the SRAM clock pins 44 to 48 ps later than their
# routed wires, which run on M6 and M7 (run signoff_04).
proc clock_parasitics {} {
  global_route
  estimate_parasitics -global_routing
}

# Compute the tap points from the region centroids
# The trunk is M7 at double width and spacing, priced from the platform's RC table.
set trunk_res [expr {1.25311e-02 / 2.0}]
set trunk_cap 0.147030
set gate_pin_cap [get_property [lindex [get_lib_pins */[[$gate(host) getMaster] getName]/CLK] 0] capacitance]
set leaves {}
foreach region $region_names {
  lassign [pin_centroid $sinks($region)] x y
  lassign [clear_of_macros [expr {$x / $dbu}] [expr {$y / $dbu}]] x y
  lappend leaves [list $region $x $y $gate_pin_cap]
}
lassign [dme_tree $leaves $mux_x $mux_y $trunk_res $trunk_cap] trunk_root trunk_nodes
dict for {name node} $trunk_nodes {
  puts [format "cts: merge %-12s (%7.2f, %7.2f) parent %-7s wire %6.2f um, Elmore %5.2f ps" $name [dict get $node x] \
    [dict get $node y] [dict get $node parent] [dict get $node wire] [dict get $node delay]]
}

# Take the two merge points below the root as the taps, each with its pair of gates
proc leaves_below {name} {
  set children [dict get $::trunk_nodes $name children]
  if {$children eq {}} {
    return [list $name]
  }
  set below {}
  foreach child $children {
    lappend below {*}[leaves_below $child]
  }
  return $below
}
set taps {}
foreach child [dict get $trunk_nodes $trunk_root children] {
  lassign [clear_of_macros [dict get $trunk_nodes $child x] [dict get $trunk_nodes $child y]] x y
  dict set taps $child [list $x $y [expr {abs($x - $mux_x) + abs($y - $mux_y)}] [leaves_below $child]]
}
set far_tap [lindex [lsort -real -decreasing -stride 2 -index {1 2} $taps] 0]
foreach region $region_names {
  [$gate($region) findITerm CLK] disconnect
}

# Split the mux output into the always-on branch and the trunk root buffer
# insert_buffer gives the new name to the net on the buffer's input, so the root's output is renamed after.
set hand_cells {}
set always_on_root [insert_buffer -net [$core_net getName] -buffer_cell $tree_cell -buffer_name clk_always_on_root \
  -net_name clk_mux -location [list [expr {$mux_x - 2.0}] $mux_y]]
set always_on_net [[[$block findInst [get_full_name $always_on_root]] findITerm Y] getNet]
set core_net [[driver_of_inst $core_mux] getNet]
set root [insert_buffer -net [$core_net getName] -buffer_cell $root_cell -buffer_name clk_root -net_name clk_root_in \
  -location [list [expr {$mux_x - 1.0}] $mux_y]]
set root_inst [$block findInst [get_full_name $root]]
set trunk_net [[driver_of_inst $root_inst] getNet]
$trunk_net rename clk_trunk
lappend hand_cells $root_inst

# Hang every gate pair on the trunk
proc place_pair {regions x y} {
  set index 0
  foreach region $regions {
    place_at $::gate($region) $x [expr {$y + ($index - 0.5) * 2.16}]
    incr index
  }
}
dict for {tap info} $taps {
  lassign $info x y distance regions
  place_pair $regions $x $y
  foreach region $regions {
    [$gate($region) findITerm CLK] connect $trunk_net
  }
}

# Route the trunk on M6 and M7 under its rule
create_ndr -name clk_trunk {*}$trunk_rule
assign_ndr -ndr clk_trunk -net [$trunk_net getName]
set_propagated_clock [all_clocks]
proc gate_arrival {region} {
  return [clock_arrival [$::gate($region) findITerm CLK] core_clk]
}

# Pull the far pair toward the root until its trunk meets the budget
# At its merge point, about 200 um of trunk from the mux, the far pair came out at 130 ps (run cts_03). It stands
# instead at the farthest point on the way there that keeps it within the budget and near the other pair. Global
# routes price the trunk about 16 ps slower than its extracted wire (run cts_04), so the budget leaves room under
# the 120 ps limit.
set trunk_budget $trunk_arrival_budget
set trunk_spread 10.0
lassign [dict get $taps $far_tap] far_x far_y far_distance far_regions
set near_tap [lindex [dict keys $taps] [expr {[lsearch [dict keys $taps] $far_tap] == 0 ? 1 : 0}]]
set near_regions [lindex [dict get $taps $near_tap] 3]
proc far_fits {} {
  clock_parasitics
  set far [gate_arrival [lindex $::far_regions 0]]
  set near [gate_arrival [lindex $::near_regions 0]]
  puts [format "cts: far pair %.1f ps, near pair %.1f ps" $far $near]
  return [expr {$far <= $::trunk_budget && $far - $near <= $::trunk_spread}]
}
if {![far_fits]} {
  set inner 0.0
  set outer 1.0
  for {set step 0} {$step < 8} {incr step} {
    set fraction [expr {($inner + $outer) / 2.0}]
    place_pair $far_regions [expr {$mux_x + $fraction * ($far_x - $mux_x)}] [expr {$mux_y + $fraction * ($far_y - $mux_y)}]
    if {[far_fits]} {
      set inner $fraction
    } else {
      set outer $fraction
    }
  }
  lassign [clear_of_macros [expr {$mux_x + $inner * ($far_x - $mux_x)}] [expr {$mux_y + $inner * ($far_y - $mux_y)}]] \
    far_x far_y
  place_pair $far_regions $far_x $far_y
}
puts [format "cts: far tap %s at (%.2f, %.2f), %.1f um from the mux" $far_tap $far_x $far_y \
  [expr {abs($far_x - $mux_x) + abs($far_y - $mux_y)}]]

# Keep each enable flop beside its gate
foreach region $region_names {
  set enable_driver [driver_of [[$gate($region) findITerm ENA] getNet]]
  if {$enable_driver ne "" && [[[$enable_driver getInst] getMaster] isSequential]} {
    set location [$gate($region) getLocation]
    place_at [$enable_driver getInst] [expr {[lindex $location 0] / double($dbu) - 3.0}] \
      [expr {[lindex $location 1] / double($dbu)}]
  }
}
detailed_placement

# Keep repair from splitting the trunk, which it had buffered for slew halfway to the far tap
set_dont_touch [$trunk_net getName]
clock_parasitics
set arrivals {}
foreach region $region_names {
  dict set arrivals $region [gate_arrival $region]
}
puts "cts: gate arrivals on global routes: $arrivals"

# Split each TX FIFO entry gate into one gate for each band of its flops
# The FIFO is placed by bit, so each entry's 129 flops span the whole TX FIFO (about 48 x 140 um), and one gate
# needed four levels of tree behind it, which made these the latest core_clk sinks. Copies of the gate on the same
# clock, enable and test enable each take a band of the flops, sorted by height.
set entry_bands $tx_entry_bands
set split_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_tx_adapter.u_fifo.*u_gate_entry* $name]} {
    continue
  }
  set out_net [[$inst findITerm GCLK] getNet]
  set band_flops {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend band_flops [list $y $x $iterm]
    }
  }
  set band_flops [lsort -real -index 0 $band_flops]
  set band_size [expr {int(ceil([llength $band_flops] / double($entry_bands)))}]
  for {set band 0} {$band < $entry_bands} {incr band} {
    set members [lrange $band_flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    if {![llength $members]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_y [expr {$sum_y + [lindex $member 0]}]
      set sum_x [expr {$sum_x + [lindex $member 1]}]
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    if {$band == 0} {
      place_at $inst $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_band$band]
    set copy_net [odb::dbNet_create $block [$out_net getName]_band$band]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $copy $x $y
    incr split_count
  }
}
global_connect
detailed_placement
puts "cts: $split_count TX FIFO entry gate copies added"

# Place each fine gate at the centroid of its registers
set fine_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [fine_gate [$inst getName]]} {
    lappend fine_gates $inst
  }
}
if {[llength $fine_gates]} {
  foreach inst $fine_gates {
    lassign [pin_centroid [clock_sinks [[$inst findITerm GCLK] getNet]]] x y
    lassign [clear_of_macros [expr {$x / $dbu}] [expr {$y / $dbu}]] x y
    place_at $inst $x $y
    puts [format "cts: fine gate %s at (%.2f, %.2f)" [$inst getName] $x $y]
  }
  detailed_placement
}

# Build the FIFO entry trees and the fine gates' trees first
# The tree builder weighs the delay behind a gate only once the gate's own tree exists, so the TX and RX entry gates
# get their trees in a call of their own, and the regional and pclk trees then balance against them.
set entry_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ([string match *u_gate_entry* [$inst getName]] ||
                                                          [fine_gate [$inst getName]])} {
    lappend entry_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $entry_nets] entry tree nets"
clock_tree_synthesis -clk_nets $entry_nets -root_buf $tree_cell -buf_list $tree_cells -max_skew 0 -no_tree_balance \
  -sink_clustering_size 64 -sink_clustering_max_diameter 120 -apply_ndr none

# Build the regional, always-on, pclk and ring_clk trees, each on its own net
set tree_nets [list [$always_on_net getName] [$pclk_net getName] [$ring_net getName]]
foreach region $region_names {
  lappend tree_nets [[[$gate($region) findITerm GCLK] getNet] getName]
}
puts "cts: [llength $tree_nets] tree nets"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_cell -buf_list $tree_cells -max_skew 0 -no_tree_balance \
  -apply_ndr none

# Clock tree walks
proc child_nets {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} $name]} {
      set out [[driver_of_inst $inst] getNet]
      if {$out ne "NULL"} {
        lappend children $out
      }
    }
  }
  return $children
}
proc direct_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|ICG)} [$master getName]] && ([$master isSequential] || [$master isBlock])} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [direct_sinks $net]]} {
      lappend leaves $net
    }
    lappend pending {*}[child_nets $net]
  }
  return $leaves
}

# Hang each macro on a buffer beside its clock pin, fed from the parent of the nearest leaf of its region
# A leaf net reaching over to a macro pin gave the SRAMs 100 to 200 ps of extra latency, so the macro gets a buffer
# of its own one level up, which lands it with the leaf buffers' loads.
set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_index 0
foreach hookup $macro_hookup {
  lassign $hookup region inst pin
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [leaf_nets [[$gate($region) findITerm GCLK] getNet]] {
    set driver_box [[[driver_of $net] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set leaf_driver [[driver_of [lindex $best 1]] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_master clk_macro_$macro_index]
  set out [odb::dbNet_create $block clk_macro_net_$macro_index]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  place_at $buffer {*}[off_macro_edge [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  lappend hand_cells $buffer
  puts "cts: [$inst getName]/$pin on [$out getName], fed from [$parent getName]"
  incr macro_index
}
detailed_placement

# Time the trees on global routes from here on
clock_parasitics

# Feed each macro buffer from higher up until the macro is 35 ps earlier than the latest register
# The SRAM clock pins (25 fF) stand 86 um from the nearest row, so their wire alone takes about 70 ps. Global routes
# price that wire about 7 ps easier against the registers than the extraction does, and the balancing below can then
# lift the branch that feeds a macro by a stage. Left within 15 ps, two deinterleave SRAMs set the insertion delay at
# SS, 2.1 ps under the limit (run extract_01). A macro fed from higher up is lifted back into the window by the
# balancing.
set macro_margin 35.0
set core_roots [list $always_on_net]
foreach region $region_names {
  lappend core_roots [[$gate($region) findITerm GCLK] getNet]
}
set flop_latest 0.0
foreach root $core_roots {
  foreach leaf [leaf_nets $root] {
    if {![string match clk_macro_net_* [$leaf getName]]} {
      set flop_latest [expr {max($flop_latest, [clock_arrival [lindex [direct_sinks $leaf] 0] core_clk])}]
    }
  }
}
puts [format "cts: latest register arrival %.1f ps" $flop_latest]
for {set index 0} {$index < $macro_index} {incr index} {
  set buffer [$block findInst clk_macro_$index]
  set pin [lindex [direct_sinks [[$buffer findITerm Y] getNet]] 0]
  puts [format "cts: clk_macro_%d reaches its macro at %.1f ps" $index [clock_arrival $pin core_clk]]
  while {[set arrival [clock_arrival $pin core_clk]] > $flop_latest - $macro_margin} {
    set feed_driver [[driver_of [[$buffer findITerm A] getNet]] getInst]
    if {![string match BUF* [[$feed_driver getMaster] getName]]} {
      break
    }
    set upper [[$feed_driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    clock_parasitics
    puts [format "cts: clk_macro_%d moved up to %s, %.1f -> %.1f ps" $index [$upper getName] $arrival \
      [clock_arrival $pin core_clk]]
  }
}

# Balance by delaying early subtrees only
# Every sink is lifted into a window below the latest arrival of its clock, at the highest net whose whole subtree
# fits, so that no branch is pushed later than the latest one already is.
proc leaf_arrival {net clock} {
  return [clock_arrival [lindex [direct_sinks $net] 0] $clock]
}
proc span {net clock} {
  set low ""
  set high ""
  foreach leaf [leaf_nets $net] {
    set arrival [leaf_arrival $leaf $clock]
    if {$arrival eq ""} {
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high]
}
set delay_index 0
proc delay_net {net clock floor ceiling} {
  lassign [span $net $clock] low high
  set added 0
  set step 20.0
  while {$low < $floor && $high + $step <= $ceiling} {
    set inst [insert_buffer -net [$net getName] -buffer_cell $::delay_cell -buffer_name clk_delay_$::delay_index \
      -net_name clk_delay_net_$::delay_index]
    lappend ::hand_cells [$::block findInst [get_full_name $inst]]
    incr ::delay_index
    incr added
    lassign [span $net $clock] new_low new_high
    set step [expr {max(5.0, $new_high - $high)}]
    set low $new_low
    set high $new_high
  }
  return $added
}
proc lift {net clock floor ceiling} {
  lassign [span $net $clock] low high
  if {$low eq "" || $low >= $floor} {
    return
  }
  if {$high + ($floor - $low) <= $ceiling} {
    set added [delay_net $net $clock $floor $ceiling]
    puts [format "cts: %s lifted by %d stages from %.1f ps" [$net getName] $added $low]
    return
  }
  set early {}
  foreach iterm [direct_sinks $net] {
    set arrival [clock_arrival $iterm $clock]
    if {$arrival ne "" && $arrival < $floor} {
      lappend early [sta::db_to_sta_pin $iterm]
    }
  }
  if {[llength $early] && [llength $early] < [llength [direct_sinks $net]] + [llength [child_nets $net]]} {
    set inst [insert_buffer -load_pins $early -buffer_cell $::delay_cell -buffer_name clk_delay_$::delay_index \
      -net_name clk_delay_net_$::delay_index]
    lappend ::hand_cells [$::block findInst [get_full_name $inst]]
    incr ::delay_index
    set split [[[$::block findInst [get_full_name $inst]] findITerm Y] getNet]
    lift $split $clock $floor $ceiling
  }
  foreach child [child_nets $net] {
    lift $child $clock $floor $ceiling
  }
}
# Build each fine gate into its tree in place of a buffer level
# The tree builder gives every gate a root buffer, and hung the deinterleave sub-block gates on leaf nets, which put
# their registers about 30 ps after the region's others on global routes. The gate drives its own first level, and
# its clock pin moves up its region's tree while its registers are later than every register behind no fine gate.
if {[llength $fine_gates]} {
  set removed 0
  foreach inst $fine_gates {
    set out [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root_buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$root_buffer getMaster] getName]]} {
      continue
    }
    set below [[$root_buffer findITerm Y] getNet]
    [$root_buffer findITerm A] disconnect
    [$root_buffer findITerm Y] disconnect
    foreach iterm [lmap iterm [$below getITerms] {set iterm}] {
      $iterm disconnect
      $iterm connect $out
    }
    odb::dbInst_destroy $root_buffer
    odb::dbNet_destroy $below
    incr removed
  }
  puts "cts: $removed root buffers under fine gates taken out"
  clock_parasitics
  set fine_nets [dict create]
  foreach inst $fine_gates {
    foreach leaf [leaf_nets [[$inst findITerm GCLK] getNet]] {
      dict set fine_nets [$leaf getName] 1
    }
  }
  set plain_latest 0.0
  foreach root $core_roots {
    foreach leaf [leaf_nets $root] {
      if {![dict exists $fine_nets [$leaf getName]] && ![string match clk_macro_net_* [$leaf getName]]} {
        set plain_latest [expr {max($plain_latest, [leaf_arrival $leaf core_clk])}]
      }
    }
  }
  puts [format "cts: latest register behind no fine gate %.1f ps" $plain_latest]
  foreach inst $fine_gates {
    set out [[$inst findITerm GCLK] getNet]
    lassign [span $out core_clk] low high
    if {$high eq ""} {
      continue
    }
    while {$high > $plain_latest} {
      set feed_driver [[driver_of [[$inst findITerm CLK] getNet]] getInst]
      if {![string match BUF* [[$feed_driver getMaster] getName]]} {
        break
      }
      set upper [[$feed_driver findITerm A] getNet]
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $upper
      clock_parasitics
      lassign [span $out core_clk] low new_high
      puts [format "cts: %s moved up to %s, %.1f -> %.1f ps" [$inst getName] [$upper getName] $high $new_high]
      set high $new_high
    }
  }
}

set window 60.0
set core_latest 0.0
foreach net $core_roots {
  lassign [span $net core_clk] low high
  puts [format "cts: core_clk branch %-40s %6.1f to %6.1f ps before balancing" [$net getName] $low $high]
  set core_latest [expr {max($core_latest, $high)}]
}
foreach net $core_roots {
  lift $net core_clk [expr {$core_latest - $window}] $core_latest
}
lassign [span $pclk_net pclk] low pclk_latest
puts [format "cts: pclk %.1f to %.1f ps before balancing" $low $pclk_latest]
lift $pclk_net pclk [expr {$pclk_latest - $window}] $pclk_latest
detailed_placement
clock_parasitics
foreach net $core_roots {
  lassign [span $net core_clk] low high
  puts [format "cts: core_clk branch %-40s %6.1f to %6.1f ps after balancing" [$net getName] $low $high]
}
lassign [span $pclk_net pclk] low high
puts [format "cts: pclk %.1f to %.1f ps after balancing" $low $high]

# Keep the hand-placed clock cells through repair
set_dont_touch [lmap inst $hand_cells {$inst getName}]
set_dont_touch [list [$core_mux getName] [$pclk_mux getName] {*}[lmap region $region_names {$gate($region) getName}]]
if {[llength $fine_gates]} {
  set_dont_touch [lmap inst $fine_gates {$inst getName}]
}

# Report the host gate path and a host leaf
set host_flop [lindex [clock_sinks [[$gate(host) findITerm GCLK] getNet]] end]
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
