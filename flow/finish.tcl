# ===========================================================================
# finish.tcl  Filler cells, final checks and the sign-off layout
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $backend_dir/route_eco.odb {slow}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Filler
# ---------------------------------------------------------------------------

# Plain fill cells only: the decap cells break the kit's Metal1 spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} { incr fillers }
}
puts "finish: $fillers filler cells"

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

if {$violations > 0 || $antennas > 0 || $wiring > 0 || [llength $clashes] > 0} {
  error "finish: the final layout is not clean"
}
