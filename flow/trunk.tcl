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
