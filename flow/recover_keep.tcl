# Cells that power recovery keeps as they are

# Sourced with the design loaded and $block set. Sets clock_cells and enable_cells (dicts of instance names) and
# kept (their list with every flop), and marks the kept cells dont_touch.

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
