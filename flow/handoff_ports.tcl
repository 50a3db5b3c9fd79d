# ===========================================================================
# handoff_ports.tcl  Worst slack at each port of pfe
# ===========================================================================

proc port_worst {direction port delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list none .]
  }
  set path [lindex $paths 0]
  set far [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
  return [list [format %.6f [get_property $path slack]] [get_full_name $far]]
}

# One line a port and check, clock ports left out, then one a pair of
# clocks and check for the clock pairs given.
proc write_port_slacks {report corner {clock_pairs {}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports [get_name $clock]
  }
  set out [open $report w]
  puts $out "corner\t$corner"
  foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      foreach {check delay} {setup max hold min} {
        lassign [port_worst $direction $port $delay] slack far
        puts $out [join [list port $name $direction $check $slack $far] \t]
      }
    }
  }
  foreach {from to} $clock_pairs {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.6f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $out [join [list clocks $from $to $check $slack] \t]
    }
  }
  puts $out "end"
  close $out
}
