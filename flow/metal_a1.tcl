# ===========================================================================
# metal_a1.tcl  Revision A1 in metal through spare cells
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_backend_stage $base_dir/final.odb {slow fast}
set block [ord::get_db_block]

set places_before [instance_places]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Spare connections
# ---------------------------------------------------------------------------

global_route -start_incremental

set touched {}
set losing {}
set opened_cells {}
set opened_nets {}
set plan [open $env(A1_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string match instance\t* $line]} continue
  lassign [split $line \t] name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal_a1: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_a1: no pin $pin on $name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend opened_cells $inst
  }
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      lappend opened_nets $changed
    }
  }
  if {$old ne "NULL"} {
    lappend touched $old
    lappend losing $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}
close $plan

set touched [lsort -unique $touched]
# A net that lost a pin is routed anew. One that only gained pins keeps its
# wires, which the router extends, so that their upper layers stay.
set opened_nets [lsort -unique $opened_nets]
foreach net [lsort -unique $losing] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_a1: [llength $touched] nets to route, [llength $opened_cells] spares and [llength $opened_nets] tie nets opened"

# The new wires stay under Metal4, so that the masks above keep the base's.
set metal_change_layers Metal1-Metal3
set limited {}
foreach net $touched {
  lappend limited [$net getName]
}
set_net_routing -layers $metal_change_layers $limited

# Every other net is held with fixed wires. Held by dont_touch alone, the
# router moved two neighbours of the ID spares to make way.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $touched $net] >= 0} continue
  $net setDoNotTouch 1
  lappend held [list $net [$net getWireType]]
  $net setWireType FIXED
}
puts "metal_a1: [llength $held] nets held"

global_route -end_incremental -congestion_report_file $backend_dir/congestion_a1.rpt

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_limit 3600
set first_nets {}
foreach net $touched { lappend first_nets [$net getName] }
detailed_route -output_drc $backend_dir/metal_a1_drc.rpt -droute_time_limit $route_limit -verbose 1 \
  -first_nets $first_nets

foreach pair $held {
  lassign $pair net type
  $net setWireType $type
  $net setDoNotTouch 0
}

# The tie nets are held again, as in the base.
foreach net $opened_nets {
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set moved 0
set resized 0
set count 0
set added {}
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $name
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
dict for {name place} [instance_places] {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} { incr moved }
}
puts "metal_a1: [llength $added] cells added ([join $added { }]), $moved moved, $resized resized"

detailed_route -check_only -output_drc $backend_dir/final_drc.rpt
set violations [count_markers $backend_dir/final_drc.rpt]
set antennas [check_antennas -report_file $backend_dir/final_antenna.rpt]
lassign [wiring_faults] wiring loops
puts "metal_a1: $violations rule violations, $antennas antenna violations, $wiring wiring faults, $loops rings"

# ---------------------------------------------------------------------------
# Timing of the changed paths
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_flow/rcx_patterns.rules -for_timing
puts [timing_line "metal_a1: routed, extracted"]
set pins {}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [pin_name $iterm] }
  }
}
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst 1e9
    foreach pin [lsort -unique $pins] {
      set path [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner]
      if {[llength $path] == 0} continue
      set slack [get_property [lindex $path 0] slack]
      if {$slack < $worst} { set worst $slack; set worst_pin $pin }
    }
    puts [format "metal_a1: changed paths, %s corner, %s: worst slack %.3f ns through %s" \
      $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $worst_pin]
  }
}
report_checks -through [get_pins -of_objects [get_nets u_axil_regs.settings_fire_n]] -path_delay min_max \
  -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

save_backend_stage final
write_verilog $backend_dir/final.v

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $backend_dir/final_equivalence.v

if {[llength $added] > 0 || $count != [dict size $masters_before] || $moved > 0 || $resized > 0} {
  error "metal_a1: a cell was added, moved or resized"
}
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "metal_a1: the A1 layout is not clean"
}
