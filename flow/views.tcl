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
    read_sdc $repo_dir/constraints/$view.sdc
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
    set source_handle [open $repo_dir/constraints/$mode.sdc]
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
