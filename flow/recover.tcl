# Power recovery on the routed design

# Sourced by the timing ECO in its recover round, with the design, the functional constraints and the extracted
# wires loaded. Logic cells go to a slower threshold and a smaller size where the setup slack at SS keeps the margin.

proc vt_of_master {name} {
  if {[regexp {_75t_(SL|L|R)$} $name -> tag]} {
    return $tag
  }
  return ""
}

proc with_vt {name tag} {
  return [regsub {_75t_(SL|L|R)$} $name _75t_$tag]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find every cell that passes a clock on, from the four clock ports: port buffers, muxes, root, gates, tree buffers
# and delay stages
set clock_cells [dict create]
set pending {}
foreach port {core_clk pclk ring_clk scan_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set passes [expr {[regexp {^(BUF|INV|HB)} $master] || [string match *u_mux* [$inst getName]] ||
                      ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}]
    if {!$passes} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
}

# Find the logic in front of every clock gate's enable and test enable, back to registers and ports
set enable_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach pin {ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend pending $net
      }
    }
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $clock_cells [$inst getName]]} {
    continue
  }
  dict set enable_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "recover: [dict size $clock_cells] clock network cells and [dict size $enable_cells] enable path cells kept"

# Keep the clock networks, the enable paths and the flops as they are
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cells $name] || [dict exists $enable_cells $name] || [[$inst getMaster] isSequential]} {
    lappend kept $name
  }
}
set_dont_touch $kept

# Give the spare slack to power
repair_timing -recover_power 100 -setup_margin [expr {$recover_setup_margin + $recover_setup_headroom}]

# Hold each change to the stage's rules
# An SLVT cell goes no further than LVT, no cell becomes SLVT, and a kept cell that changed stops the stage.
set master_of [dict create]
foreach inst [$block getInsts] {
  dict set master_of [$inst getName] [[$inst getMaster] getName]
}
proc recover_changes {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}
set kept_changed 0
foreach inst [recover_changes] {
  set name [$inst getName]
  set old [lindex [dict get $before $name] 0]
  set new [[$inst getMaster] getName]
  if {[dict exists $clock_cells $name] || [dict exists $enable_cells $name] || [[$inst getMaster] isSequential]} {
    puts "recover: kept cell $name changed from $old to $new"
    incr kept_changed
    continue
  }
  set old_vt [vt_of_master $old]
  set new_vt [vt_of_master $new]
  set allowed [dict get {SL {SL L} L {L R} R {R}} $old_vt]
  if {$new_vt ni $allowed} {
    set target [with_vt $new [lindex $allowed end]]
    $inst swapMaster [[ord::get_db] findMaster $target]
  }
}
if {$kept_changed} {
  error "recover: $kept_changed clock, enable or flop cells changed"
}

# Take back the changes on every path that ends under the margin at SS, until none does
proc setup_ends_under {margin} {
  return [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
}
for {set round 1} {$round <= 6} {incr round} {
  set ends [setup_ends_under $recover_setup_margin]
  if {![llength $ends]} {
    break
  }
  set undone 0
  foreach path_end $ends {
    foreach point [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $point]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set old [lindex [dict get $before $name] 0]
      if {$old ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr undone
      }
    }
  }
  puts "recover: round $round, [llength $ends] ends under the margin, $undone changes taken back"
  if {!$undone} {
    break
  }
}

# Count the changes by kind
set counts [dict create]
foreach inst [recover_changes] {
  set old [lindex [dict get $before [$inst getName]] 0]
  set new [[$inst getMaster] getName]
  set kind [expr {[with_vt $old R] eq [with_vt $new R] ? "[vt_of_master $old] to [vt_of_master $new]" : "resized"}]
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts "recover: $count cells $kind"
}
set clock_changed 0
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr clock_changed
  }
}
puts "recover: $clock_changed clock network cells changed"
if {$clock_changed} {
  error "recover: $clock_changed clock network cells changed"
}
