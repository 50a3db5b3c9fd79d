# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by location in each clock domain
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage place_global
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

set domain_of [dict create]
set flops_of  [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  dict set flops_of $clock_name {}
  foreach cell [all_registers -clock $clock_name -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_scan_flop $inst]} continue
    if {[dict exists $domain_of $inst]} {
      error "scan_stitch: [$inst getName] is clocked by both [dict get $domain_of $inst] and $clock_name"
    }
    dict set domain_of $inst $clock_name
    dict lappend flops_of $clock_name $inst
  }
}

set unclocked {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain_of $inst]} { lappend unclocked [$inst getName] }
}
if {[llength $unclocked] > 0} {
  error "scan_stitch: [llength $unclocked] scan flops without a clock, such as [lrange $unclocked 0 4]"
}

# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------

# A flop whose outputs feed the data pin of one flop of its own domain and
# nothing else stays right in front of that flop. Synchronizer stages thus
# follow each other in the chain, so no chain ends on a first stage and no
# stage gains a second reader.
proc only_reader {inst} {
  set reader ""
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} { return "" }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
      if {$reader ne "" || $pin ne "Q" || [[$load getMTerm] getName] ne "D"} { return "" }
      set reader [$load getInst]
    }
  }
  return $reader
}

set next_of [dict create]
set has_previous [dict create]
foreach inst [dict keys $domain_of] {
  set reader [only_reader $inst]
  if {$reader eq "" || ![dict exists $domain_of $reader]} continue
  if {[dict get $domain_of $reader] ne [dict get $domain_of $inst]} continue
  dict set next_of $inst $reader
  dict set has_previous $reader 1
}

proc walk {first} {
  global next_of
  set segment [list $first]
  set inst $first
  while {[dict exists $next_of $inst]} {
    set inst [dict get $next_of $inst]
    if {$inst eq $first} break
    lappend segment $inst
  }
  return $segment
}

# Segments start at flops that follow no other; a ring of such flops is
# opened at any of its members.
set segments_of [dict create]
set placed [dict create]
foreach clock_name [dict keys $flops_of] {
  dict set segments_of $clock_name {}
  foreach inst [dict get $flops_of $clock_name] {
    if {[dict exists $has_previous $inst]} continue
    set segment [walk $inst]
    foreach member $segment { dict set placed $member 1 }
    dict lappend segments_of $clock_name $segment
  }
  foreach inst [dict get $flops_of $clock_name] {
    if {[dict exists $placed $inst]} continue
    set segment [walk $inst]
    foreach member $segment { dict set placed $member 1 }
    dict lappend segments_of $clock_name $segment
  }
}

# ---------------------------------------------------------------------------
# Chains per domain
# ---------------------------------------------------------------------------

# Chains are divided by flop count, at least one a domain.
set total 0
dict for {clock_name flops} $flops_of { incr total [llength $flops] }
set chains_of [dict create]
dict for {clock_name flops} $flops_of {
  if {[llength $flops] == 0} continue
  dict set chains_of $clock_name \
    [expr {max(1, round(double($scan_chain_count) * [llength $flops] / $total))}]
}
proc chain_sum {} {
  global chains_of
  set sum 0
  dict for {clock_name count} $chains_of { incr sum $count }
  return $sum
}
while {[chain_sum] != $scan_chain_count} {
  set best ""
  set best_load 0
  dict for {clock_name count} $chains_of {
    set load [expr {double([llength [dict get $flops_of $clock_name]]) / $count}]
    if {[chain_sum] < $scan_chain_count && ($best eq "" || $load > $best_load)} {
      set best $clock_name
      set best_load $load
    }
    if {[chain_sum] > $scan_chain_count && $count > 1 && ($best eq "" || $load < $best_load)} {
      set best $clock_name
      set best_load $load
    }
  }
  if {$best eq ""} {
    error "scan_stitch: $scan_chain_count chains cannot serve [dict size $chains_of] clock domains"
  }
  dict incr chains_of $best [expr {[chain_sum] < $scan_chain_count ? 1 : -1}]
}

# Each domain is cut into upright slices of equal flop count, one chain a
# slice, and each slice is walked in bands of 20 um, south to north,
# turning at the end of every band.
set band_height [dbu 20.0]
proc segment_x {segment} { return [lindex [location [lindex $segment 0]] 0] }
proc segment_y {segment} { return [lindex [location [lindex $segment 0]] 1] }

set chains {}
dict for {clock_name chain_count} $chains_of {
  set segments [lsort -command {apply {{a b} {
    expr {[segment_x $a] - [segment_x $b]}}}} [dict get $segments_of $clock_name]]
  set flop_count [llength [dict get $flops_of $clock_name]]
  set slices {}
  set slice {}
  set taken 0
  foreach segment $segments {
    lappend slice $segment
    incr taken [llength $segment]
    if {[llength $slices] < $chain_count - 1 &&
        $taken >= double($flop_count) * ([llength $slices] + 1) / $chain_count} {
      lappend slices $slice
      set slice {}
    }
  }
  lappend slices $slice
  foreach slice $slices {
    set keyed {}
    foreach segment $slice {
      set band [expr {[segment_y $segment] / $band_height}]
      set along [expr {$band % 2 == 0 ? [segment_x $segment] : -[segment_x $segment]}]
      lappend keyed [list $band $along $segment]
    }
    set order {}
    foreach item [lsort -integer -index 1 $keyed] {
      lappend order $item
    }
    set order [lsort -integer -index 0 $order]
    set chain {}
    foreach item $order { set chain [concat $chain [lindex $item 2]] }
    lappend chains [list $clock_name $chain]
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc port_bit {bus index} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${bus}\\\\?\\\[${index}\\\\?\\\]\$" [$bterm getName]]} { return $bterm }
  }
  error "scan_stitch: no port ${bus}\[$index\]"
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set chain_file [open $flow_dir/scan_chains.tsv w]
puts $chain_file "# Scan chains of pfe, written by flow/scan_stitch.tcl. Position 0 takes scan_in,"
puts $chain_file "# the last position drives scan_out. Instance names are those of the layout netlist."
puts $chain_file "chain\tposition\tclock\tinstance\tcell"

set index 0
foreach entry $chains {
  lassign $entry clock_name chain

  set scan_in [port_bit scan_in $index]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    puts $chain_file [join [list $index $position $clock_name \
      [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]] "\t"]
    incr position
  }

  # The RTL ties scan_out low until the chains exist.
  set scan_out [port_bit scan_out $index]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set drivers {}
    set readers 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
    }
    if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
      foreach driver $drivers {
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
          error "scan_stitch: scan_out\[$index\] was driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts [format "scan_stitch: chain %2d  %-8s %5d flops" $index $clock_name [llength $chain]]
  incr index
}
close $chain_file

save_stage scan_stitch
