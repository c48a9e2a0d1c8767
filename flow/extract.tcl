# Extraction of the routed wires

source [file join [file dirname [info script]] settings.tcl]

read_views
read_def [env_or EXTRACT_DEF $build_dir/6_final.def]

# Give each cut layer the platform's resistance per cut
# The technology LEF has none, so without this every via would be priced at zero ohms.
set rc_script [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_script] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_script
if {$cuts == 0} {
  error "extract: no cut resistance found in $platform_dir/setRC.tcl"
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [env_or EXTRACT_SPEF $build_dir/6_final.spef]
