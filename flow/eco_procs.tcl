# ===========================================================================
# eco_procs.tcl  Shared procedures of the ECO stages
# ===========================================================================

set base_dir $env(BASE_DIR)

source [file join [file dirname [info script]] interfaces.tcl]

# Ports whose pins the ECO moves
set moved_ports {pk_data* pk_valid pk_ready}

# ---------------------------------------------------------------------------
# Interface slack
# ---------------------------------------------------------------------------

# Worst setup slack at slow and hold slack at fast of each interface's port
# paths, one line each, with the path's far end.
proc interface_slacks {label} {
  global interfaces
  foreach {name direction ports} $interfaces {
    set line [format "%s: %-9s" $label $name]
    foreach {delay corner check} {max slow setup min fast hold} {
      lassign [interface_path $name $direction $ports $delay $corner] slack far
      append line [format "  %s %s %7.3f ns (%s)" $check $corner $slack $far]
    }
    puts $line
  }
}

# ---------------------------------------------------------------------------
# Change record
# ---------------------------------------------------------------------------

# Each instance's master, place and orientation, for counting what a stage
# added, removed, resized and moved.
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $places
}

# Each net's connections with the places of the cells and pins on them, so
# that a net whose pins changed or moved shows up as a different entry.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend terms [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

proc is_filler {master} {
  global fill_cells
  return [expr {[lsearch -exact $fill_cells $master] >= 0}]
}
