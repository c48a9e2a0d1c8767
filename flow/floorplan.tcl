# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Load the synthesized netlist
read_views
read_verilog $synth_netlist
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells %.1f um2, %d macros %.1f um2" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# Take the outline fixed at RTL freeze
# The die no longer follows each synthesis, so a later netlist cannot move the outline that the parent plans with.
# It is the 3:2 die whose core held the frozen netlist at the starting utilization.
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $core_margin

# Size a new outline from the netlist, until it is fixed in the settings
# Each row count gives a 3:2 die whose core width is rounded to the site grid, and the one whose core comes
# closest to the starting utilization is taken.
if {$die_outline_width eq ""} {
  set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
  set first_rows [expr {int(sqrt($core_target / 1.5) / $row_height) - 20}]
  set best ""
  for {set rows $first_rows} {$rows < $first_rows + 40} {incr rows} {
    set height [expr {$rows * $row_height + 2.0 * $margin}]
    set sites [expr {round((1.5 * $height - 2.0 * $margin) / $site_width)}]
    set width [expr {$sites * $site_width + 2.0 * $margin}]
    set utilization [expr {($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}]
    set miss [expr {abs($utilization - $start_utilization)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $width $height]
    }
  }
  lassign $best miss die_outline_width die_outline_height
  puts [format "floorplan: new outline %.3f x %.3f um from the netlist" $die_outline_width $die_outline_height]
}
set die_width $die_outline_width
set die_height $die_outline_height
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_sites [expr {$core_width / $site_width}]
set core_rows [expr {$core_height / $row_height}]
if {abs($core_sites - round($core_sites)) > 1e-6 || abs($core_rows - round($core_rows)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "floorplan: die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find and place macros
proc macros_matching {master_name path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Put the pin rows on the M4 track pitch (0.048 um) and x on the site grid.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-60s %-18s %s at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Place one bank from the west: facing pairs, MY then R0, pins into the channel
# Each position is rounded up to the site grid from the last macro's edge, so neighbours never overlap.
proc place_bank {insts x_left y_bottom} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x $x_left
  foreach {west east} $insts {
    place_fixed $west [snap_up $x 0.054] $y_bottom MY
    set x [expr {double([[$west getBBox] xMax]) / $dbu + $::macro_channel}]
    place_fixed $east [snap_up $x 0.054] $y_bottom R0
    set x [expr {double([[$east getBBox] xMax]) / $dbu + $::macro_back_gap}]
  }
  return $x
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# Find the banks by owner
set deinterleave_rams [macros_matching fakeram_256x128 *u_deinterleaver*]
set interleave_rams [macros_matching fakeram_256x128 *u_interleaver*]
set delay_regfiles [macros_matching fakeregfile_64x64 *u_decoder*]
if {[llength $deinterleave_rams] != 4 || [llength $interleave_rams] != 4 || [llength $delay_regfiles] != 2} {
  error "floorplan: expected 4 + 4 SRAMs and 2 register files, found [llength $deinterleave_rams] + [llength $interleave_rams] and [llength $delay_regfiles]"
}
if {[llength $macros] != 10} {
  error "floorplan: [llength $macros] macros in the netlist, 10 expected"
}

# Lay the macro band along the north edge, interleave bank clear of the east edge
set ram_master [[lindex $interleave_rams 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set bank_width [expr {4.0 * $ram_width + 2.0 * $macro_channel + $macro_back_gap}]
set band_bottom [snap [expr {$core_top - $ram_height}] 0.048]
set interleave_left [expr {$core_right - $east_clearance - $bank_width}]
set deinterleave_left [snap [expr {$interleave_left - $macro_back_gap - $bank_width}] 0.054]
if {$deinterleave_left - $core_left < $west_strip_width} {
  puts [format "floorplan: west strip is %.1f um, short of %.1f um" \
    [expr {$deinterleave_left - $core_left}] $west_strip_width]
}
set next_x [place_bank $deinterleave_rams $deinterleave_left $band_bottom]
place_bank $interleave_rams $next_x $band_bottom

# Put the delay line flush with the south edge under the deinterleave bank, pins facing out
set regfile_width [expr {double([[[lindex $delay_regfiles 0] getMaster] getWidth]) / $dbu}]
set regfile_left [expr {$deinterleave_left + $ram_width + 0.5 * $macro_channel - $regfile_width - 0.5 * $regfile_back_gap}]
place_fixed [lindex $delay_regfiles 0] [snap $regfile_left 0.054] [snap_up $core_bottom 0.048] R0
place_fixed [lindex $delay_regfiles 1] [snap [expr {$regfile_left + $regfile_width + $regfile_back_gap}] 0.054] \
  [snap_up $core_bottom 0.048] MY

# Cut rows round the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Constrain pins to their edges
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set west_mid [expr {0.5 * $die_height}]
set_io_pin_constraint -pin_names [ports_matching pipe_rx_*] -region left:[expr {$west_mid + 2.0}]-[expr {$die_height - $pin_corner_keepout}]
set_io_pin_constraint -pin_names [ports_matching pipe_tx_*] -region left:$pin_corner_keepout-[expr {$west_mid - 2.0}]
set_io_pin_constraint -pin_names pclk -region left:[expr {$west_mid - 1.0}]-[expr {$west_mid + 1.0}]
set_io_pin_constraint -pin_names [ports_matching fiber_*] -region right:$pin_corner_keepout-[expr {$band_bottom - 6.0}]
set_io_pin_constraint -pin_names core_clk -region right:[expr {$band_bottom - 4.0}]-[expr {$band_bottom - 2.0}]
set north_pins [concat [ports_matching ring_*] [ports_matching scan_*] [ports_matching *_rst_n]]
set_io_pin_constraint -pin_names $north_pins -region top:$pin_corner_keepout-[expr {$deinterleave_left - $macro_halo_x}]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $pin_corner_keepout

# Put every pin where a released abstract has it, for a drop-in part
if {[info exists pins_from_lef]} {
  set handle [open $repo_dir/$pins_from_lef]
  set pin ""
  set placed 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
        error "floorplan: $pins_from_lef has pin $pin, which the netlist lacks"
      }
      place_pin -pin_name $pin -layer $pin_layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr placed
      set pin ""
    }
  }
  close $handle
  set ports [llength [[ord::get_db_block] getBTerms]]
  puts "floorplan: $placed pins placed as in $pins_from_lef, of $ports ports"
}

# Save the floorplan
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
puts "floorplan: wrote $build_dir/1_floorplan.odb"
