# Trunk spacing and clock wire check

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode [env_or TRUNK_CHECK_MODE check]
set database [env_or TRUNK_CHECK_DB ""]
set dump_file [env_or TRUNK_CHECK_DUMP ""]
set allowed [env_or TRUNK_CHECK_ALLOWED ""]
set required [env_or TRUNK_CHECK_SPACING 96]
set near_range 224
set failures {}

proc fail {kind message} {
  lappend ::failures $kind
  puts "trunk_check: FAIL $message"
}

proc finish {} {
  set spacing [llength [lsearch -all $::failures spacing]]
  set clock [llength [lsearch -all $::failures clock]]
  set other [expr {[llength $::failures] - $spacing - $clock}]
  puts "trunk_check: [expr {[llength $::failures] ? "FAIL" : "PASS"}] $::mode of $::database:\
    $spacing spacing violations, $clock changed clock nets, $other other failures"
  exit [expr {[llength $::failures] > 0}]
}

# Load the layout
if {$database eq "" || ![file exists $database] || $dump_file eq ""} {
  fail run "no layout '$database' or no dump file given"
  finish
}
read_views
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

# Boxes of a via at x y: {layer xlo ylo xhi yhi label}
proc via_shapes {via x y label} {
  lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] "$label [$via getName] $x $y"
  }
}

# Wire segments and via boxes of a net
proc net_shapes {net} {
  set shapes {}
  if {[set wire [$net getWire]] eq "NULL"} {
    return {}
  }
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [expr {[$::shape getTechVia] eq "NULL" ? [$::shape getVia] : [$::shape getTechVia]}]
      lappend shapes {*}[via_shapes $via {*}[$::shape getViaXY] via]
    } else {
      lappend shapes [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
        [$::shape yMax] wire]
    }
  }
  return $shapes
}

# Sorted segments and vias of a net, one string
proc wire_key {net} {
  set items [lmap item [net_shapes $net] {expr {[lindex $item 5] eq "wire" ? [lrange $item 0 4] : [lindex $item 5]}}]
  return [join [lsort -unique $items] ";"]
}

# Clock nets with their clocks, traced by the timing tool from the clock ports
proc clock_nets {} {
  set ports {core_clk pclk ring_clk scan_clk}
  foreach port $ports {
    create_clock -name $port -period 1000 [get_ports $port]
  }
  set nets {}
  foreach port $ports {
    set found [sta::find_clk_nets [sta::find_clock $port]]
    puts "trunk_check: $port network has [llength $found] nets"
    if {![llength $found]} {
      fail run "no nets found in the $port network"
    }
    foreach net $found {
      dict lappend nets [$net getName] $port
    }
  }
  set missed 0
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    incr missed [expr {$net ne "" && ![dict exists $nets [get_full_name $net]]}]
  }
  puts "trunk_check: [dict size $nets] clock nets, $missed register clock pins outside them"
  if {$missed} {
    fail run "$missed register clock pins are not reached from the clock ports"
  }
  return $nets
}

# Dump the reference wires
if {$mode eq "dump"} {
  set clocks [clock_nets]
  set handle [open $dump_file.part w]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $handle "[expr {[dict exists $clocks [$net getName]] ? "clock" : "signal"}]\t[$net getName]\t[wire_key $net]"
      incr count
    }
  }
  close $handle
  file rename -force $dump_file.part $dump_file
  puts "trunk_check: wrote the wires of $count nets to $dump_file"
  if {!$count} {
    fail run "no nets in $database"
  }
  finish
}

# Find the ruled nets, and the trunk on the regional gates' clock pins
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set ruled [$net getName] $net
  }
}
puts "trunk_check: nets with a non-default rule: [join [dict keys $ruled] {, }]"
set trunk {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_(host|interleave|deinterleave|decoder)\.} [$inst getName]] &&
      [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict lappend trunk [[[$inst findITerm CLK] getNet] getName] [$inst getName]
  }
}
set trunk_name [lindex [dict keys $trunk] 0]
if {[dict size $trunk] != 1 || [llength [dict get $trunk $trunk_name]] != 4} {
  fail run "the regional gates' clock pins are not on one net: $trunk"
} elseif {![dict exists $ruled $trunk_name]} {
  fail run "the trunk $trunk_name carries no non-default rule"
} else {
  puts "trunk_check: trunk $trunk_name feeds the four regional gates"
}

# Collect the cell and macro shapes by master and layer
# Vias inside cell pins are not placed. The kit's cells and macros have none.
set master_shapes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] {
        lappend boxes {*}[$pin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend master_shapes [list $master [[$box getTechLayer] getName]] $box
      }
    }
  }
}

# Shapes of other nets, straps, ports and cells on one layer inside a window: {owner xlo ylo xhi yhi label}
proc neighbours {own_net layer window} {
  set shapes {}
  foreach net [$::block getNets] {
    set owned [expr {$net eq $own_net ? {} : [net_shapes $net]}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] eq "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          lappend owned {*}[via_shapes $via {*}[$box getViaXY] "strap via"]
        } else {
          lappend owned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap]
        }
      }
    }
    lappend shapes {*}[lmap item $owned {list [$net getName] {*}$item}]
  }
  foreach bterm [$::block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list port [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [$bterm getName]]
      }
    }
  }
  set masters [lsearch -all -inline -index 1 -exact [dict keys $::master_shapes] $layer]
  puts "trunk_check: [llength $masters] cell or macro masters have shapes on $layer"
  if {[llength $masters]} {
    foreach inst [$::block getInsts] {
      set key [list [$inst getMaster] $layer]
      foreach box [expr {[dict exists $::master_shapes $key] ? [dict get $::master_shapes $key] : {}}] {
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        lappend shapes [list [$inst getName] $layer [$rect xMin] [$rect yMin] [$rect xMax] \
          [$rect yMax] "[[$inst getMaster] getName] shape"]
      }
    }
  }
  lassign $window wxlo wylo wxhi wyhi
  lmap item $shapes {
    lassign $item owner shape_layer xlo ylo xhi yhi
    expr {$shape_layer eq $layer && $xhi >= $wxlo && $xlo <= $wxhi && $yhi >= $wylo && $ylo <= $wyhi ?
      [lreplace $item 1 1] : [continue]}
  }
}

# Gap between two boxes in nm, and their parallel run
proc gap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  set dx [expr {max(0, $bxlo - $axhi, $axlo - $bxhi)}]
  set dy [expr {max(0, $bylo - $ayhi, $aylo - $byhi)}]
  set run 0
  if {$dx == 0} {
    set run [expr {min($axhi, $bxhi) - max($axlo, $bxlo)}]
  } elseif {$dy == 0} {
    set run [expr {min($ayhi, $byhi) - max($aylo, $bylo)}]
  }
  return [list [expr {round(hypot($dx, $dy))}] $run]
}

proc microns {value} {
  return [format %.3f [expr {$value / double([$::block getDbUnitsPerMicron])}]]
}

# Check the rule's spacing around each ruled net on each layer where the rule sets one
dict for {name net} $ruled {
  set rule [$net getNonDefaultRule]
  set spaced [lmap layer_rule [$rule getLayerRules] {expr {[$layer_rule getSpacing] > 0 ? $layer_rule : [continue]}}]
  if {![llength $spaced]} {
    fail run "rule [$rule getName] of $name sets no spacing on any layer"
  }
  # Hold the rule itself to the specified spacing on M6 and M7
  foreach layer {M6 M7} {
    set given [lmap layer_rule $spaced {expr {[[$layer_rule getLayer] getName] eq $layer ? [$layer_rule getSpacing] : [continue]}}]
    if {![llength $given] || [lindex $given 0] < $required} {
      fail spacing "rule [$rule getName] of $name gives $layer a spacing of [expr {[llength $given] ? [lindex $given 0] : 0}] nm,\
        under the specified $required nm"
    }
  }
  set ruled_shapes 0
  foreach layer_rule $spaced {
    set spacing [$layer_rule getSpacing]
    set layer [[$layer_rule getLayer] getName]
    set own [lmap item [net_shapes $net] {expr {[lindex $item 0] eq $layer ? [lrange $item 1 end] : [continue]}}]
    set length [tcl::mathop::+ 0 {*}[lmap box $own {
      lassign $box xlo ylo xhi yhi label
      expr {$label eq "wire" ? abs(($xhi - $xlo) - ($yhi - $ylo)) : 0}
    }]]
    puts "trunk_check: $name $layer rule [$rule getName] spacing $spacing nm, [llength $own] shapes,\
      [microns $length] um of wire"
    # Note a ruled layer that the trunk does not use, and fail only when it uses none, so that an empty check of the
    # wrong net cannot pass
    if {![llength $own]} {
      puts "trunk_check: $name uses no $layer, so the rule there has nothing to hold"
      continue
    }
    incr ruled_shapes [llength $own]

    # Keep each neighbour's nearest own shape, the longest run among equal gaps
    set reach [expr {max($spacing, $near_range)}]
    set window {}
    foreach index {0 1 2 3} bound {min min max max} sign {-1 -1 1 1} {
      lappend window [expr {[tcl::mathfunc::$bound {*}[lmap box $own {lindex $box $index}]] + $sign * $reach}]
    }
    set candidates [neighbours $net $layer $window]
    set near {}
    foreach candidate $candidates {
      set gaps [lmap box $own {gap $box [lrange $candidate 1 4]}]
      set best [lindex [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $gaps]] 0]
      if {[lindex $best 0] <= $reach} {
        lappend near [list {*}$best {*}$candidate]
      }
    }
    puts "trunk_check: $name $layer [llength $candidates] shapes of others in the window, [llength $near] within\
      $reach nm"

    # Report each violation, then the near shapes by gap
    set by_gap {}
    foreach item [lsort -integer -index 0 $near] {
      lassign $item distance run owner xlo ylo xhi yhi label
      if {$distance < $spacing} {
        fail spacing "$name $layer gap $distance nm under $spacing nm to $owner ($label) at ([microns $xlo]\
          [microns $ylo]) ([microns $xhi] [microns $yhi]) um, run [microns $run] um"
      }
      dict lappend by_gap $distance [list $run $owner]
    }
    dict for {distance entries} $by_gap {
      puts "trunk_check: $name $layer gap $distance nm: [llength $entries] shapes,\
        run [microns [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]] um,\
        nets [join [lsort -unique [lmap entry $entries {lindex $entry 1}]] {, }]"
    }
  }
  if {!$ruled_shapes} {
    fail run "$name has no shapes on any layer of its rule to check"
  }
}

# Read the reference wires
set reference {}
set reference_clocks {}
if {![catch {open $dump_file} handle]} {
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] kind name key
    if {$kind ni {clock signal} || $name eq ""} {
      fail run "unreadable line [dict size $reference] of $dump_file"
      break
    }
    dict set reference $name $key
    if {$kind eq "clock"} {
      lappend reference_clocks $name
    }
  }
  close $handle
}
puts "trunk_check: reference $dump_file has [dict size $reference] nets, [llength $reference_clocks] clock nets"
if {![llength $reference_clocks]} {
  fail run "the reference dump is missing or holds no clock nets"
  finish
}

# Compare every net with the reference; clock nets must match except the ruled and the allowed ones
set clocks [clock_nets]
set signals 0
set rerouted 0
set added 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set key [wire_key $net]
  set change [expr {![dict exists $reference $name] ? "is not in the reference" :
    ($key ne [dict get $reference $name] ? "was rerouted ([llength [split [dict get $reference $name] {;}]] shapes\
      and vias in the reference, [llength [split $key {;}]] now)" : "")}]
  if {![dict exists $clocks $name]} {
    incr signals
    incr rerouted [string match was* $change]
    incr added [string match is* $change]
  } elseif {[dict exists $ruled $name] || $name in $allowed} {
    puts "trunk_check: clock net $name ([join [dict get $clocks $name] {, }]) is ruled or allowed and may change"
  } elseif {$change ne ""} {
    fail clock "clock net $name ([join [dict get $clocks $name] {, }]) $change"
  }
}
foreach name $reference_clocks {
  if {![dict exists $clocks $name] && $name ni $allowed} {
    fail clock "reference clock net $name is no clock net of this layout"
  }
}
puts "trunk_check: [dict size $clocks] clock nets compared, [llength [lsearch -all $failures clock]] changed"
puts "trunk_check: $signals signal nets, $rerouted rerouted and $added not in the reference (information)"
finish
