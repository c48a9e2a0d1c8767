# Port budgets of a mode

# Read the port budgets and the held ports out of a mode's constraints
# The constraints run in a scratch interpreter whose commands only record, so the budgets are stated once.
proc port_budgets {sdc} {
  set scratch [interp create]
  $scratch eval {
    set budgets {}
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {names} { return $names }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      lappend ::budgets clock [list [lindex $args [expr {[lsearch $args -name] + 1}]] \
        [lindex $args [expr {[lsearch $args -period] + 1}]] [lindex $args end]]
    }
    proc set_driving_cell {args} {
      lappend ::budgets driver [list [lindex $args [expr {[lsearch $args -lib_cell] + 1}]] \
        [lindex $args [expr {[lsearch $args -pin] + 1}]]]
    }
    proc set_load {value args} {
      lappend ::budgets load $value
    }
    proc set_case_analysis {value ports} {
      lappend ::budgets case [list $value $ports]
    }
    proc set_clock_uncertainty {args} {
      lappend ::budgets uncertainty [list [lindex $args end] [lindex $args 0] [lindex $args 1]]
    }
    foreach command {set_input_delay set_output_delay} {
      proc $command {args} [format {
        lappend ::budgets %s [list [lindex $args [expr {[lsearch $args -clock] + 1}]] \
          [expr {"-min" in $args ? "min" : "max"}] [lindex $args end-1] [lindex $args end]]
      } $command]
    }
  }
  set handle [open $sdc]
  $scratch eval [read $handle]
  close $handle
  set budgets [$scratch eval {set budgets}]
  interp delete $scratch
  return $budgets
}
