# ===========================================================================
# cts.tcl  Clock trunks, trees below their taps, tap balance
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_backend_stage $env(PLACED_DB) {slow fast} 0
set block [ord::get_db_block]

set_dont_use $backend_dont_use
set_routing_layers -signal $signal_layers

set start_cells [llength [$block getInsts]]
set start_buffers [cell_count $buffer_pattern]
set core_box [$block getCoreArea]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The scan ports are stitched after the port buffers are placed, so some
# meet a flop or its logic straight at the pin. Every data port whose net
# holds a cell other than a buffer gets a buffer of its own beside the pin.
set clock_ports {clk axi_clk rd_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
  set place [list -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 {*}$place
  } else {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell sg13g2_buf_2 {*}$place
  }
  incr port_buffers
}
puts "cts: $port_buffers ports buffered"

# ---------------------------------------------------------------------------
# Planned trees
# ---------------------------------------------------------------------------

# Under the planned scheme the trees of the part's clock plan, which this
# script built on the stitched placement (flow/clock_plan.tcl), are built
# again cell by cell on the repaired placement and legalized; the trunks,
# taps and pads are then held as below, and the stage ends.
if {$clock_tree_scheme eq "planned"} {
  source [file join [file dirname [info script]] clock_plan_procs.tcl]
  build_planned_trees $env(FLOW_DIR)/clock_tree_plan.tsv $clock_ports
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^\w+_(trunk|tap)_\d+$} $name -> kind]} {
      set_dont_touch $name
      if {$kind eq "trunk"} { set_dont_touch [[[$inst findITerm X] getNet] getName] }
      $inst setPlacementStatus FIRM
    } elseif {[regexp {^\w+_tap_\d+_pad_\d+$} $name]} {
      set_dont_touch $name
      $inst setPlacementStatus FIRM
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_latency -digits 3
  puts [format "cts: %d cells added, %d of them buffers" \
          [expr {[llength [$block getInsts]] - $start_cells}] [expr {[cell_count $buffer_pattern] - $start_buffers}]]
  save_backend_stage cts_tree
  exit
}

# ---------------------------------------------------------------------------
# Gated groups drawn together
# ---------------------------------------------------------------------------

# Under the compact_groups scheme, a gate whose registers span more than
# group_span along the strip keeps the window of that width that holds most
# of them. Each register outside it with group_slack or more of setup slack
# at D and Q (ideal clocks) moves to the window's nearest edge.
if {$clock_tree_scheme eq "compact_groups"} {
  estimate_parasitics -placement
  set pulled 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [microns $x] [microns $y] [$iterm getInst]]
    }
    set sinks [lsort -real -index 0 $sinks]

    # Window with the most registers
    set best_first 0
    set best_count 0
    set last 0
    for {set first 0} {$first < [llength $sinks]} {incr first} {
      while {$last < [llength $sinks] && [lindex $sinks $last 0] - [lindex $sinks $first 0] <= $group_span} { incr last }
      if {$last - $first > $best_count} {
        set best_first $first
        set best_count [expr {$last - $first}]
      }
    }
    if {$best_count == [llength $sinks]} continue
    set members [lrange $sinks $best_first [expr {$best_first + $best_count - 1}]]
    set x0 [lindex $members 0 0]
    set x1 [lindex $members end 0]
    set ys [lmap member $members {lindex $member 1}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    # Registers outside it
    foreach sink $sinks {
      lassign $sink x y register
      if {$x >= $x0 && $x <= $x1} continue
      set slack 1e30
      foreach pin {D Q} {
        set found [$register findITerm $pin]
        if {$found eq "NULL"} continue
        set value [get_property [get_pins [pin_name $found]] slack_max]
        if {$value ne "INF" && $value ne ""} { set slack [expr {min($slack, $value)}] }
      }
      if {$slack < $group_slack} {
        incr kept
        continue
      }
      $register setLocation [dbu [expr {$x < $x0 ? $x0 : $x1}]] [dbu [expr {min(max($y, $y0), $y1)}]]
      $register setPlacementStatus PLACED
      incr pulled
    }
  }
  detailed_placement
  puts "cts: $pulled registers drawn into their gate's window, $kept left for their slack"
}

# ---------------------------------------------------------------------------
# Clock gates among their sinks
# ---------------------------------------------------------------------------

# Placement pulls a gate towards its enable logic, since it sees no clock
# net, and left gates up to 1.2 mm from their registers. Each gate moves to
# the centre of its sinks: the gated clock toggles every enabled cycle,
# the enable far less often.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates moved to the centre of their sinks"

# ---------------------------------------------------------------------------
# Trunk geometry
# ---------------------------------------------------------------------------

# The trunks run east from the clock pins along the free strip between the
# FIFO channel and the foot of the line-buffer columns, each clock on its
# own line 15 um above the last, with a sg13g2_buf_16 repeater about every
# millimetre.
set trunk_cell      sg13g2_buf_16
set tap_cell        sg13g2_buf_16
set repeater_pitch  1000.0
set line_spacing    15.0
set core_x0         [microns [$core_box xMin]]
set core_x1         [microns [$core_box xMax]]

# Trunk lines above the clock pins
set pin_y {}
foreach clock_name $clock_ports {
  set box [[$block findBTerm $clock_name] getBBox]
  lappend pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set trunk_line [dict create]
set line [tcl::mathfunc::min {*}$pin_y]
foreach clock_name {rd_clk axi_clk clk} {
  set line [expr {$line + $line_spacing}]
  dict set trunk_line $clock_name $line
}

# Clear of every macro and the larger halo
set clearance [expr {max($fifo_halo, $line_buffer_halo)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {clock_name y} $trunk_line {
    if {$y > [microns [$box yMin]] - $clearance && $y < [microns [$box yMax]] + $clearance} {
      error "cts: the $clock_name trunk at y $y um crosses [$inst getName] or its halo"
    }
  }
}

# Tap sites: the middle of each macro column and the east end of the core.
# A clock's loads go to the nearest site, and each tap then stands at the
# mean x of its own loads.
set tap_sites {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {round(([microns [$box xMin]] + [microns [$box xMax]]) / 2.0)}]
  if {[lsearch -exact $tap_sites $middle] < 0} { lappend tap_sites $middle }
}
lappend tap_sites [expr {round($core_x1 - 40.0)}]
set tap_sites [lsort -real $tap_sites]
puts "cts: tap sites at x [join $tap_sites {, }] um"

proc pin_x {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [microns $x] }
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} { set best $candidate }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master_name x y net_in net_out} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  set half [expr {[microns [$master getWidth]] / 2.0}]
  $inst setLocation [dbu [expr {$x - $half}]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# ---------------------------------------------------------------------------
# Trunks and taps
# ---------------------------------------------------------------------------

set trunk_cells {}
set trunk_nets  {}
set tap_nets    {}

foreach clock_name $clock_ports {
  set y [dict get $trunk_line $clock_name]
  set port [$block findBTerm $clock_name]
  set port_net [$port getNet]

  # Loads by tap site
  set loads [dict create]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend loads [nearest [pin_x $iterm] $tap_sites] $iterm
  }
  set taps {}
  foreach site [lsort -real [dict keys $loads]] {
    set sum 0.0
    foreach iterm [dict get $loads $site] { set sum [expr {$sum + [pin_x $iterm]}] }
    lappend taps [list [expr {$sum / [llength [dict get $loads $site]]}] [dict get $loads $site]]
  }
  set east_tap [lindex $taps end 0]

  # Repeaters up to the last tap
  set repeaters [list [expr {$core_x0 + 8.0}]]
  while {[lindex $repeaters end] + $repeater_pitch < $east_tap - 100.0} {
    lappend repeaters [expr {[lindex $repeaters end] + $repeater_pitch}]
  }

  # Trunk
  foreach iterm [$port_net getITerms] { $iterm disconnect }
  set previous $port_net
  set segments {}
  set index 0
  foreach x $repeaters {
    set net [new_net "${clock_name}_trunk_net_$index"]
    lappend trunk_cells [new_buffer "${clock_name}_trunk_$index" $trunk_cell $x $y $previous $net]
    lappend trunk_nets $net
    lappend segments [list $x $net]
    set previous $net
    incr index
  }

  # Taps, each fed by the last repeater west of it
  set index 0
  foreach tap $taps {
    lassign $tap x members
    set feed [lindex $segments 0 1]
    foreach segment $segments {
      if {[lindex $segment 0] <= $x} { set feed [lindex $segment 1] }
    }
    set net [new_net "${clock_name}_tap_net_$index"]
    lappend trunk_cells [new_buffer "${clock_name}_tap_$index" $tap_cell $x [expr {$y + 3.78}] $feed $net]
    foreach iterm $members { $iterm connect $net }
    lappend tap_nets $net
    puts [format "cts: %-8s tap %d at x %7.1f um, %4d loads" $clock_name $index $x [llength $members]]
    incr index
  }
  puts [format "cts: %-8s trunk of %d repeaters at y %.1f um" $clock_name [llength $repeaters] $y]
}

detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# ---------------------------------------------------------------------------
# Trees below the taps
# ---------------------------------------------------------------------------

# A net behind a clock gate gets a tree only if it is named. The gated nets
# are built first, so that the trees of the taps then reach each gate early
# by the latency behind it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set tap_names {}
foreach net $tap_nets { lappend tap_names [$net getName] }

# Leaves of 8 pins at most, the kit's fanout limit. A leaf drives 8 clock
# pins of 2.7 fF and about 25 fF of wire, and a branch 8 buffer inputs and a
# little more wire, so sg13g2_buf_4 meets the clock-pin slew aim at the slow
# corner at every level below a tap (specification, section 12.4). The
# larger buffers are barred here, since the builder sizes cells by its own
# slew aim and otherwise took sg13g2_buf_16 for most leaves.
set_dont_use [concat $backend_dont_use {sg13g2_buf_8 sg13g2_buf_16}]
set tree_options {-sink_clustering_size 8 -max_skew 0.15 -no_inverters -max_slew 0.15
  -buf_list {sg13g2_buf_2 sg13g2_buf_4}}

# ---------------------------------------------------------------------------
# Branch sizes by need
# ---------------------------------------------------------------------------

# Each tree cell to the smallest size of the builder's list
proc shrink_tree_cells {cells} {
  global tree_options
  set smallest [lindex [lindex $tree_options [expr {[lsearch -exact $tree_options -buf_list] + 1}]] 0]
  set shrunk 0
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne $smallest} {
      replace_cell [$inst getName] $smallest
      incr shrunk
    }
  }
  puts "cts: $shrunk of [llength $cells] tree cells set to $smallest"
}

# The gated trees in the seed test and summers span up to a millimetre. A
# tree cell whose farthest load sees more than the slew aim at the slow
# corner takes the next size, until every clock pin of the trees meets it.
# The gated trees are sized before the trees of the taps are built, so
# that those balance against the latencies that the gates will have.
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
set gated_cells [tree_cells]
if {$tree_sizing eq "smallest"} { shrink_tree_cells $gated_cells }
size_tree_cells $gated_cells -placement

# A clock gate has one drive strength, and a tree root sized for a long
# branch loads it past the slew aim. Such a gate gets a buffer of its own
# beside it, in front of the root.
estimate_parasitics -placement
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
  }
  if {$worst <= $clock_slew_aim} continue
  lassign [$inst getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list [microns $x] [microns $y]] \
    -buffer_name clkbuf_gate_$gate_buffers -net_name clknet_gate_$gate_buffers
  incr gate_buffers
}
detailed_placement
puts "cts: $gate_buffers clock gates buffered"
set gated_cells [tree_cells]
size_tree_cells $gated_cells -placement

clock_tree_synthesis -clk_nets $tap_names {*}$tree_options
set tap_cells {}
foreach inst [tree_cells] {
  if {[lsearch -exact $gated_cells $inst] < 0} { lappend tap_cells $inst }
}
if {$tree_sizing eq "smallest"} { shrink_tree_cells $tap_cells }
size_tree_cells $tap_cells -placement

# The SDC was read for ideal clocks, and the next stage reads it again with
# the tree; here the clocks are only propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3

# ---------------------------------------------------------------------------
# Tap fanout
# ---------------------------------------------------------------------------

# The builder leaves the top of a tree, the tap's own net, above the kit's
# fanout of 8 where many early gates hang on it. Such a tap is split into
# taps on the same trunk line, each with the loads of one stretch along x,
# so no level is added. Any other clock net above 8 stops the stage.
set max_clock_fanout 8
foreach inst $trunk_cells {
  if {![regexp {^(\w+)_tap_\d+$} [$inst getName] -> clock_name]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list [pin_x $iterm] $iterm] }
  }
  set parts [expr {int(ceil([llength $loads] / double($max_clock_fanout)))}]
  if {$parts < 2} continue
  set loads [lsort -real -index 0 $loads]
  set share [expr {int(ceil([llength $loads] / double($parts)))}]
  set feed [[$inst findITerm A] getNet]
  lassign [$inst getLocation] tap_x tap_y
  for {set part 1} {$part < $parts} {incr part} {
    set index [llength [lsearch -all -regexp [lmap cell $trunk_cells {$cell getName}] "^${clock_name}_tap_\\d+\$"]]
    set members [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 0]}] }
    set x [expr {$sum / [llength $members]}]
    set split_net [new_net "${clock_name}_tap_net_$index"]
    set split [new_buffer "${clock_name}_tap_$index" $tap_cell $x [microns $tap_y] $feed $split_net]
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $split_net
    }
    lappend trunk_cells $split
    lappend tap_nets $split_net
    puts [format "cts: %s split, %d loads to %s at x %.1f um" [$inst getName] [llength $members] [$split getName] $x]
  }
}
detailed_placement
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$fanout > $max_clock_fanout} {
    error "cts: clock net [$net getName] drives $fanout loads, over the fanout of $max_clock_fanout"
  }
}

# ---------------------------------------------------------------------------
# Tap balance
# ---------------------------------------------------------------------------

# The trees below the taps are balanced each on its own, and the taps lie
# at different places on the trunk, so each tap but the latest gets a chain
# of buffers between the trunk and its input. axi_clk is brought to the
# latency of clk, since the two are aligned at the pins.
set pad_cell sg13g2_buf_2

proc tap_latest {tap} {
  return [latest_sink [[$tap findITerm X] getNet]]
}

proc add_pad {tap index} {
  global pad_cell
  set input [$tap findITerm A]
  set feed [$input getNet]
  set net [new_net "[$tap getName]_pad_net_$index"]
  set box [$tap getBBox]
  set x [expr {[microns [$box xMin]] - 3.0 * ($index + 1)}]
  set pad [new_buffer "[$tap getName]_pad_$index" $pad_cell $x [microns [$box yMin]] $feed $net]
  $input disconnect
  $input connect $net
  return $pad
}

# Taps by clock
set taps_of [dict create]
foreach inst $trunk_cells {
  if {[regexp {^(\w+)_tap_\d+$} [$inst getName] -> clock_name]} { dict lappend taps_of $clock_name $inst }
}

# The first round takes a buffer for slower than it is, so that no tap
# overshoots; later rounds use the delay that the pads have shown.
set pads {}
set pad_delay 0.12
set before [dict create]
for {set round 0} {$round < 5} {incr round} {
  # Latest sink of each tap, target of each clock
  estimate_parasitics -placement
  set latest [dict create]
  set target [dict create]
  dict for {clock_name taps} $taps_of {
    set values {}
    foreach tap $taps {
      dict set latest [$tap getName] [tap_latest $tap]
      lappend values [dict get $latest [$tap getName]]
    }
    dict set target $clock_name [tcl::mathfunc::max {*}$values]
  }
  dict set target axi_clk [dict get $target clk]

  # Delay of a pad
  set gained 0.0
  set counted 0
  dict for {name change} $before {
    lassign $change start count
    set gained [expr {$gained + [dict get $latest $name] - $start}]
    incr counted $count
  }
  if {$counted > 0} { set pad_delay [expr {$gained / $counted}] }

  # Pads for each tap short of its target
  set before [dict create]
  dict for {clock_name taps} $taps_of {
    foreach tap $taps {
      set name [$tap getName]
      set short [expr {[dict get $target $clock_name] - [dict get $latest $name]}]
      set count [expr {int(floor($short / $pad_delay))}]
      puts [format "cts: balance %d, %-14s latest %.3f ns, %.3f ns short, %d pads of %.3f ns" \
              $round $name [dict get $latest $name] $short $count $pad_delay]
      if {$count < 1} continue
      dict set before $name [list [dict get $latest $name] $count]
      set existing [llength [lsearch -all -glob $pads "${name}_pad_*"]]
      for {set index 0} {$index < $count} {incr index} {
        lappend pads [[add_pad $tap [expr {$existing + $index}]] getName]
      }
    }
  }
  if {[dict size $before] == 0} break
}

# Repair and routing leave the trunks, taps and pads as they stand.
detailed_placement
foreach net $trunk_nets { set_dont_touch [$net getName] }
foreach inst $trunk_cells { set_dont_touch [$inst getName] }
foreach name $pads {
  set_dont_touch $name
  [$block findInst $name] setPlacementStatus FIRM
}
puts "cts: [llength $pads] pad buffers"

estimate_parasitics -placement
report_clock_latency -digits 3
puts [format "cts: %d cells added, %d of them buffers" \
        [expr {[llength [$block getInsts]] - $start_cells}] [expr {[cell_count $buffer_pattern] - $start_buffers}]]

save_backend_stage cts_tree
