# ===========================================================================
# spares.tcl  Spare-cell clusters on the placed block
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage place_detail 0
set block [ord::get_db_block]
set db [ord::get_db]

set core_box [$block getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_y0 [microns [$core_box yMin]]
set core_x1 [microns [$core_box xMax]]
set core_y1 [microns [$core_box yMax]]

# ---------------------------------------------------------------------------
# Site map
# ---------------------------------------------------------------------------

# One list for each row height across the core: 1 where no row runs or a
# cell, a macro, a halo, a channel mouth or the clock-trunk strip takes the
# site, 0 where it is free. Rows stop at the macros, so several share a y.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set row_x0     $core_x1
set row_x1     $core_x0
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [expr {min($row_x0, [microns [$box xMin]])}]
  set row_x1 [expr {max($row_x1, [microns [$box xMax]])}]
  dict set row_orient [microns [$box yMin]] [$row getOrient]
}
set row_y [lsort -real [dict keys $row_orient]]
set site_count [expr {round(($row_x1 - $row_x0) / $site_width)}]
set site_map {}
foreach y $row_y { lappend site_map [lrepeat $site_count 1] }
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [lsearch -exact -real $row_y [microns [$box yMin]]]
  set first [expr {round(([microns [$box xMin]] - $row_x0) / $site_width)}]
  set sites [lindex $site_map $index]
  for {set site $first} {$site < $first + [$row getSiteCount]} {incr site} { lset sites $site 0 }
  lset site_map $index $sites
}

proc take_box {x0 y0 x1 y1} {
  global site_map row_y row_height site_width row_x0 site_count
  set first [expr {max(0, int(floor(($x0 - $row_x0) / $site_width + 1e-6)))}]
  set last  [expr {min($site_count - 1, int(ceil(($x1 - $row_x0) / $site_width - 1e-6)) - 1)}]
  if {$last < $first} return
  for {set row 0} {$row < [llength $row_y]} {incr row} {
    set y [lindex $row_y $row]
    if {$y + $row_height <= $y0 + 1e-6 || $y >= $y1 - 1e-6} continue
    set sites [lindex $site_map $row]
    for {set site $first} {$site <= $last} {incr site} { lset sites $site 1 }
    lset site_map $row $sites
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take_box [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# The clock trunks run east from the clock pins, on lines 15, 30 and 45 um
# above the lowest pin with their taps a row higher, and are built on free
# sites in the next stage.
set clock_pin_y {}
foreach port {clk axi_clk rd_clk} {
  set box [[$block findBTerm $port] getBBox]
  lappend clock_pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set trunk_y0 [expr {[tcl::mathfunc::min {*}$clock_pin_y] - $row_height}]
set trunk_y1 [expr {$trunk_y0 + $spare_trunk_strip}]
take_box $core_x0 $trunk_y0 $core_x1 $trunk_y1
puts [format "spares: clock-trunk strip from y %.2f to %.2f um kept free" $trunk_y0 $trunk_y1]

# ---------------------------------------------------------------------------
# Free slots
# ---------------------------------------------------------------------------

# The free run of a cell's width, with one free site on either side, whose
# middle lies nearest to a point; rows are searched outward from the point.
proc nearest_slot {x y sites limit} {
  global site_map row_y row_height site_width row_x0 site_count
  set best {}
  set best_distance $limit
  set want [expr {$sites + 2}]
  for {set row 0} {$row < [llength $row_y]} {incr row} {
    set dy [expr {abs([lindex $row_y $row] + $row_height / 2.0 - $y)}]
    if {$dy >= $best_distance} continue
    set map [lindex $site_map $row]
    set centre [expr {int(($x - $row_x0) / $site_width)}]
    set reach [expr {int(($best_distance - $dy) / $site_width) + $want}]
    set first [expr {max(0, $centre - $reach)}]
    set last  [expr {min($site_count - $want, $centre + $reach)}]
    set run 0
    for {set site $first} {$site < $last + $want} {incr site} {
      if {[lindex $map $site]} { set run 0; continue }
      incr run
      if {$run < $want} continue
      set start [expr {$site - $want + 2}]
      set middle [expr {$row_x0 + ($start + $sites / 2.0) * $site_width}]
      set distance [expr {abs($middle - $x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $start]
      }
    }
  }
  return $best
}

proc place_spare {name master_name x y} {
  global block db site_map row_y site_width row_x0 row_orient spare_search
  set master [$db findMaster $master_name]
  set sites [expr {round([microns [$master getWidth]] / $site_width)}]
  # A point over a macro or its halo widens the search.
  foreach limit [list $spare_search [expr {2 * $spare_search}] [expr {4 * $spare_search}]] {
    set slot [nearest_slot $x $y $sites $limit]
    if {$slot ne ""} break
  }
  if {$slot eq ""} {
    error "spares: no free run of $sites sites near ([format %.1f $x], [format %.1f $y]) um for $name"
  }
  lassign $slot row start
  set map [lindex $site_map $row]
  for {set site $start} {$site < $start + $sites} {incr site} { lset map $site 1 }
  lset site_map $row $map
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $row_orient [lindex $row_y $row]]
  $inst setLocation [dbu [expr {$row_x0 + $start * $site_width}]] [dbu [lindex $row_y $row]]
  $inst setPlacementStatus FIRM
  return $inst
}

# ---------------------------------------------------------------------------
# Logic cells
# ---------------------------------------------------------------------------

# Every placed standard cell that is not a tie cell serves as a point that
# a cluster must reach.
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $tie_pattern [$master getName]]} continue
  set box [$inst getBBox]
  lappend logic_points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_cluster {x y centres} {
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
  }
  return $best
}

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------

# Points on a diamond lattice: rows one reach apart, points two reaches
# apart in a row, every other row shifted by one reach, so that the
# diamonds within reach of the points tile the core. Points with no logic
# cell within reach are dropped; the check below adds a cluster wherever a
# cell is still out of reach.
set centres {}
set lattice_row 0
for {set y $core_y0} {$y < $core_y1 + $spare_reach} {set y [expr {$y + $spare_reach}]} {
  set shift [expr {($lattice_row % 2) * $spare_reach}]
  incr lattice_row
  for {set x [expr {$core_x0 + $shift}]} {$x < $core_x1 + $spare_reach} {set x [expr {$x + 2 * $spare_reach}]} {
    set point [list [expr {min($x, $core_x1)}] [expr {min($y, $core_y1)}]]
    foreach logic $logic_points {
      if {abs([lindex $logic 0] - [lindex $point 0]) + abs([lindex $logic 1] - [lindex $point 1]) <= $spare_reach} {
        lappend centres $point
        break
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

set spare_gates {}
set spare_flops {}
set tie_cells {}
set tie_nets {}

proc build_cluster {index x y} {
  global spare_mix spare_flop_pattern spare_tie_cell spare_tie_fanout block db spare_gates spare_flops tie_cells tie_nets
  set inputs {}
  set placed {}
  set number 0
  foreach {master_name count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
      set inst [place_spare [format "spare_%02d_%s_%d" $index $kind $copy] $master_name $x $y]
      lappend placed $inst

      # The rest of the cluster gathers round its first cell.
      if {[llength $placed] == 1} {
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {[string match $spare_flop_pattern $master_name]} {
        lappend spare_flops $inst
      } else {
        lappend spare_gates $inst
      }
      set cell_inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend cell_inputs $iterm }
      }
      lappend inputs $cell_inputs
    }
  }

  # Shared tie cells, each within the kit's fanout limit. No two pins of
  # one cell share a tie net: the router closed a ring of wire through two
  # such pins of a spare NAND.
  set count 0
  set widest 0
  foreach cell_inputs $inputs {
    incr count [llength $cell_inputs]
    set widest [expr {max($widest, [llength $cell_inputs])}]
  }
  set ties [expr {max(($count + $spare_tie_fanout - 1) / $spare_tie_fanout, $widest)}]
  set nets {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [place_spare [format "spare_%02d_tie_%d" $index $tie] $spare_tie_cell $x $y]
    set net [odb::dbNet_create $block [format "spare_%02d_tie_net_%d" $index $tie]]
    [$inst findITerm L_LO] connect $net
    lappend nets $net
    lappend tie_cells $inst
    lappend tie_nets $net
    lappend placed $inst
  }
  set next 0
  foreach cell_inputs $inputs {
    foreach iterm $cell_inputs {
      $iterm connect [lindex $nets [expr {$next % $ties}]]
      incr next
    }
  }

  # Centre of the cells as placed
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $placed {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set x [expr {$sum_x / [llength $placed]}]
  set y [expr {$sum_y / [llength $placed]}]

  # Spread of the cluster round its centre
  global spare_spread
  foreach inst $placed {
    set box [$inst getBBox]
    set spread [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x)
                      + abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    set spare_spread [expr {max($spare_spread, $spread)}]
  }
  return [list $x $y]
}

set spare_spread 0.0
set clusters {}
foreach centre $centres {
  lappend clusters [build_cluster [llength $clusters] {*}$centre]
}

# Reach of every logic cell. Where cells are out of reach, the one farthest
# out gets a cluster at the mean of the cells out of reach around it, which
# lies within its reach too, and the check runs again.
while 1 {
  set worst 0.0
  set worst_point {}
  set out_of_reach {}
  foreach point $logic_points {
    set distance [nearest_cluster {*}$point $clusters]
    if {$distance > $spare_reach} { lappend out_of_reach $point }
    if {$distance > $worst} {
      set worst $distance
      set worst_point $point
    }
  }
  if {$worst <= $spare_reach} break
  lassign $worst_point worst_x worst_y
  set sum_x 0.0
  set sum_y 0.0
  set near 0
  foreach point $out_of_reach {
    lassign $point x y
    if {abs($x - $worst_x) + abs($y - $worst_y) <= $spare_reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr near
    }
  }
  puts [format "spares: %d cells out of reach, the farthest %.1f um at (%.1f, %.1f) um; a cluster is added" \
          [llength $out_of_reach] $worst $worst_x $worst_y]
  lappend clusters [build_cluster [llength $clusters] [expr {$sum_x / $near}] [expr {$sum_y / $near}]]
}

# ---------------------------------------------------------------------------
# Protection
# ---------------------------------------------------------------------------

# Every spare is fixed. Gates, ties and tie nets are untouchable too, but
# flops are not, since the tree builder stops at a flop that it may not
# touch; their clock, data and scan pins are tied, so no tree or chain
# reaches them.
foreach inst [concat $spare_gates $tie_cells] { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr placed_cells }
}
set spares [expr {[llength $spare_gates] + [llength $spare_flops]}]
puts [format "spares: %d clusters, %d spare gates, %d spare flops and %d tie cells" \
        [llength $clusters] [llength $spare_gates] [llength $spare_flops] [llength $tie_cells]]
puts [format "spares: %d of %d placed standard cells are spares (%.2f%%), every logic cell within %.1f um of a cluster" \
        $spares $placed_cells [expr {100.0 * $spares / $placed_cells}] $worst]
puts [format "spares: every spare within %.1f um of its cluster's centre" $spare_spread]

set table [open $flow_dir/spares.tsv w]
puts $table "instance\tcell\tx_um\ty_um"
foreach inst [concat $spare_gates $spare_flops $tie_cells] {
  lassign [$inst getLocation] x y
  puts $table [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $table

save_stage spares
