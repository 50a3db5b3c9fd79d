# ===========================================================================
# clock_plan.tcl  Clock arrivals of a trial tree, for placement repair
# ===========================================================================

# The trees of flow/cts.tcl are built, as they stand, on the globally placed
# and stitched layout (PLACED_DB), and saved in a folder of their own
# (BACKEND_DIR). Each clock pin's arrival goes to the plan that placement
# repair times against (flow/clock_plan_procs.tcl), and the trees
# themselves, cell by cell, to the tree plan that the tree stage builds
# again on the repaired placement (clock_tree_scheme planned): built anew
# there, the trees came out up to 0.2 ns off the trial's at single clock
# pins, since the builder's clusters follow small moves of the sinks.
source [file join [file dirname [info script]] settings.tcl]
set ::env(CLOCK_TREE_SCHEME) $clock_trial_scheme
source [file join [file dirname [info script]] cts.tcl]

# ---------------------------------------------------------------------------
# Arrivals without derates
# ---------------------------------------------------------------------------

# Nominal delays at the slow corner on placement-estimated wires. The
# derates are applied to the part below the shared point when the plan is
# read, as sign-off applies them with reconvergence pessimism removed.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
estimate_parasitics -placement

proc pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock_plan: no clock arrival at $name"
  }
  return $value
}

set plan_path $flow_dir/clock_plan.tsv
set plan [open $plan_path w]
puts $plan "# Clock plan of pfe, written by flow/clock_plan.tcl from a trial tree on the placed layout;"
puts $plan "# nominal rising arrivals at the slow corner, placement-estimated wires, in ns. branch is the"
puts $plan "# output of the trunk repeater that feeds the tap, repeater its place along the trunk, feed the"
puts $plan "# trunk pin ahead of the tap and its pads, tap the tap's output."
puts $plan [join {clock tap repeater branch feed tap_arrival kind pin arrival} "\t"]

# The trunk repeater whose output net feeds a tap or its first pad
proc feeding_repeater {pin} {
  set net [[[ord::get_db_block] findInst [file dirname $pin]] findITerm [file tail $pin]]
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "clock_plan: nothing drives $pin"
}

set rows 0
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(\w+)_tap_\d+$} $name -> clock_name]} continue
  set first [$block findInst "${name}_pad_0"]
  set feed_pin [expr {$first eq "NULL" ? "$name/A" : "${name}_pad_0/A"}]
  set feed [pin_arrival $feed_pin]
  set repeater [feeding_repeater $feed_pin]
  if {![regexp {_trunk_(\d+)$} [$repeater getName] -> repeater_index]} {
    error "clock_plan: $feed_pin is fed by [$repeater getName], not a trunk repeater"
  }
  set branch [pin_arrival [$repeater getName]/X]
  set tap [pin_arrival $name/X]
  lassign [clock_network [[$inst findITerm X] getNet]] sinks pins
  foreach iterm $pins {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match $buffer_pattern [$master getName]]} continue
    if {[$master getName] eq $clock_gate_cell} {
      set kind gate
    } elseif {[$master isBlock]} {
      set kind macro
    } else {
      set kind register
    }
    set pin [pin_name $iterm]
    puts $plan [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%s\t%s\t%.4f" $clock_name $name $repeater_index $branch \
      $feed $tap $kind $pin [pin_arrival $pin]]
    dict incr counts "$clock_name $kind"
    incr rows
  }
}
close $plan

dict for {key count} $counts {
  puts "clock_plan: $key, $count clock pins"
}
puts "clock_plan: $rows clock pins written to $plan_path"

# ---------------------------------------------------------------------------
# Tree plan
# ---------------------------------------------------------------------------

# Every buffer of the clock networks with its master, place, orientation,
# status and nets; every other clock pin (register, macro, clock gate) with
# its net; every clock gate's place, which the tree stage moved to the
# centre of its registers, and its output net, which a buffer after the
# gate takes over. Names are the layout's.
set tree_path $flow_dir/clock_tree_plan.tsv
set tree [open $tree_path w]
puts $tree "# Tree plan of pfe, written by flow/clock_plan.tcl from the trial tree; places in database units."
set cells 0
set sinks 0
set gates 0
foreach clock_name $clock_ports {
  set port_net [[$block findBTerm $clock_name] getNet]
  lassign [clock_network $port_net] found pins
  foreach iterm $pins {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set net [[$iterm getNet] getName]
    if {[string match $buffer_pattern $master]} {
      lassign [$inst getLocation] x y
      set output [[$inst findITerm X] getNet]
      puts $tree [join [list cell [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus] \
        $net [$output getName] [$output getSigType]] "\t"]
      incr cells
    } else {
      puts $tree [join [list sink [$inst getName] [[$iterm getMTerm] getName] $net] "\t"]
      incr sinks
    }
    if {$master eq $clock_gate_cell} {
      lassign [$inst getLocation] x y
      puts $tree [join [list gate [$inst getName] $x $y [$inst getOrient] [[[$inst findITerm GCLK] getNet] getName]] "\t"]
      incr gates
    }
  }
}
close $tree
puts "clock_plan: tree plan of $cells buffers, $sinks clock pins and $gates clock gates written to $tree_path"
