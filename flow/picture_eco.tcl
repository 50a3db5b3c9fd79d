# ===========================================================================
# picture_eco.tcl  PNG of the ECO layout's south-east corner
# ===========================================================================
# openroad -gui with QT_QPA_PLATFORM=offscreen; DEF_FILE and IMAGE_FILE set.

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit_flow/lef/sg13g2_tech.lef
read_lef $kit_flow/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$env(LINE_BUFFER_MASTER).lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $env(DEF_FILE)

# Cells and the moved peak bus alone, so that its new route stands out.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
select -type Net -name pk_* -highlight 0
foreach inst {port_pk_ready port_pk_data_0 port_pk_valid} {
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { select -type Net -name [$net getName] -highlight 1 }
  }
}

# South-east quarter: the FIFO SRAMs, the output stage and the east edge
set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set x1 [expr {double([$die xMax]) / $per_micron}]
set area [list [expr {$x1 - 1100}] 0 $x1 400]
save_image -area $area -width 1600 $env(IMAGE_FILE)
exit
