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

# ---------------------------------------------------------------------------
# Block timing of one corner
# ---------------------------------------------------------------------------

# Registers clocked on the rising edge of a clock, without macros and
# clock gates, as the port budgets count them: their number and the mean
# of their early, late and mid arrivals.
proc clock_arrival {clock} {
  set count 0
  set early 0.0
  set late 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    incr count
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  if {$count == 0} {
    error "handoff: no register of $clock has a propagated arrival"
  }
  set early [expr {$early / $count}]
  set late  [expr {$late / $count}]
  return [list $count $early $late [expr {($early + $late) / 2}]]
}

# The block as sign-off timed it, from the constraints that the sign-off
# run applied (its own reference registers included) and its parasitics:
# the mean clock arrival for the integration SDC and each port's worst
# slack for the check of the models.
if {$task eq "block"} {
  read_corners [list $corner]
  read_db $layout

  # The sign-off run wrote its constraints in fF and kohm.
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_constraints
  read_spef $env(HANDOFF_SPEF)

  # analysis settings of the sign-off run
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  puts [timing_line $corner]

  set table [open $out_dir/arrival_$corner.tsv w]
  puts $table "corner\tclock\tregisters\tearly\tlate\tmean"
  foreach clock {clk axi_clk rd_clk} {
    lassign [clock_arrival $clock] count early late mean
    puts $table [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $corner $clock $count $early $late $mean]
    puts [format "handoff: %s %s mean arrival %.3f ns (early %.3f, late %.3f) over %d registers" \
      $corner $clock $mean $early $late $count]
  }
  puts $table "end"
  close $table

  source [file join [file dirname [info script]] handoff_ports.tcl]
  # The clk and axi_clk paths bound the skew allowed between their pins.
  write_port_slacks $env(HANDOFF_REPORT) $corner {clk axi_clk axi_clk clk}
  puts "handoff: $corner port slacks written"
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
