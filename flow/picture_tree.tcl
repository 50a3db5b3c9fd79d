# ===========================================================================
# picture_tree.tcl  PNG of the clk trunk, taps and trees of pfe
# ===========================================================================
# openroad -gui with QT_QPA_PLATFORM=offscreen; DEF_FILE and IMAGE_FILE set.

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit_flow/lef/sg13g2_tech.lef
read_lef $kit_flow/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$env(LINE_BUFFER_MASTER).lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $env(DEF_FILE)

# Macros and cells without wires; the clk trunk and tap nets, the trees of
# the taps, the gated trees and the clock gates each in a colour of their own
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
select -type Net -name clk_trunk_net_* -highlight 0
select -type Net -name clk_tap_net_* -highlight 0
select -type Net -name clknet_*_clk_tap_net_* -highlight 1
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match clknet_* $name] && ![string match *_tap_net_* $name]} {
    select -type Net -name $name -highlight 2
  }
}
select -type Inst -name *_gate.u_cell -highlight 3

set die [[ord::get_db_block] getDieArea]
set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($value) / $per_micron}]
}
save_image -area $area -width 2400 $env(IMAGE_FILE)
exit
