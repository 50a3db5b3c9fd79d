# ===========================================================================
# clock_report.tcl  Clock arrivals and slews of the final layout
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner and one mode a session, as sign-off times them.
set mode   $env(REPORT_MODE)
set corner $env(REPORT_CORNER)
set layout $env(REPORT_DB)
set report $env(REPORT_FILE)

read_backend_stage $layout [list $corner]
set block [ord::get_db_block]

# Parasitics are extracted from the routed metal as in the route stages.
extract_routed clocks_${mode}_$corner

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc number {value} {
  if {![string is double -strict $value]} {
    error "clock_report: no timing value ($value)"
  }
  return [format %.4f $value]
}

set out [open $report w]
puts $out "# Clock arrivals and slews of pfe, written by flow/clock_report.tcl from $layout"
puts $out "# Times in ns, derates of the SDC included; sink: pin, kind, late and early rising arrival, slew."
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "parasitics extracted rcx_patterns.rules, capacitance x[dict get $corner_cap_scale $corner]"

# Each clock from its port through the buffers and clock gates of its
# tree; the sinks are the register and macro clock pins at its ends.
set sink_count 0
set tree_count 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_report: clock $clock_name has no port of its name"
  }
  lassign [clock_network [$port getNet]] sinks pins
  puts $out "clock $clock_name period [number [get_property $clock period]]"
  foreach iterm $sinks {
    set name [pin_name $iterm]
    set kind [expr {[[$iterm getInst] isBlock] ? "macro" : "register"}]
    set pin [get_pins $name]
    puts $out [format "sink %s %s %s %s %s %s" $clock_name $name $kind \
      [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_min_rise]] \
      [number [get_property $pin slew_max]]]
    incr sink_count
  }
  set names {}
  foreach iterm $pins { lappend names [pin_name $iterm] }
  foreach name [lsort -unique $names] {
    puts $out [format "tree %s %s %s" $clock_name $name [number [get_property [get_pins $name] slew_max]]]
    incr tree_count
  }
}
puts $out "end sinks $sink_count tree $tree_count"
close $out
puts "clock_report: $mode $corner, $sink_count sinks and $tree_count tree pins written to $report"
