# ===========================================================================
# route_eco.tcl  Setup and hold repair on the routed database
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $backend_dir/route_detail.odb {slow fast}
set block [ord::get_db_block]

set_dont_use $backend_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------------

extract_routed route_eco
puts [timing_line "route_eco: routed, before"]

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# The extraction matches sign-off's, and the flow's worst slacks have
# stayed within 15 ps of sign-off's, so repair keeps 35 ps in hand, above
# the 30 ps that the specification allows between the two. Setup keeps its
# own slack: repair may not spend it.
set hold_margin 0.035
set holds [hold_cell_count]

# The fill leaves no free site, so it is taken out for the repair and put
# back, unchanged wherever no cell was added, before the new wires.
remove_fillers
global_route -start_incremental
set hold_setup_margin 0.2
# Setup repair on the routed layout sizes a few cells at a time, each
# timed, so that few nets need new wires.
if {$routed_setup_margin ne ""} {
  set buffers [cell_count $buffer_pattern]
  repair_timing -setup -setup_margin $routed_setup_margin -few_cells
  puts "route_eco: [expr {[cell_count $buffer_pattern] - $buffers}] buffers from setup repair"
  set hold_setup_margin $routed_setup_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $backend_dir/congestion_eco.rpt
puts "route_eco: [expr {[hold_cell_count] - $holds}] hold cells from repair"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

set route_limit 3600
detailed_route -output_drc $backend_dir/route_eco_drc.rpt -droute_time_limit $route_limit -verbose 1

detailed_route -check_only -output_drc $backend_dir/route_eco_drc.rpt
set violations [count_markers $backend_dir/route_eco_drc.rpt]
set antennas [check_antennas -report_file $backend_dir/antenna_eco.rpt]
lassign [wiring_faults] wiring loops
puts "route_eco: $violations rule violations, $antennas antenna violations, $wiring wiring faults, $loops rings"

# ---------------------------------------------------------------------------
# Rings of wire
# ---------------------------------------------------------------------------

# The router can close a ring of wire on Metal1 between two access points
# of one pin (A1's base kept one on a clock leaf), and draws it again the
# same way. Such a net loses its wires and is routed again above Metal1,
# which its pins reach by vias.
set ringed [ringed_nets]
if {[llength $ringed] > 0} {
  puts "route_eco: routing again above Metal1 [join $ringed {, }]"
  set_net_routing -layers Metal2-Metal5 $ringed
  global_route -start_incremental
  foreach name $ringed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $backend_dir/congestion_rings.rpt
  detailed_route -output_drc $backend_dir/route_eco_drc.rpt -droute_time_limit $route_limit -verbose 1
  detailed_route -check_only -output_drc $backend_dir/route_eco_drc.rpt
  set violations [count_markers $backend_dir/route_eco_drc.rpt]
  set antennas [check_antennas -report_file $backend_dir/antenna_eco.rpt]
  lassign [wiring_faults] wiring loops
  puts "route_eco: $violations rule violations, $antennas antenna violations, $wiring wiring faults, $loops rings"
}

extract_routed route_eco
puts [timing_line "route_eco: routed, after"]

save_backend_stage route_eco

if {$violations > 0 || $antennas > 0 || $wiring > 0 || $loops > 0} {
  error "route_eco: the routed layout is not clean"
}
