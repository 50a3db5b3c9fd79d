# ===========================================================================
# settings.tcl  Kit, libraries and settings of every stage
# ===========================================================================

set design      pfe
set part        [expr {[info exists env(PART)] ? $env(PART) : "c0"}]
set flow_dir    $env(FLOW_DIR)
set sdc_file    $env(SDC_FILE)
set kit         $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow    $env(FLOW_HOME)/platforms/ihp-sg13g2

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The platform's technology and cell LEFs are those that sign-off reads, so
# every DEF of the flow names only vias and rules that sign-off knows.
set tech_lef    $kit_flow/lef/sg13g2_tech.lef

# Line-buffer SRAM of each part; the parts share the FIFO SRAM.
set line_buffer_masters {
  c0  RM_IHPSG13_1P_256x64_c2_bm_bist
  d0  RM_IHPSG13_1P_512x64_c2_bm_bist
  d1  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set line_buffer_master  [dict get $line_buffer_masters $part]
set fifo_master         RM_IHPSG13_2P_256x32_c2_bm_bist

set cell_lefs   [list \
    $kit_flow/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$line_buffer_master.lef \
    $kit/sg13g2_sram/lef/$fifo_master.lef]
# Cell timing comes from the platform's copies of the kit's Liberty files,
# the ones that sign-off reads, so that the flow repairs against sign-off's
# view. The platform holds no two-port SRAM view, which stays the kit's.
set kit_libs    $kit_flow/lib
set slow_libs   [list \
    $kit_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_libs/${line_buffer_master}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${fifo_master}_slow_1p08V_125C.lib]

# Repair never adds latches, tri-state drivers or clock-gate cells. The
# delay cells (sg13g2_dlygate*) stay free for hold repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site                CoreSite
set start_utilization   0.48
set core_aspect         3.0
set core_margin_x       10.08
set core_margin_y       11.34

# Outline frozen at each part's RTL freeze: 48.0% of the frozen netlist, 3:1
set frozen_outlines {
  c0  {2914.08 971.46}
  d0  {3398.88 1134.00}
  d1  {3398.88 1134.00}
}
lassign [dict get $frozen_outlines $part] frozen_core_width frozen_core_height

# Macro arrangement and pin table of each part
set macro_arrangements {
  c0  columns_fifo_under
  d0  columns_south
  d1  columns_south
}
set macro_arrangement   [dict get $macro_arrangements $part]

# A floorplan trial names another arrangement in the environment.
if {[info exists env(MACRO_ARRANGEMENT)]} {
  set macro_arrangement $env(MACRO_ARRANGEMENT)
}
set pin_tables {
  c0  pin_places.csv
  d0  pin_places_d0.csv
  d1  pin_places_d0.csv
}
set pin_table           [file join [file dirname [info script]] [dict get $pin_tables $part]]

set line_buffer_halo    10.0
set line_buffer_channel 80.0
set line_buffer_joint   40.0
set fifo_halo           20.0
set fifo_channel        80.0
set channel_mouth       40.0

set pin_hor_layer       Metal3
set pin_ver_layer       Metal2

# ---------------------------------------------------------------------------
# Routing layers and tracks
# ---------------------------------------------------------------------------

set signal_layers       Metal1-Metal5
set track_x_pitch       0.48
set track_y_pitch       0.42

# Fill ahead of detailed routing, widest first: decap cells of seven and
# four sites, then plain fill for the gaps of one to three sites.
set fill_cells          {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_pattern       {sg13g2_decap_*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.60
set place_by_timing     1
set scan_chain_count    16

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Clock tree scheme of each part. C0 and D0 keep the balanced trees of
# release 3.0. compact_groups first draws each clock gate's registers into
# one window of group_span along the strip; it balanced D0's trees better
# but lost setup slack in the seed table after routing. planned builds again,
# cell by cell, the trees of the part's clock plan, which the balanced
# scheme built on the stitched placement (clock_trial_scheme). A layout
# trial names a scheme in the environment.
set clock_tree_schemes {
  c0  balanced
  d0  balanced
  d1  planned
}
set clock_tree_scheme   [dict get $clock_tree_schemes $part]
if {[info exists env(CLOCK_TREE_SCHEME)]} {
  set clock_tree_scheme $env(CLOCK_TREE_SCHEME)
}
if {$clock_tree_scheme ni {balanced compact_groups planned}} {
  error "settings: clock tree scheme $clock_tree_scheme is not balanced, compact_groups or planned"
}
set clock_trial_scheme  balanced

# Tree cell sizes, by part: the builder's, grown where a load sees more
# than the slew aim, or the smallest of the builder's list, grown the same
# way. The second keeps each clock pin within the aim with the least drive,
# and so the least clock power.
set tree_sizings {
  c0  builder
  d0  builder
  d1  smallest
}
set tree_sizing         [dict get $tree_sizings $part]
set group_span          600.0
set group_slack         1.0

# Clock arrivals that placement repair times against, by part: ideal clocks
# (none), or the arrivals of a trial tree built by flow/cts.tcl on the
# stitched placement (trial_tree, flow/clock_plan.tcl), with each clock gate
# at the place that the trial gave it. D0's placement met ideal clocks and
# its tree stage then resized 9,472 cells (release 4.0).
set clock_predictions {
  c0  none
  d0  none
  d1  trial_tree
}
set clock_prediction    [dict get $clock_predictions $part]

# Cells that placement and repair add or remove, counted apart.
set buffer_pattern      {sg13g2_buf_*}
set inverter_pattern    {sg13g2_inv_*}
set tie_pattern         {sg13g2_tie*}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Clusters on a diamond lattice, so that every logic cell lies within the
# reach of a cluster's centre (Manhattan), with the cluster's cells at most
# 100 um from its first cell. The reach is the distance that a detour through
# a spare covers in a quarter of the 5.714 ns clk period (specification,
# section 13).
set spare_reach         125.0
set spare_search        100.0
set spare_trunk_strip   60.0
set spare_flop_pattern  {sg13g2_sdf*}
set spare_tie_cell      sg13g2_tielo
set spare_tie_fanout    8
# The four commonest logic cells of the design. The shorter reach needs
# about 1.5 times as many clusters as at 140 MHz, and the seven-cell
# cluster would then take 2.8% of the placed cells. NAND2 is an OAI21 or
# AOI22 with one input left on its tie.
set spare_mix {
  sg13g2_inv_2      1
  sg13g2_o21ai_1    1
  sg13g2_a22oi_1    1
  sg13g2_sdfrbpq_1  1
}

# ---------------------------------------------------------------------------
# Timing, repair and report
# ---------------------------------------------------------------------------

# 5% on-chip variation, as at sign-off; the uncertainties are the SDC's.
set derate_early        0.95
set derate_late         1.05

# Setup repair after the tree and at global routing works on every path
# under 0.15 ns of slack: the most that a later stage took from a repaired
# path was 0.13 ns, in detailed routing of the summers' partial sums, and
# the flow now reads sign-off's extraction.
set setup_repair_margin 0.15

# Setup repair at the tree stage sizes every cell for slack and area by
# default, most of them on paths that meet. Under a clock plan placement
# has met the planned clocks with the tree stage's margin already, so that
# stage changes only the cells of paths under its margin.
# Placement repair under a clock plan gives the slack beyond its margin to
# area and power, by part; later repairs keep the setting.
set placement_spends_slack {
  c0  0
  d0  0
  d1  1
}
set spend_slack         [dict get $placement_spends_slack $part]

set tree_setup_options {
  c0  {}
  d0  {}
  d1  {-few_cells}
}
set tree_setup_option   [dict get $tree_setup_options $part]

# Setup repair on global routes aims at the tree stage's margin, or at the
# part's own, and its estimates come from the layers' values or, by part,
# from the extraction rules. On D1's trial 11 one net of 5 loads over 400 um
# read 0.044 pF from the layers' values and 0.089 pF extracted after
# routing, and its path lost 0.57 ns from global to detailed route; from the
# rules it read 0.070 pF. With the rules, D1's detailed routes read 0.01 to
# 0.07 ns under the global routes' repaired slack, and the last repair on
# the routed layout sizes a few cells up to its margin, so global route aims
# lower for area: 593,474 um2 of cells at 0.330 ns, 588,851 at 0.250 and
# 587,927 at 0.200 (trials 12, 15 and 18).
set global_route_setup_margins {
  c0  {}
  d0  {}
  d1  0.200
}
set global_route_setup_margin [dict get $global_route_setup_margins $part]
if {$global_route_setup_margin eq ""} { set global_route_setup_margin $setup_repair_margin }
set global_route_estimates {
  c0  layers
  d0  layers
  d1  extraction_rules
}
set global_route_estimate [dict get $global_route_estimates $part]

# Setup repair on the routed, extracted wires ahead of the hold repair of
# the last routing stage, by part: none, or the slack to reach. D1's
# specification asks for 0.300 ns at sign-off, and the flow may read up to
# 30 ps more than sign-off (specification, section 15.1).
set routed_setup_margins {
  c0  {}
  d0  {}
  d1  0.330
}
set routed_setup_margin [dict get $routed_setup_margins $part]
set worst_path_count    5

# ---------------------------------------------------------------------------
# Procedures of every stage
# ---------------------------------------------------------------------------

proc read_libraries {} {
  global tech_lef cell_lefs slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_timing_libraries
}

proc read_timing_libraries {} {
  global slow_libs
  foreach lib $slow_libs { read_liberty $lib }
}

# Any warning while the SDC is read (a name that matches nothing, above
# all) stops the stage.
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line -inline {^\[(WARNING|ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    error "$sdc_file: [llength $warnings] warnings while reading constraints"
  }
}

proc set_wire_values {} {
  global kit_flow
  source $kit_flow/setRC.tcl
}

proc read_stage {stage {constraints 1}} {
  global flow_dir
  read_timing_libraries
  read_db $flow_dir/$stage.odb
  if {$constraints} { read_constraints }
  set_wire_values
}

proc save_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}

proc cell_count {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
