# ===========================================================================
# eco_pins.tcl  Peak bus pins moved to the east edge
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# ---------------------------------------------------------------------------
# Base layout at the ECO budgets
# ---------------------------------------------------------------------------

# On the sign-off extraction of the base, so that the figures before the
# ECO are those that sign-off read. The SDC comes after the parasitics,
# since its port budgets count from the mean clock arrival that they give.
set ::clock_tree_built 1
read_corners {slow fast}
read_db $base_dir/final.odb
read_spef -corner slow $env(BASE_SPEF_SLOW)
read_spef -corner fast $env(BASE_SPEF_FAST)
read_constraints
set_wire_values
set block [ord::get_db_block]

puts [timing_line "eco_pins: base layout, ECO budgets"]
interface_slacks "eco_pins: before"
report_checks -from [get_ports pk_ready] -path_delay max -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -to [get_ports {pk_data* pk_valid}] -path_delay max -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -from [get_ports {pix_data* pix_valid pix_sof pix_eor}] -path_delay max -corner slow \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3

# ---------------------------------------------------------------------------
# East edge below the line-buffer column
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

set column_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $line_buffer_master} continue
  set box [$inst getBBox]
  if {[$box xMin] > $die_middle} {
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
  }
}
set column_bottom [expr {$column_bottom - [dbu $line_buffer_halo]}]

# The west pins give the edge pins' layer and shape: a Metal3 box reaching
# in from the die edge, one track apart.
set reference [lindex [[$block findBTerm clk] getBPins] 0]
set reference_box [lindex [$reference getBoxes] 0]
set pin_layer  [$reference_box getTechLayer]
set pin_depth  [expr {[$reference_box xMax] - [$reference_box xMin]}]
set pin_width  [expr {[$reference_box yMax] - [$reference_box yMin]}]
if {[$pin_layer getName] ne $pin_hor_layer} {
  error "eco_pins: the west pins are on [$pin_layer getName], not $pin_hor_layer"
}
set pitch [dbu $track_y_pitch]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The base's order, counterclockwise: west to east on the south edge gives
# south to north on the east edge. The group starts 10 um above the core's
# lower edge, as on the west edge, the nearest place to the output stage.
set names {}
foreach pattern {pk_data* pk_valid pk_ready} {
  set group {}
  foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
  lappend names {*}[lsort -dictionary $group]
}

set y [expr {int(ceil(double([$core yMin] + [dbu 10.0]) / $pitch)) * $pitch}]
set last [expr {$y + ([llength $names] - 1) * $pitch + $pin_width / 2}]
if {$last > $column_bottom} {
  error [format "eco_pins: %d pins reach %.2f um, above the column's halo at %.2f um" \
           [llength $names] [microns $last] [microns $column_bottom]]
}

foreach name $names {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer [expr {[$die xMax] - $pin_depth}] [expr {$y - $pin_width / 2}] \
    [$die xMax] [expr {$y + $pin_width / 2}]
  $bpin setPlacementStatus PLACED
  set y [expr {$y + $pitch}]
}
puts [format "eco_pins: %d pins on the east edge on %s, from %s at %.2f um to %s at %.2f um; column halo at %.2f um" \
        [llength $names] [$pin_layer getName] [lindex $names 0] \
        [microns [expr {$last - ([llength $names] - 1) * $pitch - $pin_width / 2}]] \
        [lindex $names end] [microns [expr {$last - $pin_width / 2}]] [microns $column_bottom]]

save_backend_stage eco_pins
