# ===========================================================================
# route_detail.tcl  Detailed routing and its rule check
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $backend_dir/route_global.odb {slow fast}
set block [ord::get_db_block]

set_dont_use $backend_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Decap and fill
# ---------------------------------------------------------------------------

# The decap cells' supply shapes cover much of their Metal1, so they are
# placed before the router draws any wire beside them.
filler_placement -prefix FILLER_ $fill_cells
global_connect
puts "route_detail: [cell_count $decap_pattern] decap cells and [expr {[fill_count] - [cell_count $decap_pattern]}] fill cells"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# A route that has not closed within the hour is stopped with its
# violations left, and the stage fails on them below.
set route_limit 3600
detailed_route -output_drc $backend_dir/route_drc.rpt -droute_time_limit $route_limit -verbose 1

detailed_route -check_only -output_drc $backend_dir/route_drc.rpt
set violations [count_markers $backend_dir/route_drc.rpt]
set antennas [check_antennas -report_file $backend_dir/antenna_detail.rpt]

# Antenna and rule repair rounds
# Detailed routing can pile long Metal4 runs onto a gate that global
# routing had kept short, most of all on D0's upright SRAM stacks. Diodes
# then need free sites, so the fill leaves and comes back around them,
# and the router goes on from its own wires.
set route_rounds 0
while {($violations > 0 || $antennas > 0) && $route_rounds < 3} {
  incr route_rounds
  if {$antennas > 0} {
    remove_fillers
    set diodes [repair_antennas sg13g2_antennanp]
    filler_placement -prefix FILLER_ $fill_cells
    global_connect
    puts "route_detail: round $route_rounds, [llength $diodes] antenna diodes"
  }
  detailed_route -output_drc $backend_dir/route_drc.rpt -droute_time_limit $route_limit -verbose 1
  detailed_route -check_only -output_drc $backend_dir/route_drc.rpt
  set violations [count_markers $backend_dir/route_drc.rpt]
  set antennas [check_antennas -report_file $backend_dir/antenna_detail.rpt]
  puts "route_detail: round $route_rounds, $violations rule violations, $antennas antenna violations"
}
lassign [wiring_faults] wiring loops
puts "route_detail: $violations rule violations, $antennas antenna violations, $wiring wiring faults, $loops rings"

# Timing on the extracted wires
extract_routed route_detail
puts [timing_line "route_detail: routed, extracted"]

save_backend_stage route_detail

if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "route_detail: the routed layout is not clean"
}
