# ===========================================================================
# clock_compare.tcl  Clock plan against the arrivals of a built tree
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# A stage's layout (COMPARE_DB) at the slow corner, with its wires
# extracted when it is routed (COMPARE_ROUTED 1) and estimated from the
# placement otherwise. For the worst setup paths (COMPARE_PATHS) the
# report gives the plan's nominal arrivals at the launch and capture clock
# pins (COMPARE_PLAN) against those of the layout, and the skew between
# them, launch less capture.
set layout  $env(COMPARE_DB)
set routed  $env(COMPARE_ROUTED)
set report  $env(COMPARE_FILE)
set count   $env(COMPARE_PATHS)
set plan_path $env(COMPARE_PLAN)

read_backend_stage $layout {slow}
set block [ord::get_db_block]
if {$routed} {
  extract_routed compare
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Plan by instance
# ---------------------------------------------------------------------------

set planned [dict create]
set file [open $plan_path]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "clock\t*" $line] || $line eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 9} { error "clock_compare: $plan_path: a line of [llength $fields] fields: $line" }
  lassign $fields clock tap repeater branch feed tap_arrival kind pin arrival
  # The plan writes the layout's names, with brackets escaped. A two-port
  # SRAM has a clock pin for each clock.
  dict set planned [string map {\\ {}} [file dirname $pin]] $clock [list $pin $arrival]
}
close $file

# ---------------------------------------------------------------------------
# Worst paths, with the SDC's derates
# ---------------------------------------------------------------------------

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects [get_pins $pin]]]
}

set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  # Paths from and to ports have no clock pin of a tree at that end.
  if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} continue
  set launch_clock  [get_name [get_property $path startpoint_clock]]
  set capture_clock [get_name [get_property $path endpoint_clock]]
  lappend ends [list [get_property $path slack] [instance_of $start] $launch_clock [instance_of $end] $capture_clock]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} { error "clock_compare: no register-to-register setup path in $layout" }

# ---------------------------------------------------------------------------
# Nominal arrivals
# ---------------------------------------------------------------------------

set_timing_derate -early 1.0
set_timing_derate -late  1.0

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} { error "clock_compare: no clock arrival at $pin" }
  return $value
}

set out [open $report w]
puts $out "# Clock plan against $layout, written by flow/clock_compare.tcl; slow corner, nominal rising"
puts $out "# arrivals in ns, [expr {$routed ? {extracted wires} : {placement-estimated wires}}]; slack with the SDC's derates."
puts $out [join {slack launch capture plan_launch layout_launch plan_capture layout_capture plan_skew layout_skew} "\t"]

set missing 0
set errors {}
set skew_errors {}
foreach entry $ends {
  lassign $entry slack launch launch_clock capture capture_clock
  if {![dict exists $planned $launch $launch_clock] || ![dict exists $planned $capture $capture_clock]} {
    incr missing
    continue
  }
  lassign [dict get $planned $launch $launch_clock] launch_pin plan_launch
  lassign [dict get $planned $capture $capture_clock] capture_pin plan_capture
  set layout_launch [arrival $launch_pin]
  set layout_capture [arrival $capture_pin]
  set plan_skew [expr {$plan_launch - $plan_capture}]
  set layout_skew [expr {$layout_launch - $layout_capture}]
  lappend errors [expr {$layout_launch - $plan_launch}] [expr {$layout_capture - $plan_capture}]
  lappend skew_errors [expr {$layout_skew - $plan_skew}]
  puts $out [format "%.3f\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%+.3f\t%+.3f" $slack $launch_pin $capture_pin \
    $plan_launch $layout_launch $plan_capture $layout_capture $plan_skew $layout_skew]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  return [format "mean %+.3f, least %+.3f, most %+.3f ns over %d" [expr {$sum / $n}] \
    [lindex $sorted 0] [lindex $sorted end] $n]
}
set compared [llength $skew_errors]
if {$compared == 0} { error "clock_compare: none of the worst paths has both clock pins in the plan" }
puts $out "# arrival, layout less plan: [summary $errors]"
puts $out "# skew, layout less plan: [summary $skew_errors]"
puts $out "# paths whose clock pins the plan lacks: $missing"
close $out
puts "clock_compare: arrival, layout less plan: [summary $errors]"
puts "clock_compare: skew, layout less plan: [summary $skew_errors]"
puts "clock_compare: $compared paths compared, $missing without both clock pins in the plan"
