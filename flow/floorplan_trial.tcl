# ===========================================================================
# floorplan_trial.tcl  Global route of a placed floorplan, ideal clocks
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $env(PLACED_DB) {slow} 0
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# The capacities of the route_global stage, so that a trial's overflow
# reads as the flow's would. Congestion is kept, to be measured.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set report_file $backend_dir/trial_congestion.rpt
file delete $report_file
global_route -verbose -allow_congestion -congestion_iterations 100 -congestion_report_file $report_file
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

puts "trial: arrangement $macro_arrangement"
puts [format "trial: setup wns %.3f ns, tns %.3f ns at global route (slow corner, ideal clocks)" \
        [worst_slack -max] [total_negative_slack -max]]
report_wire_length -summary -global_route
report_checks -path_delay max -group_path_count 10 -format end

# ---------------------------------------------------------------------------
# Line-buffer buses
# ---------------------------------------------------------------------------

# Routed length of each net, from the router's own table
proc routed_lengths {nets} {
  global backend_dir
  set table $backend_dir/trial_lengths.txt
  report_wire_length -net $nets -global_route -file $table
  set lengths [dict create]
  set input [open $table]
  foreach line [split [read $input] \n] {
    lassign $line kind name length
    if {$kind ne "grt:" || ![string is double -strict $length]} continue
    dict set lengths $name $length
  }
  close $input
  return $lengths
}

proc sink_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [[$output getNet] getName] }
    }
  }
  return $nets
}

# A read bit travels from the SRAM pin to its capture flop or output mux,
# and from there on: both hops are counted. A write bit is the net into
# A_DIN alone, which every SRAM of the bank pair or column shares.
set window_x 0.0
set window_y 0.0
set window_count 0
foreach inst [$block getInsts] {
  if {![string match u_window.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set window_x [expr {$window_x + $x}]
  set window_y [expr {$window_y + $y}]
  incr window_count
}
set window_x [expr {$window_x / $window_count}]
set window_y [expr {$window_y / $window_count}]
puts [format "trial: window registers, %d cells, centred at (%.0f, %.0f) um" $window_count \
        [microns $window_x] [microns $window_y]]

set all_read 0.0
set all_write_nets {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $line_buffer_master} continue
  set read_hops {}
  set write_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      lappend read_hops [list [$net getName] [sink_nets $net]]
    } elseif {[string match A_DIN* [[$iterm getMTerm] getName]]} {
      lappend write_nets [$net getName]
    }
  }
  set nets [lsort -unique [concat [join [join $read_hops]] $write_nets]]
  set lengths [routed_lengths $nets]
  set read_lengths {}
  foreach hop $read_hops {
    lassign $hop first next
    set length [dict get $lengths $first]
    set further 0.0
    foreach other $next { set further [expr {max($further, [dict get $lengths $other])}] }
    lappend read_lengths [expr {$length + $further}]
  }
  set write_total 0.0
  foreach net [lsort -unique $write_nets] { set write_total [expr {$write_total + [dict get $lengths $net]}] }
  set read_total [tcl::mathfunc::double [expr [join $read_lengths +]]]
  set all_read [expr {$all_read + $read_total}]
  set all_write_nets [concat $all_write_nets $write_nets]
  set box [$inst getBBox]
  set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $window_x) + abs(([$box yMin] + [$box yMax]) / 2 - $window_y)}]]
  puts [format "trial: %-36s read bit worst %6.0f um, mean %5.0f um, bus %7.0f um; write bus %7.0f um; %5.0f um to the window" \
          [string map {\\ {}} [$inst getName]] [tcl::mathfunc::max {*}$read_lengths] \
          [expr {$read_total / [llength $read_lengths]}] $read_total $write_total $distance]
}
# The write nets are shared by the SRAMs, so they are summed once.
set all_write 0.0
dict for {net length} [routed_lengths [lsort -unique $all_write_nets]] {
  set all_write [expr {$all_write + $length}]
}
puts [format "trial: read buses %.0f um, write buses %.0f um, routed in all" $all_read $all_write]

# Every net driven by a line-buffer or window cell: the read data on its
# way from the SRAMs through the window registers into the summers.
set read_path {}
foreach inst [$block getInsts] {
  if {![string match u_line_buffer.* [$inst getName]] && ![string match u_window.* [$inst getName]]} continue
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend read_path [[$iterm getNet] getName] }
  }
}
set read_path [lsort -unique $read_path]
set total 0.0
set longest 0.0
dict for {net length} [routed_lengths $read_path] {
  set total [expr {$total + $length}]
  set longest [expr {max($longest, $length)}]
}
puts [format "trial: read path from line-buffer and window cells, %d nets, %.0f um routed, longest net %.0f um" \
        [llength $read_path] $total $longest]
