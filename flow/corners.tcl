# ===========================================================================
# corners.tcl  Corners and shared procedures of the back-end stages
# ===========================================================================

set backend_dir $env(BACKEND_DIR)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

set corner_libs [dict create \
  slow [list \
    $kit_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_libs/${line_buffer_master}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${fifo_master}_slow_1p08V_125C.lib] \
  typ [list \
    $kit_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_libs/${line_buffer_master}_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${fifo_master}_typ_1p20V_25C.lib] \
  fast [list \
    $kit_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_libs/${line_buffer_master}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${fifo_master}_fast_1p32V_m55C.lib]]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set clock_gate_cell sg13g2_slgcp_1

# Repair may use the delay cells for hold, which the placement stages bar
# together with the latches.
set backend_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Tree cells by need: a cell whose farthest load sees more than the slew
# aim at the slow corner takes the next size (specification, section 12.4).
# D1 starts its tree cells at the smallest size and aims 10 ps nearer the
# 150 ps limit, for clock power; D0's routed clock pins stayed 7 ps under
# the estimate at 130 ps.
set clock_slew_aims {
  c0  0.13
  d0  0.13
  d1  0.14
}
set clock_slew_aim [dict get $clock_slew_aims $part]
set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

proc size_tree_cells {cells parasitics} {
  global clock_slew_aim tree_sizes
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics $parasitics
    set larger {}
    foreach inst $cells {
      set size [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $tree_sizes] - 1} continue
      set worst 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
      }
      if {$worst > $clock_slew_aim} { lappend larger [list $inst [lindex $tree_sizes $size+1]] }
    }
    puts "tree sizing: round $round, [llength $larger] of [llength $cells] tree cells over [format %.3f $clock_slew_aim] ns"
    if {[llength $larger] == 0} break
    foreach entry $larger {
      lassign $entry inst master
      replace_cell [$inst getName] $master
    }
  }
  detailed_placement
  estimate_parasitics $parasitics
}

# Setup at slow, hold at fast; the first corner named is the default.
proc read_corners {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The port budgets of the SDC count from the tree's mean arrival once
# ::clock_tree_built is set, and a second reading in one session keeps
# some delays of the first, so every stage from the tree on reads it once.
proc read_backend_stage {db_file corners {tree_built 1}} {
  set ::clock_tree_built $tree_built
  set ::loaded_corners $corners
  read_corners $corners
  read_db $db_file
  read_constraints
  set_wire_values
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# Routed wires are extracted by the open extractor in a session of its own,
# from the stage's DEF with the technology LEF's cut resistances, as at
# sign-off. The layout tool's own extraction read 4% more capacitance on the
# release 2.0 base, and setup 70 ps below sign-off's. The nominal rules'
# capacitance is then scaled by 1.12 at the slow corner and 0.88 at the fast
# one, the spread that sign-off gives them.
set corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]
set extract_script [file join [file dirname [info script]] extract.tcl]

proc extract_routed {stage} {
  global backend_dir corner_cap_scale extract_script
  set def $backend_dir/${stage}_extract.def
  set nominal $backend_dir/$stage.spef
  write_def $def
  file delete $nominal
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $nominal
  exec {*}$::env(EXTRACTION) $extract_script >& $backend_dir/${stage}_extract.log
  if {![file exists $nominal]} {
    error "extract_routed: no parasitics from $def (see ${stage}_extract.log)"
  }
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner $::loaded_corners {
    set scale [dict get $corner_cap_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "extract_routed: $nominal holds no capacitance unit of 1 PF"
    }
    set path $backend_dir/${stage}_$corner.spef
    set file [open $path w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $path
    file delete $path
  }
  file delete $nominal $def
}

proc save_backend_stage {stage} {
  global backend_dir
  write_db $backend_dir/$stage.odb
  write_def $backend_dir/$stage.def
}

proc timing_line {stage} {
  return [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# The clock network below a net, through the buffers and clock gates of its
# tree: a list of its sinks (register and macro clock pins) and of all its
# pins.
proc clock_network {net} {
  global clock_gate_cell buffer_pattern
  set sinks {}
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $buffer_pattern $master]} {
      set next [[$inst findITerm X] getNet]
    } elseif {$master eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$next ne "NULL"} {
      lassign [clock_network $next] more_sinks more_pins
      set sinks [concat $sinks $more_sinks]
      set pins [concat $pins $more_pins]
    }
  }
  return [list $sinks $pins]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest rising arrival at the sinks below a net.
proc latest_sink {net} {
  set latest 0.0
  foreach iterm [lindex [clock_network $net] 0] {
    set latest [expr {max($latest, [get_property [get_pins [pin_name $iterm]] arrival_max_rise])}]
  }
  return $latest
}

# Cells that hold repair adds carry its name prefix.
proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}

# Decap and fill cells
proc fill_count {} {
  global fill_cells
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} { incr count }
  }
  return $count
}

# Markers in a report of the router's checker; a report that holds text
# but no marker it can read stops the stage.
proc count_markers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regexp -all -line {^violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$path holds no marker that can be read"
  }
  return $count
}

# Nets with a ring of wire
proc ringed_nets {} {
  utl::teeStringBegin
  check_wiring -verbose
  set text [utl::teeStringEnd]
  set names {}
  foreach {line name} [regexp -all -line -inline {^Loop (\S+) } $text] { lappend names $name }
  return [lsort -unique $names]
}

# Wiring faults by kind, from check_wiring: a ring of wire closed by a pin
# (Loop) is counted apart, as the router counts it, since it opens no net
# and shorts none.
proc wiring_faults {} {
  utl::teeStringBegin
  set total [check_wiring -verbose]
  set text [utl::teeStringEnd]
  set loops [regexp -all -line {^Loop } $text]
  return [list [expr {$total - $loops}] $loops]
}

# ---------------------------------------------------------------------------
# Skew on the worst paths
# ---------------------------------------------------------------------------

# Launch clock arrival less capture clock arrival at the slow corner, each
# under its own derate and before the common-path credit, for the worst
# setup path of each of the worst clk endpoints. A path from a port has no
# launch clock and is left out of the mean. A report that holds no path the
# procedure can read stops the stage. A report text may be given instead,
# to see the procedure fail on a broken one.
proc write_path_skew {path count {text ""}} {
  if {$text eq ""} {
    utl::teeStringBegin
    report_checks -corner slow -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 \
      -format full_clock_expanded -digits 3
    set text [utl::teeStringEnd]
  }
  set out [open $path w]
  puts $out [format "%-8s %8s %8s %8s %8s  %s" slack launch capture lost credit "startpoint -> endpoint"]
  set lost_values {}
  foreach block [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set report [string range $text [lindex $starts $index] [expr {[lindex $starts $index+1] - 1}]]
    if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end]
        || ![regexp -line {^\s*(-?[\d.]+)\s+slack} $report -> slack]} {
      close $out
      error "write_path_skew: a path of the report cannot be read"
    }
    set edges [regexp -all -line -inline {^\s+[\d.]+\s+([\d.]+)\s+clock clk \(rise edge\)} $report]
    set credit [expr {[regexp -line {^\s+(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism} $report -> value] ? $value : 0.0}]
    set launch ""
    set capture ""
    set half [string first "data arrival time" $report]
    foreach line [split [string range $report 0 $half] "\n"] {
      if {$launch eq "" && [string first " $start/" $line] >= 0} { set launch [lindex $line 1] }
    }
    foreach line [split [string range $report $half end] "\n"] {
      if {$capture eq "" && [string first " $end/" $line] >= 0} { set capture [lindex $line 1] }
    }
    if {[llength $edges] != 4 || $capture eq ""} {
      close $out
      error "write_path_skew: no capture clock on the path to $end"
    }
    set capture [expr {$capture - [lindex $edges 3]}]
    if {$launch eq ""} {
      puts $out [format "%8.3f %8s %8.3f %8s %8.3f  %s -> %s" $slack port $capture - $credit $start $end]
      continue
    }
    set launch [expr {$launch - [lindex $edges 1]}]
    set lost [expr {$launch - $capture}]
    lappend lost_values $lost
    puts $out [format "%8.3f %8.3f %8.3f %8.3f %8.3f  %s -> %s" $slack $launch $capture $lost $credit $start $end]
  }
  if {[llength $lost_values] == 0} {
    close $out
    error "write_path_skew: no register path in the report"
  }
  set mean [expr {[tcl::mathop::+ {*}$lost_values] / [llength $lost_values]}]
  set worst [tcl::mathfunc::max {*}$lost_values]
  puts $out [format "# %d register paths, skew lost %.3f ns on the worst, %.3f ns on average, %.3f ns at most" \
               [llength $lost_values] [lindex $lost_values 0] $mean $worst]
  close $out
  return [list [lindex $lost_values 0] $mean $worst]
}

# Skew, insertion delay and cell counts of a stage, in one line of its log
proc clock_line {stage path} {
  lassign [write_path_skew $path 20] worst mean most
  set arrivals {}
  foreach iterm [lindex [clock_network [[[ord::get_db_block] findBTerm clk] getNet]] 0] {
    lappend arrivals [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  }
  set tree 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match *_pad_* [$inst getName]]} { incr tree }
  }
  return [format "%s: skew lost %.3f ns on the worst path, %.3f ns on the worst 20, clk insertion %.3f to %.3f ns,\
 %d tree cells, %d hold cells" $stage $worst $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $tree [hold_cell_count]]
}
