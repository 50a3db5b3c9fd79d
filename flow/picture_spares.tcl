# ===========================================================================
# picture_spares.tcl  PNG of the spare-cell clusters over the placement
# ===========================================================================
# openroad -gui with QT_QPA_PLATFORM=offscreen; DEF_FILE and IMAGE_FILE set.

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit_flow/lef/sg13g2_tech.lef
read_lef $kit_flow/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$env(LINE_BUFFER_MASTER).lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $env(DEF_FILE)

# Cells without wires or fill, the spares and their ties highlighted
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
select -type Inst -name spare_* -highlight 0

set die [[ord::get_db_block] getDieArea]
set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($value) / $per_micron}]
}
save_image -area $area -width 1200 $env(IMAGE_FILE)
exit
