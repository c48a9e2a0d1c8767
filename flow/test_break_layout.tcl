# Broken layout for the flow's own checks

source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/2_scan.odb
set block [ord::get_db_block]

# Turn one SRAM on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "break_layout: [$inst getName] turned to R90"
    break
  }
}

# Leave a VDD strap piece that joins nothing
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set layer [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
odb::dbSBox_create $swire $layer [expr {10 * $dbu}] [expr {20 * $dbu}] [expr {int(10.544 * $dbu)}] [expr {30 * $dbu}] STRIPE
puts "break_layout: floating VDD strap on M7 at (10, 20)"

set bad_dir [env_or BAD_DIR $build_dir/bad]
file mkdir $bad_dir
write_db $bad_dir/2_scan.odb
puts "break_layout: wrote $bad_dir/2_scan.odb"
