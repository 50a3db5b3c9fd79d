# ===========================================================================
# handoff_top.tcl  Timing model of pfe in a top-level wrapper
# ===========================================================================

set corner  $env(VIEW_CORNER)
set model   $env(VIEW_MODEL)
set netlist $env(VIEW_NETLIST)
set sdc     $env(VIEW_SDC)
set work    $env(VIEW_WORK)

read_liberty $env(VIEW_CELLS)

# The model must read without a warning.
sta::redirect_string_begin
read_liberty $model
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR)} $messages]} {
  error "handoff_top: $model gave warnings"
}

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

# The block alone under a top of the same ports, so that the integration
# SDC names the same ports at both levels.
set file [open $netlist]
set text [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text]
if {[llength $declarations] == 0} {
  error "handoff_top: no port declarations in $netlist"
}

set names {}
set lines {}
set connections {}
foreach {line direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction [string trim $range] $name;"
  lappend connections ".$name\($name\)"
}
set wrapper $work/pfe_top_${corner}_[file rootname [file tail $sdc]].v
set out [open $wrapper w]
puts $out "module pfe_top ([join $names {, }]);"
puts $out [join $lines \n]
puts $out "  pfe u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design pfe_top

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# A warning while the SDC is read (a port that matches nothing, above all)
# stops the check.
set pfe_corner $corner
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR)} $messages]} {
  error "handoff_top: $sdc gave warnings"
}

# ---------------------------------------------------------------------------
# Worst slack at each port
# ---------------------------------------------------------------------------

# The shift constraints are only read: the models hold the func mode.
if {$env(VIEW_REPORT) eq ""} {
  puts "handoff_top: $sdc read without warnings"
  exit
}
source [file join [file dirname [info script]] handoff_ports.tcl]
write_port_slacks $env(VIEW_REPORT) $corner
puts "handoff_top: $corner, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs timed"
