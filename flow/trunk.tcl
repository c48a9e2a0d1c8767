# Clock tree walks

# Register and macro clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $name]} {
        if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Centroid of a list of pins, in DBU
proc pin_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Deferred-merge embedding under Elmore delay
#
# Regions are kept in rotated coordinates (u = x + y, v = x - y), where every merging segment is an axis-parallel
# rectangle and Manhattan distance is the larger of the two gaps. Lengths are microns, resistance kOhm/um,
# capacitance fF/um, so delays come out in ps.
proc rect_gap {a b} {
  lassign $a ulo1 uhi1 vlo1 vhi1
  lassign $b ulo2 uhi2 vlo2 vhi2
  set du [expr {max(0.0, $ulo2 - $uhi1, $ulo1 - $uhi2)}]
  set dv [expr {max(0.0, $vlo2 - $vhi1, $vlo1 - $vhi2)}]
  return [expr {max($du, $dv)}]
}

proc rect_grow {a by} {
  lassign $a ulo uhi vlo vhi
  return [list [expr {$ulo - $by}] [expr {$uhi + $by}] [expr {$vlo - $by}] [expr {$vhi + $by}]]
}

proc rect_meet {a b} {
  lassign $a ulo1 uhi1 vlo1 vhi1
  lassign $b ulo2 uhi2 vlo2 vhi2
  set ulo [expr {max($ulo1, $ulo2)}]
  set uhi [expr {min($uhi1, $uhi2)}]
  set vlo [expr {max($vlo1, $vlo2)}]
  set vhi [expr {min($vhi1, $vhi2)}]
  # Rounding can leave a hair between two regions that touch: close it
  if {$ulo > $uhi} {
    set ulo [set uhi [expr {($ulo + $uhi) / 2.0}]]
  }
  if {$vlo > $vhi} {
    set vlo [set vhi [expr {($vlo + $vhi) / 2.0}]]
  }
  return [list $ulo $uhi $vlo $vhi]
}

proc rect_nearest {a x y} {
  lassign $a ulo uhi vlo vhi
  set u [expr {min(max($x + $y, $ulo), $uhi)}]
  set v [expr {min(max($x - $y, $vlo), $vhi)}]
  return [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
}

# Wire length from a subtree of delay t and load c that reaches the delay target
proc elmore_length {t c target r w} {
  set a [expr {$r * $w / 2.0}]
  set b [expr {$r * $c}]
  set k [expr {$t - $target}]
  return [expr {(-$b + sqrt($b * $b - 4.0 * $a * $k)) / (2.0 * $a)}]
}

# Merge two subtrees: returns the wire to each child, the merged region, delay and load
proc dme_merge {left right r w} {
  lassign $left region_a delay_a cap_a
  lassign $right region_b delay_b cap_b
  set d [rect_gap $region_a $region_b]
  if {$d == 0.0} {
    set z 0.5
  } else {
    set z [expr {($delay_b - $delay_a + $r * $d * ($w * $d / 2.0 + $cap_b)) / ($r * $d * ($w * $d + $cap_a + $cap_b))}]
  }
  if {$z < 0.0} {
    set wire_a 0.0
    set wire_b [elmore_length $delay_b $cap_b $delay_a $r $w]
  } elseif {$z > 1.0} {
    set wire_b 0.0
    set wire_a [elmore_length $delay_a $cap_a $delay_b $r $w]
  } else {
    set wire_a [expr {$z * $d}]
    set wire_b [expr {$d - $wire_a}]
  }
  set region [rect_meet [rect_grow $region_a $wire_a] [rect_grow $region_b $wire_b]]
  set delay [expr {$delay_a + $r * $wire_a * ($w * $wire_a / 2.0 + $cap_a)}]
  set cap [expr {$cap_a + $cap_b + $w * ($wire_a + $wire_b)}]
  return [list $wire_a $wire_b $region $delay $cap]
}

# Build the zero-skew tree over the leaves {name x y cap} and embed it from the source point. Returns a dict of
# the root's name and a dict of nodes: name -> {x y parent children wire delay}. Pairs are merged nearest first.
proc dme_tree {leaves source_x source_y r w} {
  set active {}
  set nodes {}
  foreach leaf $leaves {
    lassign $leaf name x y cap
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    dict set nodes $name [dict create region [list $u $u $v $v] delay 0.0 cap $cap children {} wire 0.0]
    lappend active $name
  }
  set index 0
  while {[llength $active] > 1} {
    set best ""
    foreach a $active {
      foreach b $active {
        if {[string compare $a $b] >= 0} {
          continue
        }
        set gap [rect_gap [dict get $nodes $a region] [dict get $nodes $b region]]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set pair [list $a $b]
        }
      }
    }
    lassign $pair a b
    set left [list [dict get $nodes $a region] [dict get $nodes $a delay] [dict get $nodes $a cap]]
    set right [list [dict get $nodes $b region] [dict get $nodes $b delay] [dict get $nodes $b cap]]
    lassign [dme_merge $left $right $r $w] wire_a wire_b region delay cap
    dict set nodes $a wire $wire_a
    dict set nodes $b wire $wire_b
    set merged merge$index
    incr index
    dict set nodes $merged [dict create region $region delay $delay cap $cap children [list $a $b] wire 0.0]
    set active [lsearch -all -inline -not -exact $active $a]
    set active [lsearch -all -inline -not -exact $active $b]
    lappend active $merged
  }
  set root [lindex $active 0]

  # Embed top-down, each node at the point of its region nearest its parent
  set order [list [list $root "" $source_x $source_y]]
  while {[llength $order]} {
    lassign [lindex $order 0] name parent px py
    set order [lrange $order 1 end]
    lassign [rect_nearest [dict get $nodes $name region] $px $py] x y
    dict set nodes $name x $x
    dict set nodes $name y $y
    dict set nodes $name parent $parent
    foreach child [dict get $nodes $name children] {
      lappend order [list $child $name $x $y]
    }
  }
  return [list $root $nodes]
}

# Late rising arrival of a clock at an ITerm in ps, or "" where the clock does not reach it
proc clock_arrival {iterm clock} {
  with_output_to_variable text [list report_arrival [sta::db_to_sta_pin $iterm]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}
