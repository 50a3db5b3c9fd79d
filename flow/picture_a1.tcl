# ===========================================================================
# picture_a1.tcl  PNG of the A1 metal change near the AXI slave
# ===========================================================================
# openroad -gui with QT_QPA_PLATFORM=offscreen; DEF_FILE, NETS_FILE and
# IMAGE_FILE set.

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit_flow/lef/sg13g2_tech.lef
read_lef $kit_flow/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $env(DEF_FILE)

# Cells and the rewired nets alone, with the used spares marked
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
set nets [open $env(NETS_FILE)]
while {[gets $nets line] >= 0} {
  if {[string match #* $line] || [string match net\t* $line]} continue
  select -type Net -name [lindex [split $line \t] 0] -highlight 0
}
close $nets
foreach inst {spare_14_sdfrbpq_0 spare_14_inv_0 spare_07_inv_0 spare_07_nor2_0} {
  select -type Inst -name $inst -highlight 1
}

# West end of the core: the AXI slave, its read multiplexer and clusters 14 and 07
save_image -area {0 100 320 340} -width 1600 $env(IMAGE_FILE)
exit
