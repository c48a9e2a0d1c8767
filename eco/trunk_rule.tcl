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

# Length in um of other nets' wire that runs beside each of the given nets closer than the gap, in dbu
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
    if {[$other isSpecial] || [dict exists $own [$other getName]]} {
      continue
    }
    foreach shape [wire_shapes $other $layers] {
      lassign $shape layer bx0 by0 bx1 by1
      dict for {name shapes} $own {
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
} elseif {$step eq "route"} {
  read_db $build_dir/9_trunk_global.odb
  set block [ord::get_db_block]
  routing_settings
  set handle [open $build_dir/trunk_ruled_nets.txt]
  set ruled [split [string trim [read $handle]] \n]
  close $handle
  set held [hold_clock_nets $block $ruled]
  set before [wire_prints $block]

  # Route the ruled nets in detail, first, and check the whole design with the fillers in place
  detailed_route -output_drc $report_dir/9_trunk_route_drc.rpt -droute_end_iter 64 -verbose 1 \
    -first_nets [join $ruled " "]
  detailed_route -check_only -output_drc $report_dir/9_trunk_drc_check.rpt -verbose 1
  set markers 0
  if {[file exists $report_dir/9_trunk_drc_check.rpt]} {
    set handle [open $report_dir/9_trunk_drc_check.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "trunk_rule: $markers router DRC markers"
  if {$markers > 0} {
    error "trunk_rule: $markers router DRC markers, see $report_dir/9_trunk_drc_check.rpt"
  }

  # Count the nets whose wires moved, and refuse a moved clock net that has no rule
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

  # Save the final design; the cells, fillers and netlist are release 1.1's
  write_db $build_dir/9_final.odb
  write_def $build_dir/9_final.def
  set filler_masters {}
  foreach tag $vt_tags {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  write_verilog -remove_cells [concat $tap_master $filler_masters] $build_dir/9_final.v
  puts "trunk_rule: wrote $build_dir/9_final.odb"
} else {
  error "trunk_rule: TRUNK_ECO_STEP must be global or route, not $step"
}
