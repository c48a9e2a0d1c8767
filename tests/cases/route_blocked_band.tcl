# Clock tree database with a band of routing obstructions across the die

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Block M6 in a 30 um band down the middle, so that nets crossing it share M2 and M4
set x [expr {([$die xMin] + [$die xMax]) / 2 - 15 * $dbu}]
foreach layer {M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x [$die yMin] [expr {$x + 30 * $dbu}] [$die yMax]
}
puts "route-bad: M6 blocked from [expr {double($x) / $dbu}] um over 30 um"
write_db $::env(BAD_DB)
