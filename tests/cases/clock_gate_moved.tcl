# Clock tree with a misplaced gate

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

# Move the decoder gate to the core's southwest corner, across the die from the mux and the other gates
set gate [$block findInst u_gate_decoder.g_x8.u_icg]
set core [$block getCoreArea]
set x [expr {[$core xMin] + 2 * [$block getDbUnitsPerMicron]}]
set y [expr {[$core yMin] + 2 * [$block getDbUnitsPerMicron]}]
$gate setLocation $x $y
puts "clock_gate_moved: u_gate_decoder moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
write_db $::env(BAD_DB)
