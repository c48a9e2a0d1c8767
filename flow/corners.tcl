# Timing corners after the clock tree

# The slow corner (SS) sets setup and the fast corner (FF) sets hold, and the typical corner (TT) serves the hand-off
# views. The SRAM views are typical only and serve every corner, widened by the derates in the constraints.
proc corner_libs {corner} {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_*_@_nldm_211120.lib.gz INVBUF_*_@_nldm_220122.lib.gz OA_*_@_nldm_211120.lib.gz
                   SIMPLE_*_@_nldm_211120.lib.gz SEQ_*_@_nldm_220123.lib} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt @ $tag] $group]
    }
  }
  return [concat $libs $::macro_libs]
}

proc read_corner_views {corners} {
  define_corners {*}$corners
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero.
proc set_supply_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Summarize setup and hold by clock and corner, one line each, into the log and a file
proc report_corner_slacks {stage corners file} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set handle [open $file w]
  foreach corner $corners {
    foreach check {max min} {
      set side [dict get {max setup min hold} $check]
      foreach clock [lsort $clocks] {
        set worst ""
        set total 0.0
        set count 0
        foreach path_end [find_timing_paths -path_delay $check -path_group $clock -scenes $corner \
                            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
          set slack [$path_end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          set total [expr {$total + $slack}]
          incr count
        }
        if {$worst eq ""} {
          set path_end [lindex [find_timing_paths -path_delay $check -path_group $clock -scenes $corner] 0]
          set worst [expr {$path_end eq "" ? "" : [$path_end slack]}]
        }
        set worst_text [expr {$worst eq "" ? "untimed" : [format %.1f [sta::time_sta_ui $worst]]}]
        set line [format "%s: %-2s %-5s %-9s WNS %9s ps  TNS %10.1f ps  failing %d" $stage $corner $side $clock \
                    $worst_text [sta::time_sta_ui $total] $count]
        puts $line
        puts $handle $line
      }
      set path_end ""
      foreach group_end [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
        if {$path_end eq "" || [$group_end slack] < [$path_end slack]} {
          set path_end $group_end
        }
      }
      if {$path_end ne ""} {
        set line [format "%s: %-2s %-5s %-9s WNS %9.1f ps  %s" $stage $corner $side all \
                    [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
        puts $line
        puts $handle $line
      }
    }
  }
  close $handle
}

# Extract a routed DEF into a SPEF in a session of the open tools
# The router's own extractor read the deinterleave SRAM write data 9.1 ps easier on hold at FF than the sign-off
# extraction, which is this one (run extract_01). Its output is printed only on a failure.
proc extract_to_spef {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set log [file rootname $spef]_extract.log
  file delete -force $spef
  if {[catch {exec [env_or OPENROAD openroad] -no_splash -no_init -exit -threads 1 $::flow_dir/extract.tcl > $log 2>@1}]
      || ![file exists $spef]} {
    error "extraction of $def failed, see $log"
  }
  puts "extracted $def into $spef"
}
