# Layout settings by stage

# Paths
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_name [env_or DESIGN_TOP ingot_rtmr]
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set build_dir [env_or BUILD_DIR $repo_dir/build/flow]
set synth_netlist [env_or SYNTH_NETLIST $repo_dir/build/synth/$design_name.v]
set sdc_file [env_or SDC_FILE $repo_dir/constraints/func.sdc]
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
file mkdir $build_dir

# Threads
set_thread_count [env_or THREADS 4]

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# The slow corner (SS, 0.63 V, 100 C) sets setup; the SRAM views are typical only.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz
                 OA_*_SS_nldm_211120.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz
                 SEQ_*_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
  }
}

# Cells kept out of repair: weak drives, DFFHQx4 (no scan twin) and the clock gates
# Flops stay LVT because the clock plan assumes LVT clock-to-output, so repair may not trade them to RVT or SLVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*
                    SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Floorplan
# The outline is fixed at RTL freeze (commit 19b172d), where the netlist filled 52% of its core.
set die_outline_width 260.064
set die_outline_height 173.340
set start_utilization 0.52
set core_margin 0.54
set west_strip_width 70.0
set macro_channel 10.0
set macro_back_gap 2.16
set east_clearance 20.0
set regfile_back_gap 2.16
set macro_halo_x 5.0
set macro_halo_y 2.0
set tap_distance 25

# Pins
set pin_layer_hor M4
set pin_layer_ver M5
set pin_corner_keepout 2.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}

# Bumps and top straps
# The chip's VDD and VSS bumps each stand on a 50 um square pitch, VSS half a pitch off VDD in both directions. The
# M8 and M9 straps run at a seventh of that pitch, the densest at which half a bump pitch is an odd number of half
# strap pitches, at the widest that M8 and M9 allow. They are offset so that every bump lands on a crossing of its
# own net's M8 and M9 straps.
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {VDD {17.5 25.0} VSS {42.5 50.0}}
set top_strap_width 2.0
set top_strap_pitch [expr {$bump_pitch / 7.0}]
set top_strap_spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]
lassign [dict get $bump_origin VSS] vss_bump_x vss_bump_y
set m8_strap [list width $top_strap_width spacing $top_strap_spacing pitch $top_strap_pitch \
  offset [expr {fmod($vss_bump_y - $core_margin, $top_strap_pitch)}]]
set m9_strap [list width $top_strap_width spacing $top_strap_spacing pitch $top_strap_pitch \
  offset [expr {fmod($vss_bump_x - $core_margin, $top_strap_pitch)}]]
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
set m67_cut_pitch 0.078
set m89_cut_pitch 0.114

# Scan
set scan_keep_patterns {*u_sync* *reset_sync* *rst_sync*}
set scan_enable_port scan_en

# Placement
set place_density 0.62
set clock_wire_layer M5
set place_repair_setup 0

# Routing
# Share of each layer's capacity that global routing leaves to the detailed router
set route_layer_adjustment {M2 0.40 M3 0.30 M4-M7 0.20}

# Clock tree
# The core_clk trunk's routing rule on M6 and M7, as create_ndr options
set trunk_rule {-width {M6:M7 *2} -spacing {M6:M7 *2}}
# Bands of each TX FIFO entry's flops, each with its own copy of the entry's clock gate
set tx_entry_bands 4
# Latest arrival at the far pair of regional gates that the trunk may give, at the tree stage (ps)
set trunk_arrival_budget 110.0

# Settings of a derivative, which take the place of those above
set flow_variant [env_or FLOW_VARIANT ""]
if {$flow_variant ne ""} {
  source $flow_dir/settings_$flow_variant.tcl
}
