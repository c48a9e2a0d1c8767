# Trunk rule ECO: clock arrivals and hold across the branches at one corner and mode

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/trunk.tcl
source $flow_dir/corners.tcl

set corner [env_or TRUNK_JUDGE_CORNER ss]
set mode [env_or TRUNK_JUDGE_MODE func]
set database [env_or TRUNK_JUDGE_DB $build_dir/9_trunk_global.odb]
set spef [env_or TRUNK_JUDGE_SPEF ""]
set source_spef [env_or TRUNK_JUDGE_SOURCE_SPEF ""]
set figures_file [env_or TRUNK_JUDGE_FIGURES $build_dir/reports/trunk_judge_${mode}_$corner.txt]
file mkdir [file dirname $figures_file]

read_corner_views [list $corner]
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_supply_layer_rc

# Time the wires: extracted, or the ruled nets from their global routes and the rest from the start's extraction
# The start's SPEF is copied without the ruled nets, which then keep their estimates (read_spef leaves nets that the
# file lacks as they are).
if {$spef ne ""} {
  read_spef $spef
  set wires $spef
  set parasitics "extracted, $spef"
} else {
  if {$source_spef eq ""} {
    error "trunk_judge: set TRUNK_JUDGE_SPEF, or TRUNK_JUDGE_SOURCE_SPEF for a global-route judgement"
  }
  set handle [open $build_dir/trunk_ruled_nets.txt]
  set ruled [split [string trim [read $handle]] \n]
  close $handle
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  estimate_parasitics -global_routing
  set copy [file rootname $figures_file]_others.spef
  set input [open $source_spef]
  set output [open $copy w]
  set codes {}
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> code name] && $name in $ruled} {
      lappend codes "*$code"
    }
    if {[regexp {^\*D_NET (\S+) } $line -> code]} {
      set skip [expr {$code in $codes}]
      incr dropped $skip
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output
  if {$dropped != [llength $ruled]} {
    error "trunk_judge: dropped $dropped of [llength $ruled] ruled nets from $source_spef"
  }
  read_spef $copy
  set wires $copy
  set parasitics "ruled nets from global routes, others from $source_spef"
}

# Read the constraints between two reads of the wires
# The port budgets take their reference register from the clock arrivals when the constraints are read, and the port
# loads are timed only once the wires are read again.
read_sdc $repo_dir/constraints/$mode.sdc
read_spef $wires
if {$spef eq ""} {
  file delete $wires
}
puts "trunk_judge: $database, $mode at $corner, $parasitics"

set figures {}
proc figure {name value} {
  lappend ::figures [list $name $value]
  puts [format "trunk_judge: %-40s %s" $name $value]
}

# Arrivals of the gates and of each branch's registers
set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
set regions {host interleave deinterleave decoder}
set gated_pins {}
foreach region $regions {
  set gate [$block findInst u_gate_$region.g_x8.u_icg]
  figure "gate $region" [format %.1f [clock_arrival [$gate findITerm CLK] $clock]]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set arrivals {}
  foreach iterm $sinks {
    dict set gated_pins $iterm 1
    set arrival [clock_arrival $iterm $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  figure "leaves $region" [format "%.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set mux [$block findInst u_mux_core.u_mux]
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_net [$iterm getNet]
  }
}
set always_on {}
set arrivals {}
foreach iterm [clock_sinks $mux_net] {
  if {![dict exists $gated_pins $iterm]} {
    lappend always_on $iterm
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set arrival [clock_arrival $iterm $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
}
figure "leaves always-on" [format "%.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Hold between the gated regions and the always-on branch, both ways, and at the fiber inputs
proc register_pins {iterms pin} {
  set pins {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set found [$inst findITerm $pin]
    if {$found ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $found]
    }
  }
  return $pins
}
proc worst_hold {args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return none
  }
  puts "trunk_judge: hold [format %.1f [sta::time_sta_ui [$worst slack]]] ps at [get_full_name [$worst pin]]"
  return [format %.1f [sta::time_sta_ui [$worst slack]]]
}
set region_clocks [register_pins [dict keys $gated_pins] CLK]
set always_on_clocks [register_pins $always_on CLK]
set region_inputs [concat [register_pins [dict keys $gated_pins] D] [register_pins [dict keys $gated_pins] SI]]
set always_on_inputs [concat [register_pins $always_on D] [register_pins $always_on SI]]
figure "hold region to always-on" [worst_hold -from $region_clocks -to $always_on_inputs]
figure "hold always-on to region" [worst_hold -from $always_on_clocks -to $region_inputs]
figure "hold fiber inputs" [worst_hold -from [get_ports {fiber_rx_data[*] fiber_rx_valid}]]
figure "hold all" [worst_hold]
set setup ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
  if {$setup eq "" || [$path_end slack] < $setup} {
    set setup [$path_end slack]
  }
}
figure "setup all" [format %.1f [sta::time_sta_ui $setup]]

set handle [open $figures_file w]
foreach item $figures {
  puts $handle [join $item "\t"]
}
close $handle
puts "trunk_judge: wrote $figures_file"
