# Hold slack at FF by endpoint, on one extraction

# Usage: laypnr -exit -no_init -no_splash hold_endpoints.tcl, with BUILD (a build folder holding flow/6_final.odb),
# SDC, OUT, COUNT (endpoints per path group) and either SPEF or EXTRACTION=router, which prices the wires with the
# router's own extractor as the flow did up to commit 2067db6.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set library_dir $platform_dir/lib/NLDM

# Read the fast corner's cells and the macros' typical views
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_FF_nldm_211120.lib.gz INVBUF_@_FF_nldm_220122.lib.gz OA_@_FF_nldm_211120.lib.gz
                 SIMPLE_@_FF_nldm_211120.lib.gz SEQ_@_FF_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[string map [list @ $vt] $group]
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $::env(BUILD)/flow/6_final.odb
set ::clock_tree_built 1

# Read the wires on both sides of the constraints, as the flow does
proc read_wires {} {
  if {[info exists ::env(EXTRACTION)] && $::env(EXTRACTION) eq "router"} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  } else {
    read_spef $::env(SPEF)
  }
}
read_wires
read_sdc $::env(SDC)
read_wires

# Write each endpoint's worst hold slack in ps
set handle [open $::env(OUT) w]
foreach path_end [find_timing_paths -path_delay min -group_path_count $::env(COUNT) -endpoint_path_count 1 \
                    -sort_by_slack] {
  puts $handle [format "%s %.1f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
close $handle
puts "hold_endpoints: wrote $::env(OUT)"
