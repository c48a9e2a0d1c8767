# Synthesis of ingot_rtmr
#
# gatesyn tools/synth.tcl top=NAME out=DIR threads=N [sdc=FILE] [param=NAME=VALUE ..] [report=DIR] [hierarchy=1] RTL_FILES..

set top ingot_rtmr
set out build/synth
set threads 4
set sdc ""
set report ""
set hierarchy 0
set params {}
set sources {}
foreach word $argv {
  if {[regexp {^(top|out|threads|sdc|report|hierarchy)=(.*)$} $word -> key value]} {
    set $key $value
  } elseif {[regexp {^param=(.*)$} $word -> value]} {
    lappend params $value
  } else {
    lappend sources $word
  }
}
if {$report eq ""} { set report $out }
file mkdir $out $report
set_thread_count $threads
puts "synth: $top, [llength $sources] files, parameters {$params}, $threads threads"

# Read the slow corner, LVT first so that flops and clock cells are LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# Bar cells the layout cannot take
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the layout can swap for an SDFH. The scan
# flops themselves are placed only by that swap, and the fractional sizes lack pin access in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers and clock cells LVT
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}

# Keep registers by name
# The RTL check of sign-off pairs registers by name, so constant and equal registers must survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart only for the trial counts
if {$hierarchy} {
  set_keep_hierarchy -all -across
}

# Read the design
set options [list -top $top]
foreach param $params { lappend options -parameter $param }
read_rtl {*}$options {*}$sources

if {$sdc ne ""} {
  read_sdc -read_dir /opt/signoff $sdc
}

# Build
file delete -force $out/stages
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/$top.v
write_register_record $report/registers.txt
report_cell_usage > $report/cells.rpt
report_design_area > $report/area.rpt
report_checks -path_count 20 > $report/timing.rpt
report_wns > $report/wns.rpt
report_results > $report/results.rpt

# Count cells, flops and area by unit
array set cells {}
array set flops {}
array set macros {}
array set area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit
  set master [get_property $cell ref_name]
  foreach table {cells flops macros area} {
    if {![info exists ${table}($unit)]} { set ${table}($unit) 0 }
  }
  if {[regexp {^fake} $master]} {
    incr macros($unit)
    continue
  }
  incr cells($unit)
  if {[regexp {^(DFF|SDF)} $master]} { incr flops($unit) }
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set channel [open $report/units.rpt w]
puts $channel [format "%-24s %8s %8s %8s %12s" unit cells flops macros area_um2]
foreach unit [lsort [array names cells]] {
  puts $channel [format "%-24s %8d %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $macros($unit) $area($unit)]
}
close $channel

puts "synth: wrote $out/$top.v"
