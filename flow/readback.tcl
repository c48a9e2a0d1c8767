# Read-back of the hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir budgets.tcl]

set kind [env_or READBACK_KIND lef]
set view_dir [file join $repo_dir [env_or VIEW_DIR $build_dir/views]]
set report_dir [file join [file dirname $view_dir] reports]
file mkdir $report_dir
set failures {}

proc fail {text} {
  lappend ::failures $text
  say "FAIL $text"
}

proc say {text} {
  puts $::report $text
  puts "readback: $text"
}

proc tally_line {title counts} {
  set items {}
  foreach key [lsort -dictionary [dict keys $counts]] {
    lappend items "$key [dict get $counts $key]"
  }
  say [format "%-28s %s" $title [join $items {, }]]
}

# Read the abstract back
proc read_back_lef {} {
  set lef $::view_dir/$::design_name.lef
  set ::report [open $::report_dir/views_readback_lef.txt w]
  read_lef $::tech_lef
  read_lef -library $lef
  set master [[ord::get_db] findMaster $::design_name]
  if {$master eq "NULL"} {
    fail "no macro $::design_name in $lef"
    return
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  say [format "macro %s, class %s, %.3f x %.3f um" $::design_name [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # Count the pins by edge and layer, by bus
  # Every pin must sit on the edge and layer that the floorplan gives it: PIPE and pclk west, fiber and core_clk east,
  # on the horizontal pin layer, and the ring, scan and reset pins north on the vertical one.
  set expected_edges {north {ring_* scan_* *_rst_n} west {pipe_* pclk} east {fiber_* core_clk}}
  set expected_layers [dict create west $::pin_layer_hor east $::pin_layer_hor north $::pin_layer_ver]
  set buses {}
  set supplies {}
  set signal_count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set places {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$type in {POWER GROUND}} {
          dict update supplies "$name $type" layers {
            dict incr layers $layer
          }
          continue
        }
        set edge inside
        if {[$box xMin] == 0} {
          set edge west
        } elseif {[$box xMax] == $width} {
          set edge east
        } elseif {[$box yMax] == $height} {
          set edge north
        } elseif {[$box yMin] == 0} {
          set edge south
        }
        lappend places "$edge $layer"
      }
    }
    if {$type in {POWER GROUND}} {
      continue
    }
    incr signal_count
    set places [lsort -unique $places]
    set bus [regsub {\[[0-9]+\]$} $name {}]
    dict update buses $bus entry {
      dict incr entry [join $places " and "]
    }
    set want ""
    dict for {edge patterns} $expected_edges {
      foreach pattern $patterns {
        if {$want eq "" && [string match $pattern $name]} {
          set want "$edge [dict get $expected_layers $edge]"
        }
      }
    }
    if {[llength $places] != 1 || [lindex $places 0] ne $want} {
      fail "pin $name on [join $places { and }], expected $want"
    }
  }
  say "$signal_count signal pins"
  dict for {bus entry} $buses {
    tally_line "  $bus" $entry
  }

  # Count the supply pins by layer
  # The parent reaches the supply on the M8 and M9 straps, so both nets need pins on both layers.
  foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies "$net $type"]} {
      fail "no $type pin $net"
      continue
    }
    set layers [dict get $supplies "$net $type"]
    tally_line "supply $net ($type)" $layers
    foreach layer {M8 M9} {
      if {![dict exists $layers $layer]} {
        fail "supply pin $net has no shape on $layer"
      }
    }
  }

  # Count the obstructions by layer
  # Signals use M1 to M7, which must be obstructed, and M8 and M9 must carry the supply pins alone.
  set rects {}
  set areas {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr rects $layer
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    dict set areas $layer [expr {[dict exists $areas $layer] ? [dict get $areas $layer] + $area : $area}]
  }
  say "obstructions (rectangles, share of the outline; rectangles may overlap)"
  foreach layer [lsort -dictionary [dict keys $rects]] {
    say [format "  %-6s %6d  %5.1f%%" $layer [dict get $rects $layer] \
      [expr {100.0 * [dict get $areas $layer] / (double($width) * $height)}]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $rects $layer]} {
      fail "no obstruction on $layer"
    }
  }
  foreach layer {M8 M9} {
    if {[dict exists $rects $layer]} {
      fail "[dict get $rects $layer] obstructions on $layer, where only the supply pins belong"
    }
  }
}

# Read the timing model of one corner and mode back
proc read_back_lib {corner mode} {
  if {$mode eq "func"} {
    set lib $::view_dir/${::design_name}_$corner.lib
    set ::report [open $::report_dir/views_readback_lib_$corner.txt w]
    set wrapper $::report_dir/views_readback_top_$corner.v
  } else {
    set lib $::view_dir/${::design_name}_${mode}_$corner.lib
    set ::report [open $::report_dir/views_readback_${mode}_$corner.txt w]
    set wrapper $::report_dir/views_readback_top_${mode}_$corner.v
  }
  read_lef $::tech_lef
  read_lef -library $::view_dir/$::design_name.lef
  foreach cell_lib [corner_libs $corner] {
    read_liberty $cell_lib
  }
  read_liberty $lib
  set cell [get_lib_cells -quiet */$::design_name]
  if {$cell eq ""} {
    fail "no cell $::design_name in $lib"
    return
  }
  say [format "cell %s, area %.1f um2" [get_full_name $cell] [get_property $cell area]]

  # Count the pins by direction
  set directions {}
  set widths {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    dict incr directions $direction
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      if {![dict exists $widths $base] || [dict get $widths $base] < $index} {
        dict set widths $base $index
      }
      dict set ports $base $direction
    } else {
      dict set ports $name $direction
    }
  }
  tally_line "pins by direction" $directions

  # Count the arcs by kind, and list the pins that have none
  set roles {}
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    dict set timed [get_name [$arc_set from]] 1
    dict set timed [get_name [$arc_set to]] 1
  }
  tally_line "arc sets by kind" $roles
  set untimed {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![dict exists $timed [get_name $pin]]} {
      lappend untimed [regsub {\[[0-9]+\]$} [get_name $pin] {[*]}]
    }
  }
  say "pins without an arc: [join [lsort -unique $untimed] {, }]"
  set checks {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] in {setup hold}} {
      dict lappend checks [get_name [$arc_set to]] [$arc_set role]
    }
  }
  set setup_only {}
  dict for {name kinds} $checks {
    if {"hold" ni $kinds} {
      lappend setup_only $name
    }
  }
  say "inputs with a setup arc and no hold arc: [join $setup_only {, }]"
  foreach kind {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $kind]} {
      fail "no $kind arcs"
    }
  }

  # Count the scan arcs from scan_clk, which the shift model must give every scan pin
  if {$mode eq "shift"} {
    set scan_arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[get_name [$arc_set from]] eq "scan_clk"} {
        dict set scan_arcs [get_name [$arc_set to]] [$arc_set role] 1
      }
    }
    foreach {bus kinds} {scan_in {setup hold} scan_out {{Reg Clk to Q}}} {
      set pins [lsearch -all -inline -glob [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}] $bus\\\[*]
      foreach kind $kinds {
        set found 0
        foreach pin $pins {
          if {[dict exists $scan_arcs $pin $kind]} {
            incr found
          }
        }
        say [format "%-28s %d of %d pins" "  $bus\[*\] $kind" $found [llength $pins]]
        if {![llength $pins]} {
          fail "no $bus pins"
        } elseif {$found < [llength $pins]} {
          fail "$bus\[*\]: [expr {[llength $pins] - $found}] of [llength $pins] pins have no $kind arc from scan_clk"
        }
      }
    }
  }

  # Place the model in a top of its own, as a parent would
  set handle [open $wrapper w]
  puts $handle "module readback_top ([join [dict keys $ports] {, }]);"
  dict for {name direction} $ports {
    set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  $::design_name u_block ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design readback_top

  # Time each port with no outside delay, so that slack gives the arc
  # The clocks are propagated from the ports, where the model's arcs start, and carry no uncertainty here.
  set budgets [port_budgets $::repo_dir/constraints/$mode.sdc]
  set periods {}
  foreach {key entry} $budgets {
    if {$key eq "clock"} {
      lassign $entry clock period port
      create_clock -name $clock -period $period [get_ports $port]
      dict set periods $clock $period
    }
  }
  set_propagated_clock [all_clocks]
  foreach {key entry} $budgets {
    if {$key eq "case"} {
      lassign $entry value patterns
      set_case_analysis $value [get_ports $patterns]
    }
  }
  set_load 5 [all_outputs]
  set groups {}
  foreach {key entry} $budgets {
    if {$key in {set_input_delay set_output_delay}} {
      lassign $entry clock side value patterns
      set group [string map {set_ "" _delay ""} $key]:$clock:[lindex $patterns 0]
      dict set groups $group ports $patterns
      dict set groups $group clock $clock
      dict set groups $group $side $value
      $key 0 -clock $clock [get_ports $patterns]
    }
  }

  # Find the worst arcs by port group
  # Each mode's model must time its own ports. The scan ports are idle in the functional mode, and the functional
  # ports carry nothing while shifting, so those may have no arc.
  say "port arcs at zero input slew and 5 fF, ps (worst of the group, its first port in brackets)"
  set arcs {}
  dict for {group entry} $groups {
    lassign [split $group :] direction clock
    set period [dict get $periods $clock]
    foreach side {max min} {
      set values [port_slacks $direction $side [dict get $entry ports]]
      set values [lmap slack $values {
        if {$slack eq ""} {
          set slack
        } elseif {$side eq "max"} {
          expr {$period - $slack}
        } elseif {$direction eq "input"} {
          expr {-$slack}
        } else {
          set slack
        }
      }]
      set known [lsearch -all -inline -not $values ""]
      set missing [expr {[llength $values] - [llength $known]}]
      set scan_group [string match "scan_*" [lindex [split $group :] end]]
      if {$missing && ($mode eq "shift" ? $scan_group : !$scan_group)} {
        fail "$group: $missing of [llength $values] ports have no $side arc"
      }
      set pick [expr {$side eq "min" && $direction eq "output" ? "min" : "max"}]
      dict set arcs $group $side [expr {[llength $known] ? [tcl::mathfunc::$pick {*}$known] : ""}]
      dict set arcs $group first_$side [lindex $values 0]
    }
    set names [expr {$direction eq "input" ? {setup hold} : {"clock to output" "min clock to output"}}]
    say [format "  %-26s %-8s %s %s (%s), %s %s (%s)" [group_name $entry] $clock \
      [lindex $names 0] [fmt [dict get $arcs $group max]] [fmt [dict get $arcs $group first_max]] \
      [lindex $names 1] [fmt [dict get $arcs $group min]] [fmt [dict get $arcs $group first_min]]]
  }

  # Take each clock's insertion from the model's clock tree paths at the smallest slew
  # The budgets count from the mean clock arrival at the block's registers, so a parent that times the model adds that
  # arrival to each input budget and takes it off each output budget. READBACK_LATENCY (clock and ps pairs) gives it
  # in place of the midpoint of the model's earliest and latest insertion.
  set insertion [clock_insertion $lib]
  set latency {}
  dict for {clock span} $insertion {
    lassign $span early late
    dict set latency $clock [expr {($early + $late) / 2.0}]
    say [format "clock %-9s insertion %.1f to %.1f ps" $clock $early $late]
  }
  set latency [dict merge $latency [env_or READBACK_LATENCY {}]]

  # Time the ports against the budgets, with the constraints' uncertainty and port driver
  foreach {key entry} $budgets {
    if {$key eq "uncertainty"} {
      lassign $entry clock side value
      set_clock_uncertainty $side $value [get_clocks $clock]
    } elseif {$key eq "driver"} {
      lassign $entry cell pin
      set_driving_cell -lib_cell $cell -pin $pin [all_inputs]
    }
  }
  say "slack against the budgets, ps, counted from the arrivals [join [lmap {clock time} $latency {format "%s %.1f" $clock $time}] {, }]"
  dict for {group entry} $groups {
    lassign [split $group :] direction clock
    if {![dict exists $latency $clock]} {
      fail "$group: no insertion for $clock"
      continue
    }
    set offset [dict get $latency $clock]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set ports [get_ports [dict get $entry ports]]
    foreach side {max min} {
      set_${direction}_delay [expr {[dict get $entry $side] + $sign * $offset}] -$side -clock $clock $ports
    }
    set worst {}
    foreach side {max min} {
      set known [lsearch -all -inline -not [port_slacks $direction $side [dict get $entry ports]] ""]
      dict set worst $side [expr {[llength $known] ? [tcl::mathfunc::min {*}$known] : ""}]
    }
    say [format "  %-26s %-8s setup %s, hold %s" [group_name $entry] $clock \
      [fmt [dict get $worst max]] [fmt [dict get $worst min]]]
  }
}

# Slack of each port's worst path, empty where no check or output delay ends it
proc port_slacks {direction side patterns} {
  set slacks {}
  foreach port [get_ports $patterns] {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
    }
    if {$path eq "" || [$path is_unconstrained]} {
      lappend slacks ""
    } else {
      lappend slacks [sta::time_sta_ui [$path slack]]
    }
  }
  return $slacks
}

# Earliest and latest insertion of each clock pin, from the first entry of its clock tree path tables
proc clock_insertion {lib} {
  set found {}
  set pin ""
  set kind ""
  set handle [open $lib]
  while {[gets $handle line] >= 0} {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
      set kind $side
    } elseif {$kind ne "" && [regexp {values\("([-0-9.]+)} $line -> first]} {
      dict set found $pin $kind $first
      set kind ""
    }
  }
  close $handle
  set insertion {}
  dict for {pin kinds} $found {
    if {[dict exists $kinds min] && [dict exists $kinds max]} {
      dict set insertion $pin [list [dict get $kinds min] [dict get $kinds max]]
    }
  }
  return $insertion
}

# Name a port group by its first pattern
proc group_name {entry} {
  set ports [dict get $entry ports]
  set name [lindex $ports 0]
  if {[llength $ports] > 1} {
    append name " +[expr {[llength $ports] - 1}]"
  }
  return $name
}

# Print a figure to 0.1 ps, or none
proc fmt {value} {
  if {$value eq ""} {
    return none
  }
  format %.1f $value
}

# Read back the view that READBACK_KIND names
switch $kind {
  lef {
    read_back_lef
  }
  lib {
    read_back_lib [env_or READBACK_CORNER ss] [env_or READBACK_MODE func]
  }
  default {
    error "readback: READBACK_KIND must be lef or lib, not $kind"
  }
}
close $::report
if {[llength $failures]} {
  error "readback: [llength $failures] failures"
}
puts "readback: $kind read back with no failure"
