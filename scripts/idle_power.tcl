# Standard-cell power from a VCD window

set platform_dir $::env(PLATFORM_DIR)
set repo_dir [file dirname [file dirname [file normalize [info script]]]]

# Read the layout at the typical corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the layout, or the netlist alone without wires
if {$::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
} else {
  puts "power: no layout given, so nets carry pin loads only"
  read_verilog $::env(POWER_NETLIST)
  link_design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "ingot_rtmr"}]
}
read_sdc $repo_dir/constraints/func.sdc

# Wire loads from the placement, or extracted ones when a SPEF is given
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_DEF) ne ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Annotate the window and report
puts "power: reading $::env(POWER_VCD) at scope $::env(POWER_SCOPE)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 5

# Write each instance's power for the breakdown by unit and cell class
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
  puts "power: wrote $::env(POWER_INSTANCES)"
}
