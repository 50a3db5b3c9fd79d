# ===========================================================================
# finish.tcl  Filler cells, final checks and the sign-off layout
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $backend_dir/route_eco.odb {slow}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Decap and fill cells were placed ahead of detailed routing. A second
# fill finds any site left free.
check_placement -verbose
set decaps [cell_count $decap_pattern]
set fill [fill_count]
filler_placement -prefix UNFILLED_ $fill_cells
set unfilled [expr {[fill_count] - $fill}]
puts "finish: $decaps decap cells, [expr {$fill - $decaps}] fill cells, $unfilled gaps left unfilled"
if {$unfilled > 0} {
  error "finish: $unfilled gaps were left without fill"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

detailed_route -check_only -output_drc $backend_dir/final_drc.rpt
set violations [count_markers $backend_dir/final_drc.rpt]
set antennas [check_antennas -report_file $backend_dir/final_antenna.rpt]
lassign [wiring_faults] wiring loops
puts "finish: $violations rule violations, $antennas antenna violations, $wiring wiring faults, $loops rings"

# A net named as an instance is read as that instance from a SPEF file.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
puts "finish: [llength $clashes] nets named as instances"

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

if {$violations > 0 || $antennas > 0 || $wiring > 0 || $loops > 0 || [llength $clashes] > 0} {
  error "finish: the final layout is not clean"
}
