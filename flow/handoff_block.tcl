# ===========================================================================
# handoff_block.tcl  Block timing of one corner as sign-off timed it
# ===========================================================================

# The block with the constraints that the sign-off run applied (its own
# reference registers included), its parasitics and the platform's cell
# Liberty, in the timer that sign-off uses: the mean clock arrival for the
# integration SDC and each port's worst slack for the check of the models.

set corner $env(HANDOFF_CORNER)
set out_dir $env(HANDOFF_DIR)

foreach library $env(HANDOFF_LIBS) { read_liberty $library }
read_verilog $env(HANDOFF_NETLIST)
link_design pfe

# The sign-off run wrote its constraints in fF and kohm. Any warning while
# they are read stops the session.
set_cmd_units -time ns -capacitance fF -resistance kohm
sta::redirect_string_begin
read_sdc $env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error)} $messages]} {
  error "handoff_block: $env(SDC_FILE) gave warnings"
}
read_spef $env(HANDOFF_SPEF)

# Analysis settings of the sign-off run
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
puts [format "handoff: %s setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------------------
# Mean clock arrival
# ---------------------------------------------------------------------------

# Registers clocked on the rising edge of a clock, without SRAMs and clock
# gates, as the port budgets count them: their number and the mean of
# their early and late arrivals.
proc clock_arrival {clock} {
  set count 0
  set early 0.0
  set late 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] || [string match sg13g2_*lgcp_* $cell]} continue
    incr count
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  if {$count == 0} {
    error "handoff_block: no register of $clock has a propagated arrival"
  }
  set early [expr {$early / $count}]
  set late  [expr {$late / $count}]
  return [list $count $early $late [expr {($early + $late) / 2}]]
}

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

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_ports.tcl]

# The clk and axi_clk paths bound the skew allowed between their pins.
write_port_slacks $env(HANDOFF_REPORT) $corner {clk axi_clk axi_clk clk}
puts "handoff: $corner port slacks written"
