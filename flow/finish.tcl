# Fill and final database

source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/5_eco.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Fill every gap in the rows
# Plain fillers only, because the decap cells' M1 can break spacing to wires that are already routed. Each gap takes
# the fillers of its neighbours' threshold voltage.
set filler_masters {}
foreach tag $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_check_placement.rpt

# Check the wires again with the fillers in
detailed_route -check_only -output_drc $report_dir/6_final_drc.rpt -verbose 1
set markers 0
if {[file exists $report_dir/6_final_drc.rpt]} {
  set handle [open $report_dir/6_final_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "finish: $markers router DRC markers"
if {$markers > 0} {
  error "finish: $markers router DRC markers, see $report_dir/6_final_drc.rpt"
}

# Count the cells by kind, with the logic's area and its flops
set counts [dict create logic 0 flops 0 filler 0 tap 0 macro 0]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts filler
  } elseif {[$master getName] eq $tap_master} {
    dict incr counts tap
  } else {
    dict incr counts logic
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict incr counts flops
    }
  }
}
puts [format "finish: cells %s, logic area %.1f um2" $counts $logic_area]

# Save the final design and its netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $build_dir/6_final.v
puts "finish: wrote $build_dir/6_final.odb"
