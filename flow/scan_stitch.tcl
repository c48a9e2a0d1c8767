# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc signal_iterms {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $name in the libraries"
  }
  return $master
}

# Collect a port's net and the nets that buffers and inverter pairs from placement put behind it
proc buffered_nets {root} {
  set nets {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        continue
      }
      foreach output [signal_iterms $inst OUTPUT] {
        lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
      }
    }
  }
  return $nets
}

# Mark the functional clock nets and the scan enable tree
set scan_mode_net [port_net scan_mode]
set scan_mode_nets [dict create]
foreach net [buffered_nets $scan_mode_net] {
  dict set scan_mode_nets $net 1
}
set scan_enable_nets [dict create]
foreach net [buffered_nets [port_net $scan_enable_port]] {
  dict set scan_enable_nets $net 1
}
set domain_of_net [dict create]
foreach clock {core_clk pclk ring_clk} {
  foreach net [buffered_nets [port_net $clock]] {
    dict set domain_of_net $net $clock
  }
}

# Trace a clock net back to its mux, through buffers, inverters and clock gates
# The answer is the domain and the outermost regional gate (always_on when none).
set trace_cache [dict create]
proc clock_source {net} {
  if {[dict exists $::trace_cache $net]} {
    return [dict get $::trace_cache $net]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "scan_stitch: clock net [$net getName] has no driving cell"
  }
  set master_name [[$driver getMaster] getName]
  set result ""
  foreach input [signal_iterms $driver INPUT] {
    set input_net [$input getNet]
    if {$input_net ne "NULL" && [dict exists $::domain_of_net $input_net]} {
      set result [list [dict get $::domain_of_net $input_net] always_on]
    }
  }
  if {$result ne ""} {
  } elseif {[string match ICG* $master_name]} {
    if {![dict exists $::scan_mode_nets [pin_net $driver SE]]} {
      error "scan_stitch: clock gate [$driver getName] has no scan_mode on its test enable"
    }
    lassign [clock_source [pin_net $driver CLK]] domain gate
    if {$gate eq "always_on" && [regexp {^u_gate_([a-z_]+)\.} [$driver getName] -> region]} {
      set gate $region
    }
    set result [list $domain $gate]
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
    set result [clock_source [[lindex [signal_iterms $driver INPUT] 0] getNet]]
  } else {
    error "scan_stitch: clock net [$net getName] passes $master_name [$driver getName] before any clock mux"
  }
  dict set ::trace_cache $net $result
  return $result
}

# Sort the scan flops by domain and regional gate
set flops_of [dict create core_clk {} pclk {} ring_clk {}]
set region_count [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      error "scan_stitch: synchronizer flop $name is a scan flop"
    }
  }
  if {![dict exists $scan_enable_nets [pin_net $inst SE]]} {
    error "scan_stitch: $name has no $scan_enable_port on SE"
  }
  lassign [clock_source [pin_net $inst CLK]] domain gate
  lassign [$inst getLocation] x y
  dict lappend flops_of $domain [list $x $y $inst $gate]
  dict incr region_count "$domain $gate"
}
dict for {region count} $region_count {
  puts "scan_stitch: $count scan flops on $region"
}

# Share the chains out so that the longest chain is as short as it can be
set chains_of [dict create]
dict for {domain flops} $flops_of {
  if {[llength $flops] == 0} {
    error "scan_stitch: no scan flops on $domain"
  }
  dict set chains_of $domain 1
}
for {set spare [expr {$chain_count - [dict size $chains_of]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain chains} $chains_of {
    set length [expr {([llength [dict get $flops_of $domain]] + $chains - 1) / $chains}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Order flops along rows of a serpentine, the row height set by the flop density
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set row_height [expr {max(1, int(2.0 * sqrt($area / [llength $flops])))}]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $row_height}] $flop
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Cut each domain into vertical strips of equal flop count, one chain each
set chains {}
foreach domain {core_clk pclk ring_clk} {
  set flops [lsort -integer -index 0 [dict get $flops_of $domain]]
  set count [llength $flops]
  set strips [dict get $chains_of $domain]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    lappend chains [list $domain [serpentine [lrange $flops $first $last]]]
  }
}

# Free the scan outputs from their tie-low drivers
proc remove_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inputs [lmap iterm [signal_iterms $driver INPUT] {$iterm getNet}]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    if {$input eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$input getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    set tie [net_driver $input]
    if {$loads == 0 && [llength [$input getBTerms]] == 0} {
      if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $input
    }
  }
}

# Gate a scan port with scan_mode
# Both ends of each chain are gated, so that in functional mode scan_out stays low and no path runs from
# scan_in, which is timed on ring_clk, into a pclk or core_clk flop.
set and_master [master_of AND2x2_ASAP7_75t_L]
proc scan_gate {name input output location} {
  set gate_cell [odb::dbInst_create $::block $::and_master $name]
  [$gate_cell findITerm A] connect $input
  [$gate_cell findITerm B] connect $::scan_mode_net
  [$gate_cell findITerm Y] connect $output
  $gate_cell setLocation {*}$location
  $gate_cell setPlacementStatus PLACED
}

# Stitch each chain
set chain_file [open $build_dir/scan_chains.txt w]
set flop_file [open $build_dir/scan_chain_flops.txt w]
puts $chain_file "# chain domain length inversion_parity regions first_flop last_flop"
puts $flop_file "# chain position flop"
set chain_index 0
foreach chain $chains {
  lassign $chain domain flops
  set previous_net [odb::dbNet_create $block scan_in_gated_$chain_index]
  scan_gate scan_in_gate_$chain_index [port_net "scan_in\[$chain_index\]"] $previous_net \
    [[lindex $flops 0 2] getLocation]
  set position 0
  set regions {}
  foreach flop $flops {
    lassign $flop x y inst gate
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [pin_net $inst QN]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous_net
    }
    if {$gate ni $regions} {
      lappend regions $gate
    }
    puts $flop_file "$chain_index $position [$inst getName]"
    incr position
  }

  set out_net [port_net "scan_out\[$chain_index\]"]
  remove_driver $out_net
  set last [lindex $flops end 2]
  scan_gate scan_out_gate_$chain_index $previous_net $out_net [$last getLocation]

  # Each SDFH inverts, so a chain of odd length returns its input inverted
  set length [llength $flops]
  puts $chain_file [format "%d %s %d %d %s %s %s" $chain_index $domain $length [expr {$length % 2}] \
    [join $regions ,] [[lindex $flops 0 2] getName] [$last getName]]
  puts "scan_stitch: chain $chain_index on $domain, $length flops, regions [join $regions ,]"
  incr chain_index
}
close $chain_file
close $flop_file
global_connect
puts "scan_stitch: wrote $build_dir/scan_chains.txt"

# Check the scan enable tree after repair
# Slews on it read zero in functional mode, where scan_en is held, so fanout and depth are reported instead.
proc report_scan_enable {report_path} {
  set flop_count 0
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
    }
  }
  set pending [list [list [port_net $::scan_enable_port] 0 0]]
  set reached 0
  set wrong_polarity 0
  set drivers 0
  set depth 0
  set largest_fanout 0
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted level
    set pending [lrange $pending 1 end]
    set depth [expr {max($depth, $level)}]
    set fanout 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      incr fanout
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        incr drivers
        foreach output [signal_iterms $inst OUTPUT] {
          lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}] \
            [expr {$level + 1}]]
        }
      } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SE"} {
        incr reached
        if {$inverted} {
          incr wrong_polarity
        }
      }
    }
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
  }
  set report [open $report_path w]
  puts $report "scan enable: $drivers buffers and inverters, $depth levels, largest fanout $largest_fanout"
  puts $report "scan enable: reaches $reached of $flop_count scan flops, $wrong_polarity inverted"
  close $report
  puts "scan_stitch: $drivers buffers and inverters on $::scan_enable_port, $depth levels, largest fanout $largest_fanout"
  if {$reached != $flop_count || $wrong_polarity} {
    lappend ::faults "scan enable reaches $reached of $flop_count scan flops, $wrong_polarity inverted"
  }
}
