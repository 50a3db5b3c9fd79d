# ===========================================================================
# fill_trial.tcl  Decap cells placed after detailed routing, as a trial
# ===========================================================================

# A layout routed without fill gets the kit's decap cells ahead of plain
# fill after routing, as the finish stage of release 1.0 would have placed
# them; its layout is not the block's.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set trial_dir $env(TRIAL_DIR)
read_backend_stage $env(TRIAL_DB) {slow}
set block [ord::get_db_block]

# One call with the widest cells first: decap_8 (7 sites) and decap_4 (4),
# then plain fill for gaps of one to three sites, which no decap fits.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells  {sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [concat $decap_cells $fill_cells]} { dict incr counts $master }
}
dict for {master count} $counts { puts "fill_trial: $count $master" }

# A layout before detailed routing gives the counts alone.
if {!$env(TRIAL_ROUTED)} { exit }

# The router's own check of every shape, the decaps' pins included.
detailed_route -check_only -output_drc $trial_dir/final_drc.rpt
puts "fill_trial: [count_markers $trial_dir/final_drc.rpt] rule violations in the router's check"

write_db $trial_dir/final.odb
write_def $trial_dir/final.def
