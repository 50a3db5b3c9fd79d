# ===========================================================================
# place_global.tcl  First global placement of pfe
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage power_grid
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_timing_derate -early $derate_early
set_timing_derate -late  $derate_late

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Synthesis buffers are rebuilt by repair once cells have places.
set synthesis_buffers [cell_count $buffer_pattern]
remove_buffers
set kept_buffers [cell_count $buffer_pattern]

# One buffer at each data port, so that the outside sees the same cell
# however far the logic lies. Clock ports and ports held by
# case analysis get none.
buffer_ports -inputs -outputs
set port_buffers [expr {[cell_count $buffer_pattern] - $kept_buffers}]

# Each port buffer takes its port's name, and the net between them is held,
# so that repair keeps the buffer the only cell at the pin. The ECO, which
# moves the peak bus buffers, then names them in its frozen layout by
# pattern (port_pk_*).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match $buffer_pattern [[$inst getMaster] getName]]} continue
  $inst rename "port_[regsub -all {[][]} [string map {[ _} [$bterm getName]] {}]"
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Timing-driven: the placer weights late nets and sizes and buffers twice
# on its way, so the long line-buffer buses are drawn short early.
if {$place_by_timing} {
  global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
} else {
  global_placement -density $place_density -pad_left 1 -pad_right 1
}

estimate_parasitics -placement
report_design_area
puts [format "place_global: %d synthesis buffers removed, %d port buffers added" \
        [expr {$synthesis_buffers - $kept_buffers}] $port_buffers]
puts [format "place_global: %d instances placed, of them %d buffers, %d inverters and %d tie cells" \
        [llength [$block getInsts]] [cell_count $buffer_pattern] [cell_count $inverter_pattern] [cell_count $tie_pattern]]
puts [format "place_global: setup wns %.3f ns, tns %.3f ns (slow corner, ideal clocks, before the chains)" \
        [worst_slack -max] [total_negative_slack -max]]

save_stage place_global
