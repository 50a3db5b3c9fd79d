# ===========================================================================
# eco_procs.tcl  Shared procedures of the ECO stages
# ===========================================================================

set base_dir $env(BASE_DIR)

# Ports whose pins the ECO moves, and the interfaces whose budgets it raises.
set moved_ports {pk_data* pk_valid pk_ready}

set interfaces [list \
  pix_in    from [list pix_data* pix_valid pix_sof pix_eor] \
  pix_ready to   [list pix_ready] \
  pk_out    to   [list pk_data* pk_valid] \
  pk_ready  from [list pk_ready] \
  axi_in    from [list axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready] \
  axi_out   to   [list axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid]]

# ---------------------------------------------------------------------------
# Interface slack
# ---------------------------------------------------------------------------

# Worst setup slack at slow and hold slack at fast of each interface's port
# paths, one line each, with the path's far end.
proc interface_slacks {label} {
  global interfaces
  foreach {name direction ports} $interfaces {
    set line [format "%s: %-9s" $label $name]
    foreach {delay corner} {max slow min fast} {
      set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -corner $corner \
                   -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "$label: no $delay path $direction the $name ports"
      }
      set path [lindex $paths 0]
      set far [expr {$direction eq "from" ? [get_full_name [get_property $path endpoint]] \
                                          : [get_full_name [get_property $path startpoint]]}]
      append line [format "  %s %s %7.3f ns (%s)" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
                     [get_property $path slack] $far]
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
  return [string match sg13g2_fill_* $master]
}
