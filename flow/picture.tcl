# ===========================================================================
# picture.tcl  PNG of a placed pfe layout from its DEF
# ===========================================================================
# openroad -gui with QT_QPA_PLATFORM=offscreen; DEF_FILE, IMAGE_FILE and
# SMALL_IMAGE_FILE set.

# The LEFs of the layout flow, whose vias the DEF names.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit_flow/lef/sg13g2_tech.lef
read_lef $kit_flow/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$env(LINE_BUFFER_MASTER).lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $env(DEF_FILE)

# Cells and macros, with power straps faint and no signal wires.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

set die [[ord::get_db_block] getDieArea]
set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($value) / $per_micron}]
}
save_image -area $area -width 2400 $env(IMAGE_FILE)
save_image -area $area -width 1200 $env(SMALL_IMAGE_FILE)
exit
