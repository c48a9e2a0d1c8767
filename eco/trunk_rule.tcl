# Trunk rule ECO: spacing rule on the core_clk trunk, metal only

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/trunk.tcl
read_views
set step [env_or TRUNK_ECO_STEP global]
set spacing [env_or TRUNK_SPACING 0.096]
set rule_name clk_trunk_spaced
set report_dir $build_dir/reports
file mkdir $report_dir

# Every net of the four clock networks, from the ports through buffers, inverters, clock gates and the muxes
proc clock_network_nets {block} {
  set found [dict create]
  set pending {}
  foreach port {core_clk pclk ring_clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "trunk_rule: clock port $port not found"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|ICG)} $name] || [string match u_mux_*.u_mux* [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Wire shapes of a net on the given layers, as {layer xMin yMin xMax yMax}
proc wire_shapes {net layers} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $items begin $wire
  while {[$items next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in $layers} {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Length in um of other nets' wire that runs beside each of the given nets closer than the gap (given in dbu)
proc crowded_lengths {block nets layers gap} {
  set own [dict create]
  foreach net $nets {
    dict set own [$net getName] [wire_shapes $net $layers]
  }
  set totals [dict create]
  foreach net $nets {
    dict set totals [$net getName] 0
  }
  foreach other [$block getNets] {
    if {[$other isSpecial]} {
      continue
    }
    foreach shape [wire_shapes $other $layers] {
      lassign $shape layer bx0 by0 bx1 by1
      dict for {name shapes} $own {
        if {$name eq [$other getName]} {
          continue
        }
        foreach mine $shapes {
          lassign $mine own_layer ax0 ay0 ax1 ay1
          if {$own_layer ne $layer} {
            continue
          }
          set dx [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
          set dy [expr {max($ay0, $by0) - min($ay1, $by1)}]
          if {max($dx, $dy) < $gap} {
            dict incr totals $name [expr {max(-$dx, -$dy, 0)}]
          }
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [dict map {name total} $totals {expr {$total / double($dbu)}}]
}

# A fingerprint of every net's wire, to count the nets that the router moves
proc wire_prints {block} {
  set prints [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set print {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set items [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $items begin $wire
      while {[$items next $shape]} {
        set kind [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        lappend print "$kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    dict set prints [$net getName] [lsort $print]
  }
  return $prints
}

# Routing statements of one net as the DEF writer gives them, one path each
proc net_routing {def name} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set at [string first "\n    - $name (" $text]
  if {$at < 0} {
    error "trunk_rule: net $name not found in $def"
  }
  set net_text [string range $text $at [string first ";\n" $text $at]]
  set routed [string range $net_text [string first "+ ROUTED" $net_text] end]
  set items [regexp -all -inline {(?:\+ ROUTED|NEW) [^\n]*} $routed]
  return [lmap item $items {string trim [regsub {^(\+ ROUTED|NEW) } $item {}] " ;"}]
}

# Write a net's wire again from routing statements; wire outside TAPER takes the net's rule
proc encode_routing {net items} {
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    set words [regsub -all {[()]} $item { }]
    set layer [$tech findLayer [lindex $words 0]]
    set words [lrange $words 1 end]
    if {[lindex $words 0] eq "TAPER"} {
      set words [lrange $words 1 end]
      $encoder newPath $layer ROUTED
    } elseif {$rule eq "NULL"} {
      $encoder newPath $layer ROUTED
    } else {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }
    lassign $words x y
    $encoder addPoint $x $y
    set rest [lrange $words 2 end]
    if {[lindex $rest 0] eq "RECT"} {
      $encoder addRect {*}[lrange $rest 1 4]
    } elseif {[llength $rest] == 2} {
      lassign $rest next_x next_y
      $encoder addPoint [expr {$next_x eq "*" ? $x : $next_x}] [expr {$next_y eq "*" ? $y : $next_y}]
    } elseif {[llength $rest] == 1} {
      $encoder addTechVia [$tech findVia [lindex $rest 0]]
    } else {
      error "trunk_rule: cannot write the path $item"
    }
  }
  $encoder end
}

proc hold_clock_nets {block ruled} {
  set held {}
  dict for {name net} [clock_network_nets $block] {
    if {$name ni $ruled} {
      lappend held $name
    }
  }
  if {[llength $held] < 100} {
    error "trunk_rule: only [llength $held] clock nets found to hold"
  }
  set_dont_touch [get_nets $held]
  return $held
}

proc routing_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20
}
set rule_layers {M6 M7}

if {$step eq "global"} {
  set source_db [env_or TRUNK_ECO_SOURCE $repo_dir/build/func_eco/flow/8_final.odb]
  read_db $source_db
  set block [ord::get_db_block]
  routing_settings
  puts "trunk_rule: starting from $source_db"

  # Find the trunk: the one net on the clock pins of the four regional gates
  set trunk ""
  set gate_nets {}
  foreach region {host interleave deinterleave decoder} {
    set gate [$block findInst u_gate_$region.g_x8.u_icg]
    if {$gate eq "NULL"} {
      error "trunk_rule: regional gate u_gate_$region not found"
    }
    set net [[$gate findITerm CLK] getNet]
    if {$trunk ne "" && $net ne $trunk} {
      error "trunk_rule: the regional gates sit on different nets"
    }
    set trunk $net
    lappend gate_nets $region [[$gate findITerm GCLK] getNet]
  }
  puts "trunk_rule: trunk [$trunk getName] with [llength [$trunk getITerms]] pins"

  # Give the trunk a 32 nm wire with a spacing on M6 and M7
  # The kit's extraction rules hold one width on these layers and no via connects a wider wire, so only the
  # spacing can be signed off (doc/trunk.rst, The trunk's rule).
  set ruled [list [$trunk getName]]
  if {$spacing ne "none"} {
    create_ndr -name $rule_name -spacing [list M6:M7 $spacing]
    assign_ndr -ndr $rule_name -net [$trunk getName]
  }

  # Give the rule to a gate output net only where signal wire runs beside it closer than the spacing for over 1 um
  if {$spacing ne "none"} {
    set gap [expr {round($spacing * [$block getDbUnitsPerMicron])}]
    set crowded [crowded_lengths $block [concat $trunk [dict values $gate_nets]] $rule_layers $gap]
    puts [format "trunk_rule: trunk has %.3f um of neighbours closer than %s um" [dict get $crowded [$trunk getName]] \
            $spacing]
    foreach {region net} $gate_nets {
      set length [dict get $crowded [$net getName]]
      set verdict [expr {$length > 1.0 ? "takes the rule" : "keeps its wire"}]
      puts [format "trunk_rule: %s gate output %s has %.3f um of neighbours closer than %s um, %s" \
              $region [$net getName] $length $spacing $verdict]
      if {$length > 1.0} {
        assign_ndr -ndr $rule_name -net [$net getName]
        lappend ruled [$net getName]
      }
    }
  }

  # Hold every other clock net, the macro clock feeds among them, so that only signal nets move to make room
  set held [hold_clock_nets $block $ruled]
  puts "trunk_rule: [llength $held] clock nets held, [llength $ruled] ruled: [join $ruled {, }]"
  set handle [open $build_dir/trunk_ruled_nets.txt w]
  puts $handle [join $ruled \n]
  close $handle

  # Take the ruled nets' wires away and route them globally again
  global_route -start_incremental
  foreach name $ruled {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental -congestion_report_file $report_dir/9_trunk_global_congestion.rpt
  write_db $build_dir/9_trunk_global.odb
  puts "trunk_rule: wrote $build_dir/9_trunk_global.odb"
} elseif {$step eq "plain"} {
  # Route the same nets globally as plain 32 nm wire, the baseline that isolates the rule in the judgement
  read_db [env_or TRUNK_ECO_SOURCE $repo_dir/build/func_eco/flow/8_final.odb]
  set block [ord::get_db_block]
  routing_settings
  set handle [open $build_dir/trunk_ruled_nets.txt]
  set ruled [split [string trim [read $handle]] \n]
  close $handle
  hold_clock_nets $block $ruled
  global_route -start_incremental
  foreach name $ruled {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $report_dir/9_trunk_plain_congestion.rpt
  write_db $build_dir/9_trunk_plain.odb
  puts "trunk_rule: wrote $build_dir/9_trunk_plain.odb, [llength $ruled] nets without a rule"
} elseif {$step eq "route"} {
  read_db $build_dir/9_trunk_global.odb
  set block [ord::get_db_block]
  routing_settings
  set handle [open $build_dir/trunk_ruled_nets.txt]
  set ruled [split [string trim [read $handle]] \n]
  close $handle
  set held [hold_clock_nets $block $ruled]
  set before [wire_prints $block]

  # Route the ruled nets in detail, first, and open any ring of wire that the route leaves
  detailed_route -output_drc $report_dir/9_trunk_route_drc.rpt -droute_end_iter 64 -verbose 1 \
    -first_nets [join $ruled " "]
  set left [finish_route]
  puts "trunk_rule: $left markers left after the rings are opened"

  # Open the rings that close through a gate's own clock pin
  # The router lands the pin both on its M2 rail and, through a via, on its M1, and the cell joins the two, so the
  # wire makes a ring through the pin. The via comes out, because the M2 landing alone joins the pin.
  with_output_to_variable wiring {check_wiring -verbose}
  set loops [regexp -all -inline {Loop (\S+) (M1) \(([-0-9.]+), ([-0-9.]+)\)} $wiring]
  if {[llength $loops]} {
    write_def $build_dir/9_trunk_loops.def
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {all name layer x y} $loops {
    if {$name ni $ruled} {
      error "trunk_rule: ring on $name, which the ECO does not route"
    }
    set point [format "( %d %d )" [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set items [net_routing $build_dir/9_trunk_loops.def $name]
    set kept {}
    foreach item $items {
      if {[regsub { TAPER} $item {}] ne "$layer $point VIA12"} {
        lappend kept $item
      }
    }
    if {[llength $kept] != [llength $items] - 1} {
      error "trunk_rule: no single via to $layer at $point on $name to open its ring"
    }
    encode_routing [$block findNet $name] $kept
    puts "trunk_rule: the via to $layer at $point on $name taken out, which closed a ring through a clock pin"
  }

  # Check the whole design with the fillers in place: router rules, wiring faults and antennas
  set drc_report $report_dir/9_trunk_drc_check.rpt
  file delete $drc_report
  detailed_route -check_only -output_drc $drc_report -verbose 1
  if {![file exists $drc_report]} {
    error "trunk_rule: the router wrote no check report $drc_report"
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  set faults [check_wiring -verbose]
  check_antennas -report_file $report_dir/9_trunk_antenna.rpt
  set antennas [ant::antenna_violation_count]
  puts "trunk_rule: $markers router DRC markers, $faults wiring faults, $antennas antenna violations"
  if {$markers > 0 || $faults > 0 || $antennas > 0} {
    error "trunk_rule: $markers DRC markers, $faults wiring faults and $antennas antenna violations left"
  }

  # Count the nets whose wires moved, and refuse a moved clock net that has no rule
  # The router takes dont-touch as no wall, so this stop is what keeps the held clock nets as they were.
  set moved {}
  dict for {name print} [wire_prints $block] {
    if {$name in $ruled} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $print} {
      lappend moved $name
    }
  }
  set handle [open $build_dir/trunk_moved_nets.txt w]
  puts $handle [join $moved \n]
  close $handle
  puts "trunk_rule: [llength $moved] neighbour nets moved: [join $moved {, }]"
  set moved_clocks {}
  foreach name $moved {
    if {$name in $held} {
      lappend moved_clocks $name
    }
  }
  if {[llength $moved_clocks]} {
    error "trunk_rule: held clock nets moved: [join $moved_clocks {, }]"
  }
  foreach name $ruled {
    set net [$block findNet $name]
    set length [dict create]
    foreach shape [wire_shapes $net {M2 M3 M4 M5 M6 M7}] {
      lassign $shape layer x0 y0 x1 y1
      dict incr length $layer [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    puts "trunk_rule: $name wire by layer (dbu) $length"
  }
  write_db $build_dir/9_trunk_route.odb
  write_def $build_dir/9_trunk_route.def
  puts "trunk_rule: wrote $build_dir/9_trunk_route.odb"
} elseif {$step eq "finish"} {
  # Save the final design once the extracted judgement has passed; cells, fillers and netlist are release 1.1's
  read_db $build_dir/9_trunk_route.odb
  write_db $build_dir/9_final.odb
  write_def $build_dir/9_final.def
  set filler_masters {}
  foreach tag $vt_tags {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  write_verilog -remove_cells [concat $tap_master $filler_masters] $build_dir/9_final.v
  puts "trunk_rule: wrote $build_dir/9_final.odb"
} else {
  error "trunk_rule: TRUNK_ECO_STEP must be global, plain, route or finish, not $step"
}
