# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir corners.tcl]

# Load one corner only, because a session with several gives the fast view the slow clock-to-output.
set corner [env_or VIEW_CORNER ss]
set view [env_or VIEW_KIND func]

# Find the layout and the view folder
# A relative path counts from the repository. The headers name the layout and the release folder as the make call
# gave them, so that release 1.0's defaults still give build/flow/6_final.odb and views.
proc repo_path {path} {
  if {[file pathtype $path] eq "relative"} {
    return $path
  }
  if {[string first $::repo_dir/ $path] == 0} {
    return [string range $path [string length $::repo_dir/] end]
  }
  return $path
}
set source [env_or VIEW_SOURCE $build_dir/6_final.odb]
set view_dir [env_or VIEW_DIR $build_dir/views]
set release_dir [env_or VIEW_RELEASE views]
set source_name [repo_path $source]
set source [file join $repo_dir $source]
set view_dir [file join $repo_dir $view_dir]
set stage [file rootname [file tail $source]]
set report_dir [file join [file dirname $view_dir] reports]

# Read a table of port slacks from flow/shift_ports.tcl
proc read_port_slacks {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {![regexp {^arrival scan_clk ([-0-9.]+)$} [lindex $lines 0] -> arrival]} {
    error "views: no arrival in $file"
  }
  set slacks [dict create arrival $arrival]
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 5 || ![string is double [lindex $line 4]] && [lindex $line 4] ne "none"} {
      error "views: cannot read '$line' in $file"
    }
    dict set slacks [lrange $line 0 3] [lindex $line 4]
  }
  return $slacks
}

# Fold the flow's own port timing into the written shift model
# Add to each port's check, or to its clock-to-output arc, the slack by which the model read better than the flow,
# edge by edge and rounded up to 0.01 ps. A constant added to a table moves every lookup by that constant, so the
# model then reads the flow's slack exactly at the budgets and drivers of the shift constraints. The model cannot
# carry the causes itself: the reference register's late and early arrivals, the wires behind the pins, and the
# derates that the writer leaves out of the clock-to-output arcs. Figures where the model is no better stay as written.
if {$view eq "ports"} {
  set lib $view_dir/${design_name}_shift_$corner.lib
  set flow [read_port_slacks $report_dir/${stage}_shift_ports_flow_$corner.txt]
  set model [read_port_slacks $report_dir/${stage}_shift_ports_model_$corner.txt]
  set offsets {}
  dict for {key slack} $model {
    if {$key eq "arrival"} {
      continue
    }
    if {![dict exists $flow $key] || $slack eq "none" || [dict get $flow $key] eq "none"} {
      error "views: no flow and model slack for $key"
    }
    set gain [expr {$slack - [dict get $flow $key]}]
    if {$gain > 0} {
      lassign $key port direction check edge
      dict set offsets $port $check $edge [expr {ceil(round($gain * 1e4) / 100.0) / 100.0}]
    }
  }

  # Shift the tables of each port's scan_clk groups
  # The late clock-to-output group sets setup at an output, and the early one (with the sdf_cond) sets hold.
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set group ""
  set early 0
  set table ""
  set shifted 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set group ""
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set group ""
      set early 0
      set table ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> group]} {
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\(} $line -> first second]} {
      set edge [expr {$first eq "cell" ? $second : $first}]
      set table ""
      switch $group {
        setup_rising {
          set table [list setup 1]
        }
        hold_rising {
          set table [list hold 1]
        }
        rising_edge {
          set table [expr {$early ? [list hold -1] : [list setup 1]}]
        }
      }
      if {$table ne "" && [dict exists $offsets $pin [lindex $table 0] $edge]} {
        set delta [expr {[lindex $table 1] * [dict get $offsets $pin [lindex $table 0] $edge]}]
        incr shifted
      } else {
        set table ""
      }
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line] || [string match "*\}*" $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {"([^"]*)"} $line -> numbers]} {
      set values [lmap value [split $numbers ,] {
        regsub {\.?0+$} [format %.2f [expr {$value + $delta}]] "" value
        expr {$value eq "-0" || $value eq "" ? 0 : $value}
      }]
      set line [string map [list "\"$numbers\"" "\"[join $values ,]\""] $line]
    }
    lappend output $line
  }
  set arrival [format %.2f [dict get $model arrival]]
  set output [lreplace $output 0 0 "/* Generated by make views from $source_name at [string toupper $corner] in shift\
    mode, each scan port and output no better than the flow with budgets counted from scan_clk $arrival ps,\
    released to $release_dir/ by make release-views */"]
  set handle [open $lib w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "views: shifted $shifted tables of [dict size $offsets] ports in $lib"
  exit
}

read_corner_views [list $corner]
read_db $source
file mkdir $view_dir $report_dir
source $platform_dir/setRC.tcl
set_supply_layer_rc
set spef $view_dir/${stage}_$corner.spef
set ::clock_tree_built 1

# Put the flow's header in place of the writer's stamp
# The stamp names the writer and its build but not the layout, and a committed copy must equal a fresh one.
proc stamp_view {file header} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set handle [open $file w]
  puts -nonewline $handle [join [linsert $lines 0 $header] \n]
  close $handle
}

# Make the M8 and M9 straps supply pins and nothing else
# The grid gives the supply pins M9 alone, and the abstract writer grows the 2 um straps until they merge, which
# obstructs all of M8 and M9. Copy the M8 straps into the pins, then take the M8 and M9 shapes and their vias out of
# this session's layout, so that the abstract shows both layers as supply pins with no obstruction. Call it after the
# timing model, because the layout is not saved afterwards.
proc open_top_layers {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_layers [list [$tech findLayer M8] [$tech findLayer M9]]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set pins 0
    set removed 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ([$via getBottomLayer] ni $top_layers && [$via getTopLayer] ni $top_layers)} {
            continue
          }
        } elseif {[$box getTechLayer] ni $top_layers} {
          continue
        } elseif {[[$box getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr pins
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    puts "views: $name gets $pins M8 pin shapes, $removed M8 and M9 shapes left out of the abstract"
  }
}

switch $view {
  func - shift {
    # Time the mode on the corner's extracted wires
    # Read the constraints between two reads of the wires. The port budgets take their reference register from the
    # clock arrivals when the constraints are read, and the port loads are timed only once the wires are read again.
    if {$view eq "func"} {
      extract_to_spef [file rootname $source].def $spef
    }
    read_spef $spef
    read_sdc [expr {$view eq "func" ? $sdc_file : "$repo_dir/constraints/$view.sdc"}]
    read_spef $spef
    report_corner_slacks "views: $view" [list $corner] $report_dir/${stage}_${view}_${corner}_slack.txt
    report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/${stage}_${view}_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_${view}_${corner}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      > $report_dir/${stage}_${view}_${corner}_limits.rpt
    if {$corner eq "ss"} {
      write_sdc $view_dir/${stage}_$view.sdc
      puts "views: wrote $view_dir/${stage}_$view.sdc"
    }
  }
  model {
    # Write the mode's timing model from its constraints without port drivers
    # write_timing_model would count the driving cell into every arc from an input. Each corner gets its own copy,
    # because the sessions of a parallel make run side by side.
    set mode [env_or VIEW_MODE func]
    if {$mode ni {func shift}} {
      error "views: VIEW_MODE must be func or shift, not $mode"
    }
    set sdc_copy $view_dir/${mode}_no_driver_$corner.sdc
    set source_handle [open [expr {$mode eq "func" ? $sdc_file : "$repo_dir/constraints/$mode.sdc"}]]
    set copy_handle [open $sdc_copy w]
    foreach line [split [read $source_handle] \n] {
      if {![string match "set_driving_cell*" [string trimleft $line]]} {
        puts $copy_handle $line
      }
    }
    close $source_handle
    close $copy_handle
    read_sdc $sdc_copy
    read_spef $spef
    set library [expr {$mode eq "func" ? "${design_name}_$corner" : "${design_name}_${mode}_$corner"}]
    set mode_name [expr {$mode eq "func" ? "" : " in $mode mode"}]
    set lib $view_dir/$library.lib
    write_timing_model -library_name $library -cell_name $design_name $lib
    stamp_view $lib "/* Generated by make views from $source_name at [string toupper $corner]$mode_name,\
      released to $release_dir/ by make release-views */"
    puts "views: wrote $lib"
    if {$corner eq "ss" && $mode eq "func"} {
      open_top_layers
      set lef $view_dir/$design_name.lef
      write_abstract_lef $lef
      stamp_view $lef "# Generated by make views from $source_name, released to $release_dir/ by make release-views"
      puts "views: wrote $lef"
    }
  }
  default {
    error "views: VIEW_KIND must be func, shift or model, not $view"
  }
}
