# Functional ECO: fill and final database

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
read_views
read_db $build_dir/7_repair.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Fill the gaps again as release 1.0 does
# The fillers came out for legalization, so every gap gets new ones, named by row and site as in 1.0.
set filler_masters {}
foreach tag $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $report_dir/8_final_check_placement.rpt

# Check the wires with the fillers in
detailed_route -check_only -output_drc $report_dir/8_final_drc.rpt -verbose 1
set markers 0
if {[file exists $report_dir/8_final_drc.rpt]} {
  set handle [open $report_dir/8_final_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "finish: $markers router DRC markers"
if {$markers > 0} {
  error "finish: $markers router DRC markers, see $report_dir/8_final_drc.rpt"
}

# Count the cells by kind, and the cells that the ECO added
set counts [dict create logic 0 flops 0 filler 0 tap 0 macro 0]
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
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict incr counts flops
    }
  }
}
set added 0
foreach step {cells func shift} {
  set handle [open $build_dir/eco_added_$step.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set added [expr {$added + [llength [lsearch -all -inline -not $lines {}]]}]
}
puts "finish: cells $counts, $added added by the ECO"

# Save the final design and its netlist
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $build_dir/8_final.v
puts "finish: wrote $build_dir/8_final.odb"
