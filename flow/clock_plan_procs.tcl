# ===========================================================================
# clock_plan_procs.tcl  Predicted clock arrivals as ideal latencies
# ===========================================================================

# Reads the plan of flow/clock_plan.tcl and gives each clock pin of it the
# latency that the built tree is predicted to give, with the derates of
# the flow on the part below its tap: a path between two registers of one
# tap shares the trunk and the tap, and sign-off takes the pessimism of the
# shared part back. The late latency a + d_late (a - t) and the early one
# a - d_early (a - t), for the pin's arrival a and its tap's t, are set
# relative to the mean arrival of the clock's registers, against which the
# SDC's port budgets count once the tree is built. A path between two taps
# of one clock shares the trunk up to the repeater that feeds the earlier of
# the two, and loses d_late (t - c) + d_early (t' - c) more than the plan
# shows, for the taps' outputs t and t' and that repeater's output c. The
# most of that over the clock's pairs of taps is split between its late and
# early latencies, so that every path of the clock keeps it in hand.
# Returns the most over the clocks.
proc apply_clock_plan {path} {
  global derate_early derate_late
  set late_share  [expr {$derate_late - 1.0}]
  set early_share [expr {1.0 - $derate_early}]

  set file [open $path]
  set rows {}
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "clock\t*" $line] || $line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 9} {
      close $file
      error "apply_clock_plan: $path: a line of [llength $fields] fields: $line"
    }
    lappend rows $fields
  }
  close $file
  if {[llength $rows] == 0} { error "apply_clock_plan: $path holds no clock pins" }

  # Mean arrival of each clock's registers
  set sums [dict create]
  foreach row $rows {
    lassign $row clock tap repeater branch feed tap_arrival kind pin arrival
    if {$kind ne "register"} continue
    if {![dict exists $sums $clock]} { dict set sums $clock {0.0 0} }
    lassign [dict get $sums $clock] sum count
    dict set sums $clock [list [expr {$sum + $arrival}] [expr {$count + 1}]]
  }

  # Each tap's feeding repeater, its output and the tap's output, and the
  # loss between two taps from the earlier repeater on
  set taps_of [dict create]
  foreach row $rows {
    lassign $row clock tap repeater branch feed tap_arrival kind pin arrival
    dict set taps_of $clock $tap [list $repeater $branch $tap_arrival]
  }
  set between [dict create]
  set unshared 0.0
  dict for {clock taps} $taps_of {
    set loss 0.0
    dict for {launch launch_entry} $taps {
      lassign $launch_entry launch_repeater launch_branch launch_arrival
      dict for {capture capture_entry} $taps {
        if {$launch eq $capture} continue
        lassign $capture_entry capture_repeater capture_branch capture_arrival
        set shared [expr {$launch_repeater <= $capture_repeater ? $launch_branch : $capture_branch}]
        set loss [expr {max($loss, $late_share * ($launch_arrival - $shared) \
                                   + $early_share * ($capture_arrival - $shared))}]
      }
    }
    dict set between $clock $loss
    set unshared [expr {max($unshared, $loss)}]
  }

  set set_pins 0
  foreach row $rows {
    lassign $row clock tap repeater branch feed tap_arrival kind pin arrival
    if {![dict exists $sums $clock]} { error "apply_clock_plan: clock $clock has no registers in $path" }
    lassign [dict get $sums $clock] sum count
    set mean [expr {$sum / $count}]
    set half [expr {[dict get $between $clock] / 2.0}]
    set below [expr {$arrival - $tap_arrival}]
    if {$below < 0.0} { error "apply_clock_plan: $pin arrives before its tap $tap" }
    set pins [get_pins $pin]
    if {[llength $pins] != 1} { error "apply_clock_plan: the plan's pin $pin is not in the layout" }
    set_clock_latency -max [expr {$arrival + $late_share * $below - $mean + $half}] $pins
    set_clock_latency -min [expr {$arrival - $early_share * $below - $mean - $half}] $pins
    incr set_pins
  }
  dict for {clock entry} $sums {
    lassign $entry sum count
    puts [format "clock plan: %s, mean register arrival %.3f ns over %d registers, %.3f ns lost between taps" \
            $clock [expr {$sum / $count}] $count [dict get $between $clock]]
  }
  puts [format "clock plan: %d clock pins given latencies" $set_pins]
  return $unshared
}

# ---------------------------------------------------------------------------
# Tree plan
# ---------------------------------------------------------------------------

# Lines of the tree plan of flow/clock_plan.tcl, by kind: cell, sink, gate.
proc read_tree_plan {path} {
  set plan [dict create cell {} sink {} gate {}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    set wanted [dict create cell 10 sink 4 gate 6]
    if {![dict exists $wanted $kind] || [llength $fields] != [dict get $wanted $kind]} {
      close $file
      error "read_tree_plan: $path: a line that is no cell, sink or gate: $line"
    }
    dict lappend plan $kind [lrange $fields 1 end]
  }
  close $file
  if {[llength [dict get $plan cell]] == 0 || [llength [dict get $plan sink]] == 0} {
    error "read_tree_plan: $path holds no tree"
  }
  return $plan
}

# Each clock gate at the place that the trial tree gave it. Placement then
# times each enable to where the gate will stand.
proc place_planned_gates {path} {
  set block [ord::get_db_block]
  set moved 0
  foreach entry [dict get [read_tree_plan $path] gate] {
    lassign $entry name x y orient output
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "place_planned_gates: the plan's clock gate $name is not in the layout" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Clock pins, buffers aside, in the networks of the clock ports
proc clock_pin_count {clock_ports} {
  global buffer_pattern
  set count 0
  foreach clock_name $clock_ports {
    lassign [clock_network [[[ord::get_db_block] findBTerm $clock_name] getNet]] sinks pins
    foreach iterm $pins {
      if {[$iterm isOutputSignal]} continue
      if {![string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} { incr count }
    }
  }
  return $count
}

# The trees of the plan, built again: every clock pin leaves its net, each
# buffer of the plan stands at its place between its nets, and each clock
# pin joins the net that the plan gives it. Returns the cells made.
proc build_planned_trees {path clock_ports} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set plan [read_tree_plan $path]

  set before [clock_pin_count $clock_ports]

  # The clock ports' nets keep their ports alone.
  foreach clock_name $clock_ports {
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL"} { error "build_planned_trees: no clock port $clock_name" }
    foreach iterm [[$port getNet] getITerms] { $iterm disconnect }
  }

  proc planned_net {name type} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
      $net setSigType $type
    }
    return $net
  }

  set made 0
  foreach entry [dict get $plan cell] {
    lassign $entry name master_name x y orient status input output type
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "build_planned_trees: no master $master_name for $name" }
      set inst [odb::dbInst_create $block $master $name]
      incr made
    } else {
      foreach pin {A X} { [$inst findITerm $pin] disconnect }
    }
    [$inst findITerm A] connect [planned_net $input CLOCK]
    [$inst findITerm X] connect [planned_net $output $type]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }

  foreach entry [dict get $plan sink] {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "build_planned_trees: the plan's clock pin $name/$pin is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "build_planned_trees: $name has no pin $pin" }
    $iterm disconnect
    $iterm connect [planned_net $net_name CLOCK]
  }

  foreach entry [dict get $plan gate] {
    lassign $entry name x y orient output
    set inst [$block findInst $name]
    set gated [$inst findITerm GCLK]
    $gated disconnect
    $gated connect [planned_net $output CLOCK]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Each net of the trees has one driver: a cell's output or a port.
  set nets [dict create]
  foreach entry [dict get $plan cell] { dict set nets [lindex $entry 6] 1; dict set nets [lindex $entry 7] 1 }
  foreach entry [dict get $plan sink] { dict set nets [lindex $entry 2] 1 }
  foreach entry [dict get $plan gate] { dict set nets [lindex $entry 4] 1 }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1} { error "build_planned_trees: clock net $name has $drivers drivers" }
  }

  # The same clock pins as before, each reached from its port: a register
  # that placement added would otherwise be left without a clock.
  set after [clock_pin_count $clock_ports]
  if {$after != $before} {
    error "build_planned_trees: $before clock pins reached from the ports before, $after after"
  }
  if {$after != [llength [dict get $plan sink]]} {
    error "build_planned_trees: $after clock pins in the layout, [llength [dict get $plan sink]] in the plan"
  }
  puts [format "build_planned_trees: %d buffers made, %d clock pins joined, %d clock gates placed" \
          $made [llength [dict get $plan sink]] [llength [dict get $plan gate]]]
  return $made
}
