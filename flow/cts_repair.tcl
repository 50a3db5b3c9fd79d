# ===========================================================================
# cts_repair.tcl  Setup and hold repair on the built clock tree
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $backend_dir/cts_tree.odb {slow fast}
set block [ord::get_db_block]

set_dont_use $backend_dont_use
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
puts [timing_line "cts_repair: with the tree"]
puts [clock_line "cts_repair: with the tree" $backend_dir/cts_tree_skew.rpt]

# ---------------------------------------------------------------------------
# Clock tree figures
# ---------------------------------------------------------------------------

# Latency and skew at each corner, and for each tap the arrival from the
# trunk, the delay of its pads and the latency of the tree below it.
proc write_clock_figures {path} {
  set out [open $path w]
  puts $out "# Clock tree figures of pfe, written by flow/cts_repair.tcl; placement-estimated parasitics,"
  puts $out "# derates of the SDC included, times in ns."
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -scenes $corner -digits 3
    puts $out "\n# corner $corner\n[utl::teeStringEnd]"
  }
  puts $out [format "%-16s %8s %8s %8s %8s %6s" tap trunk pads below latest sinks]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^\w+_tap_\d+$} $name]} continue
    set first [[ord::get_db_block] findInst "${name}_pad_0"]
    set entry [expr {$first eq "NULL" ? "$name/A" : "${name}_pad_0/A"}]
    set trunk [get_property [get_pins $entry] arrival_max_rise]
    set tap [get_property [get_pins $name/A] arrival_max_rise]
    set net [[$inst findITerm X] getNet]
    set latest [latest_sink $net]
    puts $out [format "%-16s %8.3f %8.3f %8.3f %8.3f %6d" $name $trunk [expr {$tap - $trunk}] \
      [expr {$latest - $tap}] $latest [llength [lindex [clock_network $net] 0]]]
  }
  close $out
}

# ---------------------------------------------------------------------------
# Electrical, setup at slow, hold at fast
# ---------------------------------------------------------------------------

set buffers [cell_count $buffer_pattern]
repair_design
set design_buffers [expr {[cell_count $buffer_pattern] - $buffers}]

set buffers [cell_count $buffer_pattern]
repair_timing -setup -setup_margin $setup_repair_margin {*}$tree_setup_option
set setup_buffers [expr {[cell_count $buffer_pattern] - $buffers}]

# Hold is repaired with 10 ps in hand. The last repair, on the extracted
# wires, keeps the margin that sign-off needs; every picosecond asked for
# here costs hold cells on paths that the routed wires may not need.
set hold_margin 0.01
set holds [hold_cell_count]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[hold_cell_count] - $holds}]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [timing_line "cts_repair: after repair"]
puts [clock_line "cts_repair: after repair" $backend_dir/cts_skew.rpt]
puts "cts_repair: $design_buffers buffers from electrical repair, $setup_buffers from setup repair,\
 $hold_cells hold cells"
write_clock_figures $backend_dir/cts_clocks.rpt

save_backend_stage cts
