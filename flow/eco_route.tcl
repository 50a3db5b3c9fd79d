# ===========================================================================
# eco_route.tcl  Routing of the changed nets, filler and ECO layout
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_backend_stage $backend_dir/eco_repair.odb {slow fast}
set block [ord::get_db_block]

set_dont_use $backend_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Decap and fill
# ---------------------------------------------------------------------------

# As in the base, ahead of the router, so that it sees the decap cells'
# Metal1. Gaps that no cell changed get the base's cells again.
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose
set decaps [cell_count $decap_pattern]
puts "eco_route: $decaps decap cells and [expr {[fill_count] - $decaps}] fill cells"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_limit 3600
detailed_route -output_drc $backend_dir/eco_route_drc.rpt -droute_time_limit $route_limit -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

detailed_route -check_only -output_drc $backend_dir/final_drc.rpt
set violations [count_markers $backend_dir/final_drc.rpt]
set antennas [check_antennas -report_file $backend_dir/final_antenna.rpt]
lassign [wiring_faults] wiring loops
puts "eco_route: $violations rule violations, $antennas antenna violations, $wiring wiring faults, $loops rings"

# A net named as an instance is read as that instance from a SPEF file.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
puts "eco_route: [llength $clashes] nets named as instances"

# ---------------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------------

extract_routed eco_route
puts [timing_line "eco_route: routed, extracted"]
interface_slacks "eco_route: after"
report_checks -from [get_ports pk_ready] -path_delay max -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -to [get_ports {pk_data* pk_valid}] -path_delay max -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -from [get_ports {pix_data* pix_valid pix_sof pix_eor}] -path_delay max -corner slow \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

save_backend_stage final
write_verilog $backend_dir/final.v

# The equivalence netlist drops the scan outputs, which the RTL ties low,
# after the database is saved.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $backend_dir/final_equivalence.v

if {$violations > 0 || $antennas > 0 || $wiring > 0 || [llength $clashes] > 0} {
  error "eco_route: the ECO layout is not clean"
}
