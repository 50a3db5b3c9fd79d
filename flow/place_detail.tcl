# ===========================================================================
# place_detail.tcl  Electrical and setup repair, legal placement of pfe
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] ties.tcl]

# The constraints are read here, after the stitch, so that the scan outputs
# have their drivers and keep their output delays.
read_stage scan_stitch
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_timing_derate -early $derate_early
set_timing_derate -late  $derate_late

# Reset trees, which repair then leaves
build_reset_trees

# Instances, buffers, inverters and tie cells after each step.
set counts {}
proc count_cells {step} {
  global counts buffer_pattern inverter_pattern tie_pattern
  lappend counts [list $step [llength [[ord::get_db_block] getInsts]] \
    [cell_count $buffer_pattern] [cell_count $inverter_pattern] [cell_count $tie_pattern]]
}
count_cells stitched

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Slew, capacitance and the kit's fanout of 8. scan_en and test_mode are
# held by case analysis and would keep all their loads, so their nets are
# buffered too.
estimate_parasitics -placement
repair_design -case_ports
count_cells repair_design

detailed_placement
count_cells legalized

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

# Under a clock plan, each clock gate stands where the planned tree puts
# it, each clock pin takes the arrival that the trees are predicted to give,
# and repair keeps the tree stage's margin in hand, so that the tree stage
# finds nothing to repair. Without one, clocks are ideal and repair aims at
# zero slack.
if {$clock_prediction eq "trial_tree"} {
  source [file join [file dirname [info script]] clock_plan_procs.tcl]
  puts "place_detail: [place_planned_gates $flow_dir/clock_tree_plan.tsv] clock gates moved to their planned places"
  detailed_placement
  apply_clock_plan $flow_dir/clock_plan.tsv
  set placement_margin $setup_repair_margin
  puts [format "place_detail: setup margin %.3f ns, the tree stage's" $placement_margin]
}

estimate_parasitics -placement
puts [format "place_detail: before setup repair, wns %.3f ns, tns %.3f ns" \
        [worst_slack -max] [total_negative_slack -max]]
if {$clock_prediction eq "trial_tree"} {
  if {$spend_slack} { set_opt_config -spend_slack 1 }
  repair_timing -setup -setup_margin $placement_margin
} else {
  repair_timing -setup
}
count_cells repair_timing

share_tie_cells
count_cells shared_ties

detailed_placement
optimize_mirroring
check_placement -verbose
count_cells placed

estimate_parasitics -placement
puts [format "place_detail: after setup repair, wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# New buffers take their supply pins from the same rules.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies > 0} {
  error "place_detail: $open_supplies supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Cell counts
# ---------------------------------------------------------------------------

set scan_enable_net [[$block findBTerm scan_en] getNet]
puts "place_detail: scan_en drives [llength [$scan_enable_net getITerms]] pins at the port"

set table [open $flow_dir/cells.txt w]
puts $table "# Cell counts of pfe after each step of flow/place_detail.tcl"
puts $table [format "%-16s %10s %10s %10s %10s" step instances buffers inverters ties]
foreach entry $counts {
  puts $table [format "%-16s %10d %10d %10d %10d" {*}$entry]
}
close $table

set first  [lindex $counts 0]
set design [lindex $counts 1]
set legal  [lindex $counts 2]
set timing [lindex $counts 3]
set last   [lindex $counts end]
puts [format "place_detail: %d instances placed, of them %d buffers, %d inverters and %d tie cells" \
        {*}[lrange $last 1 end]]
puts [format "place_detail: repair_design added %d buffers and %d tie cells, repair_timing %+d buffers" \
        [expr {[lindex $design 2] - [lindex $first 2]}] [expr {[lindex $design 4] - [lindex $first 4]}] \
        [expr {[lindex $timing 2] - [lindex $legal 2]}]]

report_design_area
save_stage place_detail

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The equivalence netlist drops the scan outputs, which the RTL ties low.
# Their output delays go with them (STA-3470), after the database is saved.
write_verilog $flow_dir/pfe.v
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $flow_dir/pfe_equivalence.v
