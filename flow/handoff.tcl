# ===========================================================================
# handoff.tcl  Timing model, abstract and pin table of pfe
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner    $env(HANDOFF_CORNER)
set layout    $env(HANDOFF_DB)
set out_dir   $env(HANDOFF_DIR)
set task      $env(HANDOFF_TASK)

# Sign-off times the block with the platform's copy of the cell Liberty,
# whose pin capacitances differ from the kit's (0.27 ns of setup slack at
# slow). The views take the same files, so that they agree with sign-off.
foreach {name suffix} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  dict set corner_libs $name [lreplace [dict get $corner_libs $name] 0 0 $kit_flow/lib/sg13g2_stdcell_$suffix.lib]
}

# ---------------------------------------------------------------------------
# Timing model of one corner
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output. The SDC read here has no set_driving_cell,
# which would add the driver's delay to every arc of the clock ports.
if {$task eq "model"} {
  read_backend_stage $layout [list $corner]
  read_spef $env(HANDOFF_SPEF)
  puts [timing_line $corner]
  write_timing_model -corner $corner -library_name pfe_$corner -cell_name $design $out_dir/pfe_$corner.lib
  puts "handoff: $corner timing model written"
  exit
}

if {$task ne "views"} {
  error "handoff: unknown task $task"
}

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

read_backend_stage $layout [list $corner]
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $out_dir/pfe.lef
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out_dir/pfe.v

# ---------------------------------------------------------------------------
# Pin table
# ---------------------------------------------------------------------------

# Signal pins only, each on the edge nearest its centre, numbered along
# the edge from the south-west corner.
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
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set along [expr {$edge in {west east} ? $y : $x}]

  lappend rows [list $edge $along [$port getName] [string tolower [$port getIoType]] \
    [[$box getTechLayer] getName] [format %.3f [microns $x]] [format %.3f [microns $y]]]
}

set table [open $out_dir/pfe_pins.csv w]
puts $table "pin,direction,edge,order,layer,x,y"
foreach edge {west south east north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    incr order
    puts $table [join [list $name $direction $edge $order $layer $x $y] ,]
  }
}
close $table

puts "handoff: abstract, netlist and [llength $rows] pins written"
