# Power recovery on the routed design

# Sourced by the timing ECO in its recover round, with the design, the functional constraints and the extracted
# wires loaded. Logic cells go to a slower threshold where the setup slack at SS keeps the margin. Their sizes were
# recovered on the global routes, in the routing stage.

proc vt_of_master {name} {
  if {[regexp {_75t_(SL|L|R)$} $name -> tag]} {
    return $tag
  }
  return ""
}

proc with_vt {name tag} {
  return [regsub {_75t_(SL|L|R)$} $name _75t_$tag]
}

source $flow_dir/recover_keep.tcl

# Give the spare slack to slower thresholds, in rounds from the cells with the most slack down
# The resizer's own power recovery took all of a round of thresholds back on one layout and kept it on another
# (trial power_06), and with sizes as well it left M1 faults for the router (trials power_01 and power_02), so the
# stage swaps thresholds itself. An SLVT cell goes no further than LVT, and an LVT cell to RVT.
set allowed_vt {SL L L R}
set kept_names [dict create]
foreach name $kept {
  dict set kept_names $name 1
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" ||
      [dict exists $kept_names [$inst getName]]} {
    continue
  }
  if {[dict exists $allowed_vt [vt_of_master [$master getName]]]} {
    lappend candidates $inst
  }
}
puts "recover: [llength $candidates] LVT and SLVT logic cells to try"

proc worst_output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Take back the changes on every path that ends under the margin at SS, until none does
proc setup_ends_under {margin} {
  return [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
}
proc take_back {} {
  set undone 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set ends [setup_ends_under $::recover_setup_margin]
    if {![llength $ends]} {
      break
    }
    set count 0
    foreach path_end $ends {
      foreach point [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $point]
        if {$iterm eq "" || $iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        set old [lindex [dict get $::before [$inst getName]] 0]
        if {$old ne [[$inst getMaster] getName]} {
          $inst swapMaster [[ord::get_db] findMaster $old]
          incr count
        }
      }
    }
    # Take back the loads of the path's nets when no cell on the path changed, because a slower threshold can
    # change a load's pin capacitance and so the delay of an unchanged driver
    if {!$count} {
      foreach path_end $ends {
        foreach point [[$path_end path] pins] {
          set iterm [sta::sta_to_db_pin $point]
          if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {![dict exists $::before [$inst getName]]} {
              continue
            }
            set old [lindex [dict get $::before [$inst getName]] 0]
            if {$old ne [[$inst getMaster] getName]} {
              $inst swapMaster [[ord::get_db] findMaster $old]
              incr count
            }
          }
        }
      }
    }
    incr undone $count
    if {!$count} {
      break
    }
  }
  return $undone
}

set db [ord::get_db]
foreach floor [list 200 150 110 80 60 45 [expr {$recover_setup_margin + $recover_setup_headroom}]] {
  set slacks {}
  foreach inst $candidates {
    set old_vt [vt_of_master [lindex [dict get $before [$inst getName]] 0]]
    set now [[$inst getMaster] getName]
    if {[vt_of_master $now] ne $old_vt} {
      continue
    }
    set slack [worst_output_slack $inst]
    if {$slack ne "" && $slack >= $floor} {
      lappend slacks $inst
    }
  }
  set swapped 0
  foreach inst $slacks {
    set now [[$inst getMaster] getName]
    set target [$db findMaster [with_vt $now [dict get $allowed_vt [vt_of_master $now]]]]
    if {$target ne "NULL"} {
      $inst swapMaster $target
      incr swapped
    }
  }
  set undone [take_back]
  puts [format "recover: cells with %.0f ps or more, %d swapped, %d taken back" $floor $swapped $undone]
}
set ends [setup_ends_under $recover_setup_margin]
foreach path_end $ends {
  puts [format "recover: end %s at %.1f ps" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  report_checks -path_delay max -to [$path_end pin] -fields {cap slew input_pins} -digits 1
  foreach point [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $point]
    if {$iterm ne "" && $iterm ne "NULL"} {
      set inst [$iterm getInst]
      puts "recover: on path [$inst getName] [lindex [dict get $::before [$inst getName]] 0] now [[$inst getMaster] getName]"
    }
  }
}
if {[llength $ends]} {
  error "recover: [llength $ends] ends under $recover_setup_margin ps at SS after the rounds"
}

# Count the changes by kind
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
