# ===========================================================================
# eco_repair.tcl  Port buffers moved and the long peak nets repaired
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_backend_stage $backend_dir/eco_pins.odb {slow fast}
set block [ord::get_db_block]

set_dont_use $backend_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

set places_before [instance_places]
set nets_before [net_signatures]

# ---------------------------------------------------------------------------
# Room for the new cells
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Port buffers beside the new pins
# ---------------------------------------------------------------------------

# Each moved port keeps its own buffer (a delay cell where hold repair
# swapped one in), which moves from the south edge to
# the first row inside the east edge, level with its pin. Legalization
# below finds the free site nearest to that place.
set core [$block getCoreArea]
set port_buffers {}
foreach port [get_ports $moved_ports] {
  set bterm [$block findBTerm [get_full_name $port]]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "eco_repair: port [$bterm getName] drives or is driven by [llength $iterms] cells, not its buffer alone"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match $buffer_pattern $master] && ![string match sg13g2_dlygate* $master]} {
    error "eco_repair: port [$bterm getName] has no buffer but [$inst getName]"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $y
  lappend port_buffers $inst
}
puts "eco_repair: [llength $port_buffers] port buffers moved to the east edge"

# ---------------------------------------------------------------------------
# Repair of the new nets
# ---------------------------------------------------------------------------

# Repair may only touch the nets that the moves changed and the cells on
# them: every other net and cell is held untouched for its length, since
# the base met every limit on it.
set moved_nets {}
dict for {name terms} [net_signatures] {
  if {[dict get $nets_before $name] ne $terms} { lappend moved_nets [$block findNet $name] }
}
set repair_cells {}
foreach net $moved_nets {
  foreach iterm [$net getITerms] { lappend repair_cells [$iterm getInst] }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $moved_nets $net] >= 0} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [lsearch -exact $repair_cells $inst] >= 0} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
puts "eco_repair: [llength $moved_nets] nets and [llength [lsort -unique $repair_cells]] cells open to repair"

# Every cell of the base is locked while placement legalizes the moved and
# new ones, so only those can move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $port_buffers $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

estimate_parasitics -placement
puts [timing_line "eco_repair: pins and port buffers moved, placement parasitics"]
interface_slacks "eco_repair: before repair"

set buffers [cell_count $buffer_pattern]
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.0
}
detailed_placement
check_placement -verbose
puts "eco_repair: [expr {[cell_count $buffer_pattern] - $buffers}] buffers from repair"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach object $held {
  $object setDoNotTouch 0
}

estimate_parasitics -placement
puts [timing_line "eco_repair: repaired, placement parasitics"]
interface_slacks "eco_repair: after repair"

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------

# A net whose cells or pins changed or moved loses its wires, so that the
# router draws it again from its new guides.
set nets_after [net_signatures]
set rerouted 0
dict for {name terms} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_repair: $rerouted nets to route"

global_route -end_incremental -congestion_report_file $backend_dir/congestion_eco.rpt

# ---------------------------------------------------------------------------
# Change count
# ---------------------------------------------------------------------------

set places_after [instance_places]
set counts [dict create added 0 removed 0 resized 0 moved 0 fillers_removed 0]
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    dict incr counts [expr {[is_filler [lindex $place 0]] ? "fillers_removed" : "removed"}]
    continue
  }
  set now [dict get $places_after $name]
  if {[lindex $now 0] ne [lindex $place 0]} { dict incr counts resized }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} { dict incr counts moved }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} { dict incr counts added }
}
puts "eco_repair: cells [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]"

save_backend_stage eco_repair
