# Power grid

source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/1_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_strap {grid layer spec args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $spec width] \
    -spacing [dict get $spec spacing] -pitch [dict get $spec pitch] \
    -offset [dict get $spec offset] {*}$args
}

# Build the core grid up to M9, pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_strap core M5 $m5_strap
add_strap core M6 $m6_strap
add_strap core M7 $m7_strap
add_strap core M8 $m8_strap
add_strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts for the deck (the default arrays break V6 spacing and the M9 via rule).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m89_cut_pitch

# Cross the macros' M4 supply stripes with M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} \
  -halo [list $macro_halo_y $macro_halo_y $macro_halo_y $macro_halo_y] -voltage_domains CORE
add_strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Fail on any supply shape left unconnected
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/2_pdn_$net.rpt
}

write_db $build_dir/2_pdn.odb
puts "pdn: wrote $build_dir/2_pdn.odb"
