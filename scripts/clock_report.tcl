# Clock tree figures

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/trunk.tcl

set database [env_or CLOCK_DB $build_dir/4_cts.odb]
set corner [env_or CLOCK_CORNER SS]
set spef [env_or CLOCK_SPEF ""]
set failures {}

# Read the views of one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef ne ""} {
  read_spef -keep_capacitive_coupling $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
puts "clock_report: $database at $corner, parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"

proc check {name value limit} {
  if {$value eq ""} {
    lappend ::failures "$name could not be computed"
    puts [format "clock_report: FAIL %-40s no figure" $name]
    return
  }
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend ::failures "$name $value over $limit"
  }
  puts [format "clock_report: %-4s %-40s %8.1f (limit %s)" $verdict $name $value $limit]
}

# Arrival figures of a list of sink pins: {min max mean count missing}
proc spread {iterms clock} {
  set low ""
  set high ""
  set total 0.0
  set count 0
  set missing 0
  foreach iterm $iterms {
    set arrival [clock_arrival $iterm $clock]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$count ? $total / $count : ""}]
  return [list $low $high $mean $count $missing]
}

# Find the gates and the mux by query
set region_names {host interleave deinterleave decoder}
foreach region $region_names {
  set gate($region) [$block findInst u_gate_$region.g_x8.u_icg]
  if {$gate($region) eq "NULL"} {
    lappend failures "gate u_gate_$region not found"
  }
}
if {[llength $failures]} {
  puts "clock_report: FAIL [join $failures {, }]"
  exit 1
}
# Take the muxes by name, since the layout puts a buffer on each clock port ahead of them
set core_mux [$block findInst u_mux_core.u_mux]
set pclk_mux [$block findInst u_mux_pclk.u_mux]
if {$core_mux eq "NULL" || $pclk_mux eq "NULL"} {
  puts "clock_report: FAIL the clock muxes u_mux_core.u_mux and u_mux_pclk.u_mux are not in the layout"
  exit 1
}
set mux_out ""
foreach iterm [$core_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_out $iterm
  }
}

# Latency of each branch
set mux_arrival [clock_arrival $mux_out core_clk]
puts [format "clock_report: branch %-22s %8s" "mux [$core_mux getName]" $mux_arrival]
set gate_arrivals {}
foreach region $region_names {
  set arrival [clock_arrival [$gate($region) findITerm CLK] core_clk]
  check "trunk to u_gate_$region (ps)" $arrival 120
  if {$arrival ne ""} {
    lappend gate_arrivals $arrival
  }
}
# Wire and coupling capacitance of the trunk, the net on the gates' clock pins, from the extracted wires
if {$spef ne ""} {
  set trunk [[[$gate(host) findITerm CLK] getNet] getName]
  with_output_to_variable text [list report_net_couplings $trunk]
  if {[regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
    puts [format "clock_report: trunk %s wire %.2f fF, of it coupling %.2f fF" $trunk $total $coupled]
  } else {
    lappend failures "trunk capacitance could not be read"
    puts "clock_report: FAIL no capacitance of the trunk $trunk in the extracted wires"
  }
}

set always_on_root ""
foreach inst [$block getInsts] {
  if {[string match clk_always_on_root* [$inst getName]]} {
    set always_on_root $inst
  }
}
if {$always_on_root eq ""} {
  lappend failures "always-on root buffer not found"
} elseif {[set root_arrival [clock_arrival [$always_on_root findITerm A] core_clk]] eq ""} {
  lappend failures "no core_clk arrival at the always-on root"
} else {
  puts [format "clock_report: branch %-22s %8.1f" "always-on root [$always_on_root getName]" $root_arrival]
}
if {[llength $gate_arrivals] == 4} {
  check "gate arrival spread (ps)" [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}] 15
} else {
  check "gate arrival spread (ps)" "" 15
}

set core_sinks [clock_sinks [$mux_out getNet]]
set gated_flops 0
set gated {}
foreach region $region_names {
  set sinks [clock_sinks [[$gate($region) findITerm GCLK] getNet]]
  lassign [spread $sinks core_clk] low high mean count missing
  puts [format "clock_report: branch %-22s min %6.1f max %6.1f mean %6.1f ps over %d sinks" $region $low $high $mean $count]
  if {$missing} {
    lappend failures "$missing sinks of $region without a core_clk arrival"
  }
  foreach iterm $sinks {
    dict set gated $iterm 1
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr gated_flops
    }
  }
}
set always_on {}
set core_flops 0
foreach iterm $core_sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    incr core_flops
  }
  if {![dict exists $gated $iterm]} {
    lappend always_on $iterm
  }
}
lassign [spread $always_on core_clk] low high mean count missing
puts [format "clock_report: branch %-22s min %6.1f max %6.1f mean %6.1f ps over %d sinks" always_on $low $high $mean $count]

# Limits over every core_clk sink
lassign [spread $core_sinks core_clk] low high mean count missing
if {$missing || !$count} {
  lappend failures "$missing core_clk sinks without an arrival"
  puts "clock_report: FAIL $missing core_clk sinks without an arrival"
}
check "core_clk insertion (ps)" $high 350
check "core_clk skew (ps)" [expr {$count ? $high - $low : ""}] 80
set share [expr {$core_flops ? 100.0 * $gated_flops / $core_flops : ""}]
puts "clock_report: $gated_flops of $core_flops core_clk flops behind the regional gates"
if {$share eq "" || $share < 90.0} {
  lappend failures "share behind the gates $share% under 90%"
  puts [format "clock_report: FAIL %-40s %8s (at least 90)" "flops behind the gates (%)" $share]
} else {
  puts [format "clock_report: pass %-40s %8.1f (at least 90)" "flops behind the gates (%)" $share]
}

# pclk
foreach iterm [$pclk_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set pclk_out $iterm
  }
}
lassign [spread [clock_sinks [$pclk_out getNet]] pclk] low high mean count missing
puts [format "clock_report: branch %-22s min %6.1f max %6.1f mean %6.1f ps over %d sinks" pclk $low $high $mean $count]
if {$missing || !$count} {
  lappend failures "$missing pclk sinks without an arrival"
}
check "pclk insertion (ps)" $high 350
check "pclk skew (ps)" [expr {$count ? $high - $low : ""}] 80

if {[llength $failures]} {
  puts "clock_report: FAIL at $corner: [llength $failures] limits missed"
  foreach failure $failures {
    puts "clock_report:   $failure"
  }
  exit 1
}
puts "clock_report: PASS at $corner"
