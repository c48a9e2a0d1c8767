# Shift-mode port slacks

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir budgets.tcl]

set side [env_or SHIFT_PORTS_SIDE flow]
set corner [env_or SHIFT_PORTS_CORNER ss]
set table [file join $repo_dir [env_or SHIFT_PORTS_TABLE $build_dir/reports/shift_ports_${side}_$corner.txt]]
file mkdir [file dirname $table]

# Worst slack of each port, by check and by the edge at the port, or none
proc port_lines {inputs outputs} {
  set lines {}
  foreach {direction ports} [list input $inputs output $outputs] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach {check delay} {setup max hold min} {
        foreach edge {rise fall} {
          if {$direction eq "input"} {
            set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
          } else {
            set path [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
          }
          if {$path eq "" || [$path is_unconstrained]} {
            set slack none
          } else {
            set slack [format %.2f [sta::time_sta_ui [$path slack]]]
          }
          lappend lines "$name $direction $check $edge $slack"
        }
      }
    }
  }
  return $lines
}

proc write_table {file arrival lines} {
  set handle [open $file w]
  puts $handle "arrival scan_clk $arrival"
  puts $handle [join $lines \n]
  close $handle
  puts "shift_ports: wrote [llength $lines] port slacks to $file"
}

switch $side {
  flow {
    # Time the layout as the view stage does, on the corner's extracted wires
    # Read the constraints between two reads of the wires, as in the view stage, so that the reference register and
    # the port loads are those of the flow's own shift timing.
    set source [file join $repo_dir [env_or SHIFT_PORTS_SOURCE $build_dir/6_final.odb]]
    set stage [file rootname [file tail $source]]
    set spef [file join $repo_dir [env_or SHIFT_PORTS_SPEF_DIR $build_dir/views] ${stage}_$corner.spef]
    read_corner_views [list $corner]
    read_db $source
    source $platform_dir/setRC.tcl
    set_supply_layer_rc
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc $repo_dir/constraints/shift.sdc
    read_spef $spef
    set arrival [format %.2f [mean_clock_arrival scan_clk]]
    puts "shift_ports: $corner, $source, mean scan_clk arrival $arrival ps"
    write_table $table $arrival [port_lines [get_ports {scan_in[*]}] [all_outputs]]
  }
  model {
    # Place the shift model in a top of its own, as a parent would
    set model_dir [file join $repo_dir [env_or SHIFT_PORTS_MODELS $build_dir/views]]
    set lib $model_dir/${design_name}_shift_$corner.lib
    read_lef $tech_lef
    read_lef -library $model_dir/$design_name.lef
    foreach cell_lib [corner_libs $corner] {
      read_liberty $cell_lib
    }
    read_liberty $lib
    set cell [get_lib_cells -quiet */$design_name]
    if {$cell eq ""} {
      error "shift_ports: no cell $design_name in $lib"
    }
    set widths {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      set base [regsub {\[[0-9]+\]$} $name {}]
      set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : -1}]
      if {![dict exists $widths $base] || [lindex [dict get $widths $base] 0] < $index} {
        dict set widths $base [list $index [get_property $pin direction]]
      }
    }
    set wrapper [file rootname $table].v
    set handle [open $wrapper w]
    puts $handle "module shift_parent ([join [dict keys $widths] {, }]);"
    dict for {name entry} $widths {
      lassign $entry index direction
      puts $handle "  $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}]$name;"
    }
    puts $handle "  $design_name u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design shift_parent

    # Take the arrival that the budgets count from
    # A parent adds it to each input budget and takes it off each output budget. SHIFT_PORTS_ARRIVAL gives it by
    # corner (for example "ss 412.1 ff 266.1"), and otherwise it is the flow's own mean arrival from its table.
    set arrivals [env_or SHIFT_PORTS_ARRIVAL {}]
    if {[dict exists $arrivals $corner]} {
      set arrival [dict get $arrivals $corner]
    } else {
      set flow_table [file join $repo_dir [env_or SHIFT_PORTS_FLOW_TABLE [file dirname $table]/shift_ports_flow_$corner.txt]]
      set handle [open $flow_table]
      set header [gets $handle]
      close $handle
      if {![regexp {^arrival scan_clk ([-0-9.]+)$} $header -> arrival]} {
        error "shift_ports: no arrival in $flow_table"
      }
    }

    # Constrain the ports with the budgets of the shift constraints
    # The top sets no derates of its own, as the read-back does, because the block's derates are in its check arcs.
    set budgets [port_budgets $repo_dir/constraints/shift.sdc]
    foreach {key entry} $budgets {
      if {$key eq "clock"} {
        lassign $entry clock period port
        create_clock -name $clock -period $period [get_ports $port]
      }
    }
    set_propagated_clock [all_clocks]
    foreach {key entry} $budgets {
      switch $key {
        case {
          lassign $entry value patterns
          set_case_analysis $value [get_ports $patterns]
        }
        load {
          set_load $entry [all_outputs]
        }
        uncertainty {
          lassign $entry clock check value
          set_clock_uncertainty $check $value [get_clocks $clock]
        }
        driver {
          lassign $entry lib_cell pin
          set_driving_cell -lib_cell $lib_cell -pin $pin [all_inputs]
        }
        set_input_delay - set_output_delay {
          lassign $entry clock delay value patterns
          set sign [expr {$key eq "set_input_delay" ? 1 : -1}]
          $key [expr {$value + $sign * $arrival}] -$delay -clock $clock [get_ports $patterns]
        }
      }
    }
    puts "shift_ports: $corner, $lib, budgets counted from scan_clk $arrival ps"
    write_table $table $arrival [port_lines [get_ports {scan_in[*]}] [all_outputs]]
  }
  default {
    error "shift_ports: SHIFT_PORTS_SIDE must be flow or model, not $side"
  }
}
