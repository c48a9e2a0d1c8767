# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir corners.tcl]

# Load one corner only, because a session with several gives the fast view the slow clock-to-output.
set corner [env_or VIEW_CORNER ss]
set view [env_or VIEW_KIND func]
read_corner_views [list $corner]
read_db $build_dir/6_final.odb
set view_dir $build_dir/views
set report_dir $build_dir/reports
file mkdir $view_dir $report_dir
source $platform_dir/setRC.tcl
set_supply_layer_rc
set spef $view_dir/6_final_$corner.spef
set ::clock_tree_built 1

switch $view {
  func - shift {
    # Time the mode on the corner's extracted wires
    # Read the constraints between two reads of the wires. The port budgets take their reference register from the
    # clock arrivals when the constraints are read, and the port loads are timed only once the wires are read again.
    if {$view eq "func"} {
      extract_to_spef $build_dir/6_final.def $spef
    }
    read_spef $spef
    read_sdc $repo_dir/constraints/$view.sdc
    read_spef $spef
    report_corner_slacks "views: $view" [list $corner] $report_dir/6_final_${view}_${corner}_slack.txt
    report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/6_final_${view}_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/6_final_${view}_${corner}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      > $report_dir/6_final_${view}_${corner}_limits.rpt
    if {$corner eq "ss"} {
      write_sdc $view_dir/6_final_$view.sdc
      puts "views: wrote $view_dir/6_final_$view.sdc"
    }
  }
  model {
    # Write the timing model from the functional constraints without port drivers
    # write_timing_model would count the driving cell into every arc from an input.
    set sdc_copy $view_dir/func_no_driver.sdc
    set source_handle [open $repo_dir/constraints/func.sdc]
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
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
    puts "views: wrote $view_dir/${design_name}_$corner.lib"
    if {$corner eq "ss"} {
      write_abstract_lef $view_dir/$design_name.lef
      puts "views: wrote $view_dir/$design_name.lef"
    }
  }
  default {
    error "views: VIEW_KIND must be func, shift or model, not $view"
  }
}
