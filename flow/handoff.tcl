# ===========================================================================
# handoff.tcl  Integration views of the routed pfe block
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner    $env(HANDOFF_CORNER)
set layout    $env(HANDOFF_DB)
set out_dir   $env(HANDOFF_DIR)
set views     [expr {[info exists env(HANDOFF_VIEWS)] && $env(HANDOFF_VIEWS)}]

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output. The SDC read here has no set_driving_cell,
# which would add the driver's delay to every arc of the clock ports.
if {!$views} {
  read_backend_stage $layout [list $corner]
  read_spef $env(HANDOFF_SPEF)
  puts [timing_line $corner]
  write_timing_model -corner $corner -library_name pfe_$corner -cell_name $design $out_dir/pfe_$corner.lib
  puts "handoff: $corner timing model written"
  exit
}

# ---------------------------------------------------------------------------
# Abstract, netlist and constraints
# ---------------------------------------------------------------------------

# Read with the tree not yet counted, so that the port budgets are written
# against the clocks alone and name no register inside the block.
read_backend_stage $layout [list $corner] 0
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $out_dir/pfe.lef
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out_dir/pfe.v
write_sdc -digits 4 $out_dir/pfe.sdc

# ---------------------------------------------------------------------------
# Pin table
# ---------------------------------------------------------------------------

# Signal pins only, ordered by edge and then along it.
set die [$block getDieArea]
set rows {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set bpins [$port getBPins]
  if {[llength $bpins] != 1} {
    error "handoff: port [$port getName] has [llength $bpins] pins"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "handoff: port [$port getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set gaps [dict create \
    left   [expr {$x - [$die xMin]}] \
    right  [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] \
    top    [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set along [expr {$edge in {left right} ? $y : $x}]

  set direction [string tolower [$port getIoType]]
  lappend rows [list $edge $along [$port getName] $direction [[$box getTechLayer] getName] \
    [format %.3f [microns $x]] [format %.3f [microns $y]]]
}

set table [open $out_dir/pfe_pins.csv w]
puts $table "pin,direction,edge,layer,x,y"
foreach row [lsort -command {apply {{a b} {
  set order {left 0 bottom 1 right 2 top 3}
  set first [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  if {$first != 0} { return $first }
  expr {[lindex $a 1] - [lindex $b 1]}
}}} $rows] {
  lassign $row edge along name direction layer x y
  puts $table [join [list $name $direction $edge $layer $x $y] ,]
}
close $table

puts "handoff: abstract, netlist, constraints and [llength $rows] pins written"
