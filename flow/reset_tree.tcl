# ===========================================================================
# reset_tree.tcl  Placed buffer trees of the synchronized resets
# ===========================================================================

# ---------------------------------------------------------------------------
# Tree settings
# ---------------------------------------------------------------------------

set reset_tree_fanout   8
set reset_tree_buffers  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The kit's slew limit is 2.507 ns, the edge of the cells' tables, which
# nearly any buffer meets. The trees aim at 0.4 ns at the slow corner, so
# that the release edge stays well inside the tables at every reset pin.
set reset_tree_slew     0.40

# A quiet reset net is held by its driver against the coupling of its
# neighbours, so the noise that it takes grows with the driver's resistance
# times its wire. Each cell drives at most this much wire (star length from
# its output) per unit of drive, the x of sg13g2_buf_x. On the B0 placement,
# 100 um kept every tree net clear of the noise estimate that electrical
# repair applies ahead of reset pins, where 120 um left sg13g2_buf_4 cells
# on 447 um branches that it flagged.
set reset_tree_reach    100.0

# Longest branch between two tree cells. The placement estimate puts
# 2.07 ohm and 0.173 fF on each micron of signal wire, so a 500 um branch
# alone ramps about 0.1 ns at its far end and leaves the rest of the slew
# target to the driver.
set reset_tree_branch   500.0

# Widest leaf, as width plus height of its sinks
set reset_tree_leaf_span 200.0

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc reset_tree_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Sinks below a net, and the buffers on the way
proc reset_tree_walk {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  global buffer_pattern inverter_pattern
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $inverter_pattern $master]} {
      error "reset_tree: inverter [$inst getName] below [$net getName]"
    }
    if {[string match $buffer_pattern $master]} {
      lappend buffers $inst
      reset_tree_walk [[$inst findITerm X] getNet] sinks buffers
    } else {
      lappend sinks $iterm
    }
  }
}

# Splits items {x y member} into count groups of near-equal size, each
# compact, by halving along the wider side. Where a span is given, a group
# wider and taller than that in sum is cut again at its largest gap, so that
# an outlying sink gets a leaf of its own.
proc reset_tree_split {items count {span 0}} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]

  if {$count <= 1} {
    if {$span <= 0 || [llength $items] < 2 || $width + $height <= $span} { return [list $items] }
    set cut 1
    set widest 0.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    return [concat \
      [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] 1 $span] \
      [reset_tree_split [lrange $sorted $cut end] 1 $span]]
  }

  set low_count [expr {$count / 2}]
  set low_size [expr {round(double([llength $items]) * $low_count / $count)}]
  return [concat \
    [reset_tree_split [lrange $sorted 0 [expr {$low_size - 1}]] $low_count $span] \
    [reset_tree_split [lrange $sorted $low_size end] [expr {$count - $low_count}] $span]]
}

proc reset_tree_cell {name x y input output} {
  set master [[ord::get_db] findMaster [lindex $::reset_tree_buffers 0]]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set half [expr {[microns [$master getWidth]] / 2.0}]
  $inst setLocation [dbu [expr {$x - $half}]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc reset_tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType RESET
  return $net
}

# Repeaters on a branch. One longer than half the limit, and every branch
# from the synchronizer's weak multiplexer, starts with a repeater beside
# the cell that feeds it, so that the feeding net keeps short wires; the
# others follow at most the limit apart.
proc reset_tree_branch {name from to input from_driver} {
  global reset_tree_branch
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {!$from_driver && $length <= $reset_tree_branch / 2.0} { return {} }
  set count [expr {max(1, int(ceil($length / $reset_tree_branch)))}]
  set feed [$input getNet]
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    set step [expr {double($index - 1) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $step}]
    set y [expr {$y0 + ($y1 - $y0) * $step}]
    set net [reset_tree_net "reset_net_${name}_repeater_$index"]
    lappend cells [reset_tree_cell "reset_tree_${name}_repeater_$index" $x $y $feed $net]
    set feed $net
  }
  $input disconnect
  $input connect $feed
  return $cells
}

# Buffers below a net, the driver's side first
proc reset_tree_order {net} {
  global buffer_pattern
  set order {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match $buffer_pattern [[$inst getMaster] getName]]} continue
        lappend order $inst
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set front $next
  }
  return $order
}

proc reset_tree_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Wire of a net as the sum of Manhattan lengths from its driver to each load
proc reset_tree_star {net} {
  set source [$net getFirstOutput]
  if {$source eq "NULL"} { return 0.0 }
  lassign [reset_tree_xy $source] x0 y0
  set length 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [reset_tree_xy $iterm] x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
  }
  return $length
}

# Whether a cell meets the slew target and holds its wire
proc reset_tree_fits {inst} {
  global reset_tree_slew reset_tree_reach
  set output [[$inst findITerm X] getNet]
  regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
  return [expr {[reset_tree_worst_slew $output] <= $reset_tree_slew && \
                [reset_tree_star $output] <= $drive * $reset_tree_reach}]
}

proc reset_tree_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [sta::find_pin [reset_tree_pin $iterm]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Output pins of the u_<domain>_reset/u_bypass multiplexers
proc reset_tree_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_(\w+)_reset[./]u_bypass$} [$inst getName] -> domain]} continue
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      error "reset_tree: [$inst getName] is a [[$inst getMaster] getName], not a multiplexer"
    }
    dict set drivers $domain [$inst findITerm X]
  }
  if {[dict size $drivers] == 0} {
    error "reset_tree: no reset synchronizer found"
  }
  return $drivers
}

# ---------------------------------------------------------------------------
# Tree building
# ---------------------------------------------------------------------------

proc build_reset_trees {} {
  global reset_tree_fanout reset_tree_buffers reset_tree_slew reset_tree_leaf_span tie_pattern
  set block [ord::get_db_block]
  set drivers [reset_tree_drivers]

  # Sinks of each synchronizer, old buffers removed
  set sinks_of [dict create]
  set removed 0
  dict for {domain driver} $drivers {
    set sinks {}
    set buffers {}
    reset_tree_walk [$driver getNet] sinks buffers
    foreach iterm $sinks { $iterm disconnect }
    foreach inst $buffers {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    incr removed [llength $buffers]
    dict set sinks_of $domain $sinks
  }

  # Any other net that feeds mostly reset pins, beyond one cell's fanout
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [string match $tie_pattern [[[$source getInst] getMaster] getName]]} continue
    set loads 0
    set resets 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
    }
    if {$loads > $reset_tree_fanout && 2 * $resets > $loads} {
      error "reset_tree: [$net getName] drives $resets reset pins of $loads loads and has no synchronizer"
    }
  }

  set cells {}
  dict for {domain driver} $drivers {
    set sinks [dict get $sinks_of $domain]
    if {[llength $sinks] == 0} {
      error "reset_tree: the $domain reset drives no pin"
    }

    # Clusters level by level, from the sinks up to one root
    set items {}
    foreach iterm $sinks { lappend items [list {*}[reset_tree_xy $iterm] $iterm] }
    set levels {}
    while {1} {
      set count [expr {int(ceil(double([llength $items]) / $reset_tree_fanout))}]
      if {[llength $levels] == 0} {
        set groups [reset_tree_split $items $count $reset_tree_leaf_span]
      } else {
        set groups [reset_tree_split $items $count]
      }
      set level {}
      set items {}
      foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        set members {}
        foreach item $group {
          set sum_x [expr {$sum_x + [lindex $item 0]}]
          set sum_y [expr {$sum_y + [lindex $item 1]}]
          lappend members [lindex $item 2]
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        lappend items [list {*}$centre [llength $level]]
        lappend level [list $centre $members]
      }
      set levels [linsert $levels 0 $level]
      if {[llength $groups] == 1} break
    }

    # Buffers from the root down; a level's members are indices into the
    # level below, or sink pins at the last.
    set driver_xy [reset_tree_xy $driver]
    set parents [list [list [$driver getNet] $driver_xy]]
    set depth [llength $levels]
    for {set number 1} {$number <= $depth} {incr number} {
      set level [lindex $levels [expr {$number - 1}]]
      set placed {}
      set index 0
      foreach group $level {
        lassign $group centre members
        set name "${domain}_${number}_$index"
        set net [reset_tree_net "reset_net_$name"]
        lassign [lindex $parents $index] feed parent_xy
        set inst [reset_tree_cell "reset_tree_$name" {*}$centre $feed $net]
        lappend cells $inst
        lappend cells {*}[reset_tree_branch $name $parent_xy $centre [$inst findITerm A] [expr {$number == 1}]]
        lappend placed [list $net $centre $members]
        incr index
      }

      # Children of each buffer, for the level below
      if {$number < $depth} {
        set parents {}
        foreach entry $placed {
          lassign $entry net centre members
          foreach member $members { lappend parent_of($member) [list $net $centre] }
        }
        set count [llength [lindex $levels $number]]
        for {set child 0} {$child < $count} {incr child} {
          lappend parents [lindex $parent_of($child) 0]
        }
        array unset parent_of
      } else {
        foreach entry $placed {
          lassign $entry net centre members
          foreach iterm $members { $iterm connect $net }
        }
      }
    }
    puts [format "reset_tree: %-5s %4d sinks, %d levels" $domain [llength $sinks] $depth]
  }
  puts "reset_tree: $removed buffers of the placed chains removed, [llength $cells] tree cells added"
  detailed_placement

  # Sizes, from the sinks up: each cell takes the smallest buffer that
  # meets the slew target at the slow corner and holds its wire, so that its
  # input adds least load to the stage above.
  estimate_parasitics -placement
  set order {}
  dict for {domain driver} $drivers {
    set order [concat [lreverse [reset_tree_order [$driver getNet]]] $order]
  }
  foreach inst $order {
    foreach master $reset_tree_buffers {
      if {[[$inst getMaster] getName] ne $master} { replace_cell [$inst getName] $master }
      if {[reset_tree_fits $inst]} break
    }
  }
  detailed_placement

  # Repair, timing repair and the router leave the trees as they stand.
  dict for {domain driver} $drivers {
    set_dont_touch [[$driver getNet] getName]
  }
  foreach inst $cells {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm X] getNet] getName]
  }
  estimate_parasitics -placement
  report_reset_trees
}

# ---------------------------------------------------------------------------
# Tree report
# ---------------------------------------------------------------------------

# For each tree and corner: cells by master, levels and stages, worst slew,
# and the latency from the multiplexer's output to the earliest and latest
# reset pin, with the worst recovery and removal slack there. Every sink
# must be timed, or the report stops.
proc report_reset_trees {} {
  global reset_tree_slew buffer_pattern
  dict for {domain driver} [reset_tree_drivers] {
    set order [reset_tree_order [$driver getNet]]
    set masters [dict create]
    set pins {}
    set worst_slew 0.0
    set misses 0
    set nets [list [$driver getNet]]
    foreach inst $order {
      lappend nets [[$inst findITerm X] getNet]
      dict incr masters [[$inst getMaster] getName]
      if {![reset_tree_fits $inst]} {
        set output [[$inst findITerm X] getNet]
        puts [format "reset_tree: %-5s %s (%s) over target, slew %.3f ns, wire %.0f um" $domain [$inst getName] \
                [[$inst getMaster] getName] [reset_tree_worst_slew $output] [reset_tree_star $output]]
        incr misses
      }
    }
    foreach net $nets {
      set worst_slew [expr {max($worst_slew, [reset_tree_worst_slew $net])}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
          lappend pins [sta::find_pin [reset_tree_pin $iterm]]
        }
      }
    }

    # Stages from the multiplexer to the deepest sink
    set stages 0
    foreach inst $order {
      set count 1
      set net [[$inst findITerm A] getNet]
      while {[set driver_iterm [$net getFirstOutput]] ne "NULL" && \
             [string match $buffer_pattern [[[$driver_iterm getInst] getMaster] getName]]} {
        incr count
        set net [[[$driver_iterm getInst] findITerm A] getNet]
      }
      set stages [expr {max($stages, $count)}]
    }
    set levels 0
    foreach inst $order {
      if {[regexp "^reset_tree_${domain}_(\\d+)_\\d+\$" [$inst getName] -> level]} {
        set levels [expr {max($levels, $level)}]
      }
    }

    set cell_list {}
    dict for {master count} $masters { lappend cell_list "$count $master" }
    puts [format "reset_tree: %-5s %4d sinks, %d levels, %d stages, cells: %s" \
            $domain [llength $pins] $levels $stages [join $cell_list {, }]]
    puts [format "reset_tree: %-5s worst slew %.3f ns (target %.2f ns), %d cells over the slew or wire target" \
            $domain $worst_slew $reset_tree_slew $misses]
    if {[llength $pins] == 0} {
      error "reset_tree: the $domain tree reaches no reset pin"
    }

    set mux_pin [reset_tree_pin $driver]
    foreach corner [sta::corners] {
      set corner_name [$corner name]
      set figures {}
      foreach {delay check} {max recovery min removal} {
        set ends [find_timing_paths -corner $corner_name -path_delay $delay -to $pins \
                    -group_path_count [llength $pins] -endpoint_path_count 1]
        if {[llength $ends] != [llength $pins]} {
          error "reset_tree: $domain at $corner_name, [llength $ends] of [llength $pins] reset pins timed for $check"
        }
        set start ""
        foreach point [get_property [lindex $ends 0] points] {
          if {[get_full_name [get_property $point pin]] eq $mux_pin} { set start [get_property $point arrival] }
        }
        if {$start eq ""} {
          error "reset_tree: $domain at $corner_name, the $check path does not pass $mux_pin"
        }
        set arrivals {}
        set slacks {}
        foreach end $ends {
          lappend arrivals [expr {[get_property $end arrival] - $start}]
          lappend slacks [get_property $end slack]
        }
        lappend figures [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [tcl::mathfunc::min {*}$slacks]
      }
      lassign $figures late_first late_last recovery early_first early_last removal
      puts [format "reset_tree: %-5s %-8s latency early %.3f to %.3f ns, late %.3f to %.3f ns, recovery slack %.3f ns, removal slack %.3f ns" \
              $domain $corner_name $early_first $early_last $late_first $late_last $recovery $removal]
    }
  }
}
