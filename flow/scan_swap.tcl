# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net for port $scan_enable_port"
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "scan_swap: no cell $name in the libraries"
  }
  return $master
}

proc net_on {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc keep_flop {name} {
  foreach pattern $::scan_keep_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Collect the plain flops first, so that the swap does not disturb the walk
set plain_flops {}
set kept_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend other_flops $inst
    }
    continue
  }
  if {[keep_flop [$inst getName]]} {
    lappend kept_flops $inst
  } else {
    lappend plain_flops $inst
  }
}

# Swap each flop for its scan twin, with SE on scan_en and SI on its own output
set report [open $build_dir/2_scan_flops.txt w]
puts $report "# instance old_cell new_cell output d_inverted"
set swapped 0
set inverted 0
set index 0
foreach inst $plain_flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x([0-9])_ASAP7_75t_([A-Z]+)$} $old_master -> kind drive vt
  set edge [expr {[string index $kind 3] eq "H" ? "H" : "L"}]
  set new_master [master_of SDF${edge}x${drive}_ASAP7_75t_$vt]

  set clock_net [net_on $inst CLK]
  set data_net [net_on $inst D]
  set has_qn [expr {[string match *QN $kind]}]
  set out_net [net_on $inst [expr {$has_qn ? "QN" : "Q"}]]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block ${name}_scan_out]
  }
  connect_pin $flop CLK $clock_net
  connect_pin $flop QN $out_net
  connect_pin $flop SE $scan_enable
  connect_pin $flop SI $out_net

  # Give a Q flop an inverter at D, since the scan twin has only QN.
  set d_inverted 0
  if {!$has_qn} {
    set inverter [odb::dbInst_create $block [master_of INVx1_ASAP7_75t_$vt] scan_data_inverter_$index]
    set inverted_net [odb::dbNet_create $block scan_data_inverted_$index]
    connect_pin $inverter A $data_net
    connect_pin $inverter Y $inverted_net
    connect_pin $flop D $inverted_net
    set d_inverted 1
    incr inverted
    incr index
  } else {
    connect_pin $flop D $data_net
  }
  puts $report "$name $old_master [$new_master getName] [expr {$has_qn ? "QN" : "Q"}] $d_inverted"
  incr swapped
}
foreach inst $kept_flops {
  puts $report "[$inst getName] [[$inst getMaster] getName] - kept 0"
}
close $report

# Join the new cells to the supplies
global_connect

puts "scan_swap: $swapped flops swapped ($inverted with a D inverter), [llength $kept_flops] synchronizer flops kept"
puts "scan_swap: [llength $other_flops] other sequential cells left as they are"

# Fail if a plain flop outside the synchronizers is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master_name] && ![keep_flop [$inst getName]]} {
    error "scan_swap: [$inst getName] is still $master_name"
  }
}

write_db $build_dir/2_scan.odb
puts "scan_swap: wrote $build_dir/2_scan.odb"
