# ===========================================================================
# ties.tcl  Tie cells shared by nearby constant pins
# ===========================================================================

# Electrical repair gives every constant pin a tie cell of its own: about
# 2,160, mostly on the reset pins of scan flops that have no reset and on
# the SRAMs' test pins. Pins of one constant that lie in one square of
# tie_share_bin share a tie cell, up to the kit's fanout of 8, which stands
# at the centre of its pins. Spare cells keep their own ties. Later repair
# splits any tie net again unless the net is under dont_touch.
set tie_share_bin    30.0
set tie_share_fanout 8

# A pin's own place: an SRAM's test pins spread along its whole lower edge,
# and grouping them by the macro's origin drew Metal1 ties 200 um long
# beside the macro's supply bar.
proc tie_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  return [[$iterm getInst] getLocation]
}

proc share_tie_cells {} {
  global tie_pattern tie_share_bin tie_share_fanout
  set block [ord::get_db_block]
  set bin [dbu $tie_share_bin]

  # Constant pins by tie master and square
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $tie_pattern $master] || [string match spare_* [$inst getName]]} continue
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [tie_pin_xy $iterm] x y
      dict lappend groups [list $master [expr {$x / $bin}] [expr {$y / $bin}]] [list $iterm $inst]
    }
  }

  # One tie for each group of pins
  set before [cell_count $tie_pattern]
  set removed 0
  set kept_nets {}
  dict for {key members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $tie_share_fanout} {
      set group [lrange $members $first [expr {$first + $tie_share_fanout - 1}]]
      lassign [lindex $group 0] keep_pin keep_tie
      set keep_net [$keep_pin getNet]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member iterm tie
        lassign [tie_pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
        if {$tie eq $keep_tie} continue
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $keep_net
        if {[llength [$net getITerms]] <= 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          incr removed
        }
      }
      set count [llength $group]
      $keep_tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $keep_tie setPlacementStatus PLACED
      lappend kept_nets [$keep_net getName]
    }
  }
  foreach name [lsort -unique $kept_nets] { set_dont_touch [get_nets $name] }
  puts "ties: $removed of $before tie cells removed, the rest shared by up to $tie_share_fanout pins"
}
