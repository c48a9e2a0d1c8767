# Standard-cell power from a SAIF window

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
read_def $::env(POWER_DEF)
read_sdc $repo_dir/constraints/func.sdc

# Wire loads from the placement, or extracted ones when a SPEF is given
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Annotate the window and report
puts "power: reading $::env(POWER_SAIF) at scope $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
