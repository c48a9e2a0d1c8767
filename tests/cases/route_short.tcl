# Routed design with a stray M4 bar across the signal wires

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

# Draw the bar on a net of its own, 2 um long
set net [odb::dbNet_create $block STRAY_BAR]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
set layer [[$block getTech] findLayer M4]
odb::dbSBox_create $wire $layer $x $y [expr {$x + 2 * $dbu}] [expr {$y + 24 * $dbu / 1000}] STRIPE
puts "route-bad: stray M4 bar at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
write_db $::env(BAD_DB)
