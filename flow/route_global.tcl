# ===========================================================================
# route_global.tcl  Global routing, repair on routed wires, antennas
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $backend_dir/cts.odb {slow fast}
set block [ord::get_db_block]
if {$global_route_estimate eq "extraction_rules"} {
  set_extraction_rules_file -flow $kit_flow/rcx_patterns.rules
}

set_dont_use $backend_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Trunk wires
# ---------------------------------------------------------------------------

# The trunks run on Metal5 at twice the width and spacing, with Metal4 for
# the turns into the taps. The taps' own nets, which climb up to 600 um
# into a macro column to their first tree cells, take the same rule.
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clk|axi_clk|rd_clk)(_trunk_net_\d+|_tap_net_\d+)?$} [$net getName]]} { lappend trunk_nets [$net getName] }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers Metal4-Metal5 $trunk_nets
puts "route_global: [llength $trunk_nets] trunk and tap nets on Metal4 and Metal5"

# ---------------------------------------------------------------------------
# Shared tie nets
# ---------------------------------------------------------------------------

# A tie net shared by SRAM test pins runs along the macro's lower edge, and
# a trial routed it on Metal1 next to the macro's supply bar, under the
# wide-metal spacing (M1.e) that the router does not know. Tie nets with
# more than one pin are routed above Metal1.
set shared_ties {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 3} continue
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [string match $tie_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend shared_ties [$net getName]
    }
  }
}
set_net_routing -layers Metal2-Metal5 $shared_ties
puts "route_global: [llength $shared_ties] shared tie nets above Metal1"

# ---------------------------------------------------------------------------
# Capacity
# ---------------------------------------------------------------------------

# Pin access crowds Metal1 and Metal2 most, so they keep the largest part
# of their tracks back; Metal3 holds the channel buses and is kept half.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# No overflow is accepted: the route stops with an error, and the
# congestion report names the crowded gcells and their nets.
file delete $backend_dir/congestion.rpt
global_route -verbose -congestion_iterations 100 -congestion_report_file $backend_dir/congestion.rpt

estimate_parasitics -global_routing
puts [timing_line "route_global: routed"]

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

# The tree stage's margin, or the part's own, on globally routed wires.
set hold_margin 0.01
set buffers [cell_count $buffer_pattern]
set holds [hold_cell_count]
global_route -start_incremental

# Tree cells sized again on the routed wires, which the placement estimate
# read short on long branches (specification, section 12.4)
size_tree_cells [tree_cells] -global_routing

repair_timing -setup -setup_margin $global_route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $backend_dir/congestion.rpt
puts "route_global: [expr {[cell_count $buffer_pattern] - $buffers}] buffers and\
 [expr {[hold_cell_count] - $holds}] hold cells from repair"

estimate_parasitics -global_routing
puts [timing_line "route_global: repaired"]
puts [clock_line "route_global: repaired" $backend_dir/route_global_skew.rpt]

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

set diodes [repair_antennas sg13g2_antennanp]
puts "route_global: [llength $diodes] antenna diodes"
check_antennas -report_file $backend_dir/antenna_global.rpt

save_backend_stage route_global
