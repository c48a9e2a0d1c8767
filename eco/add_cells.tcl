# Functional ECO: new cells on the released layout

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set eco_dir $repo_dir/eco
read_views
set source_db [env_or FUNC_ECO_SOURCE $repo_dir/build/flow/6_final.odb]
read_db $source_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco11_
set report_dir $build_dir/reports
file mkdir $report_dir
puts "add_cells: starting from $source_db"

# Route incrementally from here, so that only the nets that the ECO touches get new wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# Read the cones that synthesis of the patched RTL puts in front of each new register
source $build_dir/eco_cones.tcl

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "add_cells: no cell $name in the kit"
  }
  return $master
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_point {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Index the released registers by their RTL name
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set base [string map {\\[ [ \\] ]} [regsub {\$_\w+_$} [$inst getName] ""]]
    dict set register_of $base $inst
  }
}

# Write an RTL name as the layout writes instance names
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Patch of the released event toggles and the ring read data
# The hold-off changes the next state of the three 1.0 toggles, and EVENTS bit 3 joins the read value. Each released
# cone stays and computes the 1.0 value; one XOR or OR after it adds the difference, so no released cell is removed.
#   toggle next = released next ^ (running & (holding ? rise : pending & !rise))
#   ring_out_data[3] next = released next | (events[3] & a read of EVENTS in its data word)
set patch_cells {}
set patch_pins {}
lappend patch_cells [list ${prefix}hold_zero AND5x1_ASAP7_75t_R [list \
  A {newreg {u_ring_node.event_hold[0]}} B {newreg {u_ring_node.event_hold[1]}} \
  C {newreg {u_ring_node.event_hold[2]}} D {newreg {u_ring_node.event_hold[3]}} \
  E {newreg {u_ring_node.event_hold[4]}} Y [list new ${prefix}hold_zero_net]]]
lappend patch_cells [list ${prefix}holding INVx1_ASAP7_75t_R [list \
  A [list new ${prefix}hold_zero_net] Y [list new ${prefix}holding_net]]]
lappend patch_cells [list ${prefix}running INVx1_ASAP7_75t_R [list \
  A {register {u_reset_sync_core.rst_n_out}} Y [list new ${prefix}running_net]]]
set pulse_registers {u_deinterleaver.align_lost u_rx_adapter.rx_overflow u_tx_adapter.tx_overflow}
foreach bit {0 1 2} pulse [lrange $pulse_registers 0 2] {
  set name ${prefix}toggle${bit}
  lappend patch_cells [list ${name}_pulse INVx1_ASAP7_75t_R [list \
    A [list register $pulse] Y [list new ${name}_pulse_net]]]
  lappend patch_cells [list ${name}_rise AND2x2_ASAP7_75t_R [list \
    A [list new ${name}_pulse_net] B [list register "u_ring_node.event_last\[$bit\]"] Y [list new ${name}_rise_net]]]
  lappend patch_cells [list ${name}_deferred NOR2x1_ASAP7_75t_R [list \
    A [list newreg "u_ring_node.event_pending\[$bit\]"] B [list new ${name}_rise_net] Y [list new ${name}_deferred_net]]]
  lappend patch_cells [list ${name}_flip AO22x1_ASAP7_75t_R [list \
    A1 [list new ${prefix}hold_zero_net] A2 [list new ${name}_deferred_net] \
    B1 [list new ${prefix}holding_net] B2 [list new ${name}_rise_net] Y [list new ${name}_flip_net]]]
  lappend patch_cells [list ${name}_change AND2x2_ASAP7_75t_R [list \
    A [list new ${name}_flip_net] B [list new ${prefix}running_net] Y [list new ${name}_change_net]]]
  lappend patch_cells [list ${name}_next XOR2x1_ASAP7_75t_R [list \
    A [list released "u_ring_node.event_toggle\[$bit\]"] B [list new ${name}_change_net] Y [list new ${name}_next_net]]]
  lappend patch_pins [list "u_ring_node.event_toggle\[$bit\]" ${name}_next]
}
set name ${prefix}read_events
lappend patch_cells [list ${name}_low AND4x1_ASAP7_75t_R [list \
  A {register {u_ring_node.frame_address[0]}} B {register {u_ring_node.frame_address[1]}} \
  C {register {u_ring_node.frame_address[3]}} D {register {u_ring_node.frame_address[4]}} Y [list new ${name}_low_net]]]
lappend patch_cells [list ${name}_bit2 INVx1_ASAP7_75t_R [list \
  A {register {u_ring_node.frame_address[2]}} Y [list new ${name}_bit2_net]]]
lappend patch_cells [list ${name}_high AND4x1_ASAP7_75t_R [list \
  A {register {u_ring_node.frame_address[5]}} B {register {u_ring_node.frame_address[6]}} \
  C {register {u_ring_node.frame_address[7]}} D [list new ${name}_bit2_net] Y [list new ${name}_high_net]]]
lappend patch_cells [list ${name}_frame NOR2x1_ASAP7_75t_R [list \
  A {register {u_ring_node.frame_data_phase}} B {register {u_ring_node.frame_match}} Y [list new ${name}_frame_net]]]
lappend patch_cells [list ${name}_word AND3x1_ASAP7_75t_R [list \
  A {port {ring_in_valid}} B {register {u_ring_node.frame_write}} C [list new ${name}_frame_net] Y [list new ${name}_word_net]]]
lappend patch_cells [list ${name}_value INVx1_ASAP7_75t_R [list \
  A {newreg {u_ring_node.events[3]}} Y [list new ${name}_value_net]]]
lappend patch_cells [list ${name}_hit AND4x1_ASAP7_75t_R [list \
  A [list new ${name}_low_net] B [list new ${name}_high_net] C [list new ${name}_word_net] D [list new ${name}_value_net] \
  Y [list new ${name}_hit_net]]]
lappend patch_cells [list ${name}_next OR2x2_ASAP7_75t_R [list \
  A {released {u_ring_node.ring_out_data[3]}} B [list new ${name}_hit_net] Y [list new ${name}_next_net]]]
lappend patch_pins [list "u_ring_node.ring_out_data\[3\]" ${name}_next]

# Collect every new cell and register with its connections
# A register output of the released design is written {register NAME}, a new register's {newreg NAME}, a port
# {port NAME}, a new net {new NAME}, and the D input net of a released register {released NAME}.
set cells [concat $eco_cells $patch_cells]
set new_register_net [dict create]
foreach entry $eco_registers {
  lassign $entry name kind d_reference qn_reference peers
  dict set new_register_net [regsub {\$_\w+_$} $name ""] [lindex $qn_reference 1]
}
foreach entry $eco_registers {
  lassign $entry name kind d_reference qn_reference peers
  lappend cells [list [layout_name $name] register [list D $d_reference QN $qn_reference]]
}

# Anchor each new cell on the released cells that it joins
proc anchor_of {reference} {
  lassign $reference kind name
  switch $kind {
    register {
      if {![dict exists $::register_of $name]} {
        error "add_cells: register $name of the cones is not in the released layout"
      }
      return [location_of [dict get $::register_of $name]]
    }
    released {
      return [location_of [dict get $::register_of $name]]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "add_cells: no port $name"
      }
      return [port_point $bterm]
    }
  }
  return {}
}

# Place each new register midway between the released registers whose names are most alike (a synchronizer stage
# beside its 1.0 twin) and the released registers that it reads, and each other new cell at the mean of what it
# joins, until the places settle. Without the registers held, cells that join mostly new cells drifted to the middle of
# the die, and one synchronizer's two stages stood 67 um apart.
set register_home [dict create]
proc centre_of {registers} {
  set points [lmap register $registers {location_of [dict get $::register_of $register]}]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

foreach entry $eco_registers {
  lassign $entry name kind d_reference qn_reference peers siblings inputs
  set home [centre_of $siblings]
  if {[llength $inputs]} {
    set reads [centre_of $inputs]
    set home [list [expr {([lindex $home 0] + [lindex $reads 0]) / 2}] [expr {([lindex $home 1] + [lindex $reads 1]) / 2}]]
  }
  dict set register_home [layout_name $name] $home
}
set position [dict create]
set neighbours [dict create]
set net_cells [dict create]
foreach cell $cells {
  lassign $cell name master pins
  foreach {pin reference} $pins {
    lassign $reference kind net_name
    if {$kind eq "newreg"} {
      set net_name [dict get $new_register_net $net_name]
      set kind new
    }
    if {$kind eq "new"} {
      dict lappend net_cells $net_name $name
    } else {
      dict lappend neighbours $name [anchor_of $reference]
    }
  }
}
dict for {net_name members} $net_cells {
  foreach member $members {
    foreach other $members {
      if {$other ne $member} {
        dict lappend neighbours $member [list cell $other]
      }
    }
  }
}
set fixed_points {}
dict for {name points} $neighbours {
  foreach point $points {
    if {[lindex $point 0] ne "cell"} {
      lappend fixed_points $point
    }
  }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 0}]] / [llength $fixed_points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 1}]] / [llength $fixed_points]}]
foreach cell $cells {
  set name [lindex $cell 0]
  if {[dict exists $register_home $name]} {
    dict set position $name [dict get $register_home $name]
  } else {
    dict set position $name [list $start_x $start_y]
  }
}
for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  foreach cell $cells {
    set name [lindex $cell 0]
    if {![dict exists $neighbours $name] || [dict exists $register_home $name]} {
      dict set next $name [dict get $position $name]
      continue
    }
    set xs {}
    set ys {}
    foreach point [dict get $neighbours $name] {
      if {[lindex $point 0] eq "cell"} {
        set point [dict get $position [lindex $point 1]]
      }
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set position $next
}

# Choose, among a signal's net and the nets that buffers repeat it on, the one driven nearest a point
# Hold delay cells are not followed, since a copy behind them is late: the TX overflow taken behind four of them
# cost the hold-off counter 220 ps of setup. A functional input's own net is never taken, because sign-off wants a
# buffer or a delay cell between the port and any logic, and behind such a port they are followed. A net that feeds only buffers is left alone where a copy
# exists: one more load on the core reset synchronizer's
# own output, which fed a single buffer, cost the TX FIFO pointer 48 ps of setup.
proc nearest_copy {net point {follow {^BUF}} {port_net_allowed 1}} {
  lassign $point px py
  set best ""
  set best_distance ""
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver_point ""
    set logic_loads 0
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver_point [location_of [$iterm getInst]]
      } elseif {[regexp $follow [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        incr logic_loads
      }
    }
    if {($logic_loads == 0 && [llength $pending] > 0) || (!$port_net_allowed && [llength [$current getBTerms]] > 0)} {
      continue
    }
    if {$driver_point eq ""} {
      foreach bterm [$current getBTerms] {
        set driver_point [port_point $bterm]
      }
    }
    if {$driver_point eq ""} {
      continue
    }
    set distance [expr {abs([lindex $driver_point 0] - $px) + abs([lindex $driver_point 1] - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "add_cells: no copy of [$net getName] to join"
  }
  return $best
}

proc net_for {reference point} {
  lassign $reference kind name
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    newreg {
      return [net_for [list new [dict get $::new_register_net $name]] $point]
    }
    register {
      return [nearest_copy [output_net [dict get $::register_of $name] QN] $point]
    }
    port {
      return [nearest_copy [[$::block findBTerm $name] getNet] $point {^(BUF|HB)} 0]
    }
    released {
      return [[[dict get $::register_of $name] findITerm D] getNet]
    }
  }
  error "add_cells: unknown reference $reference"
}

# Create the cells and connect them
set scan_master [master_of SDFHx1_ASAP7_75t_L]
set sync_master [master_of DFFHQNx1_ASAP7_75t_L]
set kind_of [dict create]
foreach entry $eco_registers {
  dict set kind_of [layout_name [lindex $entry 0]] [lindex $entry 1]
}
set added {}
foreach cell $cells {
  lassign $cell name master_name pins
  if {$master_name eq "register"} {
    set master [expr {[dict get $kind_of $name] eq "scan" ? $scan_master : $sync_master}]
  } else {
    set master [master_of $master_name]
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "add_cells: could not create $name"
  }
  lassign [dict get $position $name] x y
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [net_for $reference [dict get $position $name]]
  }
  lappend added $inst
}

# Move each patched released register onto its new next state
foreach patch $patch_pins {
  lassign $patch register cell_name
  set d_pin [[dict get $register_of $register] findITerm D]
  $d_pin disconnect
  $d_pin connect [[[$block findInst $cell_name] findITerm Y] getNet]
}
puts "add_cells: [llength $added] cells added, [llength $patch_pins] released registers patched"

# Join the new registers to the clock tree of their released neighbours
# The tree is found from a released register on the same clock net in synthesis, so each new register lands behind
# the same gate, or on the always-on branch, as its neighbours. Where a unit gets more than two new registers on one
# tree, they get a leaf buffer of their own, a copy of the released leaf buffer nearest them on the same parent net: thirteen
# registers hung on one always-on leaf had delayed its 1.0 registers by 15 ps. One or two join the leaf whose
# nearest register is nearest.
proc tree_leaves {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  while {$driver ne "NULL" && [regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
    set input_net [[$driver findITerm A] getNet]
    set driver NULL
    foreach iterm [$input_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    set net $input_net
  }
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_register 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[regexp {^(BUF|CKBUF|HB)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $current
    }
  }
  return [list $net $leaves]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chain_domain [dict create]
set handle [open [file join [file dirname $source_db] scan_chain_flops.txt]]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain flop]} {
    dict set chain_domain $flop $chain
  }
}
close $handle

set register_chain_peer [dict create]
set by_root [dict create]
set leaves_of_root [dict create]
foreach entry $eco_registers {
  lassign $entry name kind d_reference qn_reference peers
  set inst [$block findInst [layout_name $name]]
  set peer ""
  foreach candidate $peers {
    if {[dict exists $register_of $candidate]} {
      set peer [dict get $register_of $candidate]
      if {[dict exists $chain_domain [$peer getName]]} {
        dict set register_chain_peer [$inst getName] [$peer getName]
        break
      }
    }
  }
  if {$peer eq ""} {
    error "add_cells: no released register shares the clock of $name"
  }
  lassign [tree_leaves [[$peer findITerm CLK] getNet]] root leaves
  set group "[$root getName] [lindex [split $name .] 0]"
  dict lappend by_root $group $inst
  dict set leaves_of_root $group $leaves
}

set clock_buffers {}
dict for {group flops} $by_root {
  lassign $group root_name unit
  set leaves [dict get $leaves_of_root $group]
  set points [lmap flop $flops {dict get $position [$flop getName]}]
  if {[llength $flops] > 2} {
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set model ""
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$model eq "" || [distance [location_of $driver] $centre] < [distance [location_of $model] $centre]} {
        set model $driver
      }
    }
    set buffer [odb::dbInst_create $block [$model getMaster] ${prefix}clock_[llength $clock_buffers]]
    set leaf [odb::dbNet_create $block ${prefix}clock_[llength $clock_buffers]_net]
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    $leaf setSigType CLOCK
    set width [[$model getMaster] getWidth]
    $buffer setLocation [expr {int([lindex $centre 0]) - $width / 2}] [expr {int([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    dict set position [$buffer getName] $centre
    lappend added $buffer
    lappend clock_buffers $buffer
    foreach flop $flops {
      [$flop findITerm CLK] connect $leaf
    }
    puts "add_cells: [llength $flops] registers on their own leaf [$leaf getName] of $root_name, a copy of [$model getName]"
    continue
  }
  foreach flop $flops point $points {
    set best ""
    foreach leaf $leaves {
      foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          set gap [distance [location_of $inst] $point]
          if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $leaf $gap]
          }
        }
      }
    }
    [$flop findITerm CLK] connect [lindex $best 0]
    puts [format "add_cells: %s on leaf %s of %s, %.1f um from its nearest register" [$flop getName] \
      [[lindex $best 0] getName] $root_name [expr {double([lindex $best 1]) / $dbu}]]
  }
}

# Legalize the new cells around the released ones, with the fillers taken out first
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set largest_move 0
foreach inst $added {
  lassign [location_of $inst] x y
  lassign [dict get $position [$inst getName]] px py
  set largest_move [expr {max($largest_move, abs($x - $px) + abs($y - $py))}]
}
puts [format "add_cells: new cells legalized at most %.1f um from their first places" \
  [expr {double($largest_move) / $dbu}]]

# Stitch the new scan registers at the end of the nearest chain of their own clock
set chain_lines {}
set handle [open [file join [file dirname $source_db] scan_chains.txt]]
foreach line [split [read $handle] \n] {
  if {[regexp {^\d} $line]} {
    lappend chain_lines $line
  }
}
close $handle
set scan_by_chain_domain [dict create]
foreach entry $eco_registers {
  lassign $entry name kind
  if {$kind ne "scan"} {
    continue
  }
  set inst [$block findInst [layout_name $name]]
  set peer_chain [dict get $chain_domain [dict get $register_chain_peer [$inst getName]]]
  set domain [lindex [split [lindex $chain_lines $peer_chain] " "] 1]
  dict lappend scan_by_chain_domain $domain $inst
}
set appended [dict create]
dict for {domain flops} $scan_by_chain_domain {
  set xs [lmap flop $flops {lindex [location_of $flop] 0}]
  set ys [lmap flop $flops {lindex [location_of $flop] 1}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set best ""
  foreach line $chain_lines {
    lassign [split $line " "] chain chain_domain_name
    if {$chain_domain_name ne $domain} {
      continue
    }
    set gate [$block findInst scan_out_gate_$chain]
    lassign [location_of $gate] x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $chain $distance]
    }
  }
  set chain [lindex $best 0]
  set gate [$block findInst scan_out_gate_$chain]
  set gate_input [$gate findITerm A]
  set previous_net [$gate_input getNet]
  lassign [location_of $gate] gx gy
  set remaining $flops
  set order {}
  set point [location_of [$block findInst [lindex [split [lindex $chain_lines $chain] " "] 6]]]
  while {[llength $remaining]} {
    set best_index 0
    set best_distance ""
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      lassign [location_of [lindex $remaining $index]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
    }
    set flop [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    lappend order $flop
    set point [location_of $flop]
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous_net
    [$flop findITerm SE] connect [nearest_copy [[$block findBTerm $scan_enable_port] getNet] [location_of $flop]]
    set previous_net [output_net $flop QN]
  }
  $gate_input disconnect
  $gate_input connect $previous_net
  dict set appended $chain $order
  puts "add_cells: [llength $order] scan registers on $domain appended to chain $chain"
}

# Write the chains with their new lengths
set chain_file [open $build_dir/scan_chains.txt w]
set flop_file [open $build_dir/scan_chain_flops.txt w]
puts $chain_file "# chain domain length inversion_parity regions first_flop last_flop"
puts $flop_file "# chain position flop"
set handle [open [file join [file dirname $source_db] scan_chain_flops.txt]]
set released_positions [split [string trim [read $handle]] \n]
close $handle
foreach line $released_positions {
  if {[regexp {^\d} $line]} {
    puts $flop_file $line
  }
}
foreach line $chain_lines {
  lassign [split $line " "] chain domain length parity regions first last
  if {[dict exists $appended $chain]} {
    foreach flop [dict get $appended $chain] {
      puts $flop_file "$chain $length [$flop getName]"
      incr length
      set last [$flop getName]
    }
    set parity [expr {$length % 2}]
  }
  puts $chain_file [format "%d %s %d %d %s %s %s" $chain $domain $length $parity $regions $first $last]
}
close $chain_file
close $flop_file

# List what the ECO added and the nets whose pins changed
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set handle [open $build_dir/eco_added_cells.txt w]
foreach inst $added {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set handle [open $build_dir/eco_touched_cells.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "add_cells: [dict size $touched] nets touched"

global_connect
write_db $build_dir/7_cells_placed.odb

# Route the touched nets and check the whole design
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/7_cells_congestion.rpt
set drc_report $report_dir/7_cells_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $report_dir/7_cells_drc_check.rpt -verbose 1
set markers 0
if {[file exists $report_dir/7_cells_drc_check.rpt]} {
  set handle [open $report_dir/7_cells_drc_check.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "add_cells: $markers router DRC markers"
write_db $build_dir/7_cells.odb
write_def $build_dir/7_cells.def
if {$markers > 0} {
  error "add_cells: $markers router DRC markers left, see $report_dir/7_cells_drc_check.rpt"
}
puts "add_cells: wrote $build_dir/7_cells.odb"
