# ===========================================================================
# power_grid.tcl  Supply nets, core grid and SRAM grids of pfe
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_swap
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "power_grid: [llength $open_supplies] supply pins unconnected, such as [lrange $open_supplies 0 4]"
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins, and feed the Metal1 rails
# through stacked vias. Sparse Metal5 straps tie the TopMetal1 straps
# together and leave Metal5 to the buses over the SRAMs. TopMetal2 is the
# chip's.
#
# Metal5 runs along the rails, so each strap sits in the middle of a row
# (pitch of 26 rows) and is kept to 1 um; a wider one, or one over a rail,
# blocks the rail's via stack to TopMetal1 and leaves rails unconnected.
set row_height 3.78
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width 1.00 -pitch [expr {26 * $row_height}] \
  -offset [expr {6 * $row_height + ($row_height - 1.00) / 2}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.00 -pitch  45.6 -offset 10.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

# The SRAM supplies run upright on Metal4 (VDD! low, VDDARRAY! high, VSS!
# full height, mirrored in MX). Metal5 straps every 15 um cross all three
# in either orientation and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells [list $line_buffer_master $fifo_master] -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage power_grid
