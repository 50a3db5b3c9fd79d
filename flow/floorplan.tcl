# ===========================================================================
# floorplan.tcl  Outline, macros, keep-outs and pins of pfe
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Core size from the synthesized area
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Row and site of the kit, for rounding the outline.
set core_site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set core_site $found }
}
if {$core_site eq ""} {
  error "floorplan: no site $site in the LEF files"
}
set row_height [microns [$core_site getHeight]]
set site_width [microns [$core_site getWidth]]

# 48% of cells and macros over a 3:1 core. The height, sqrt(area / 0.48 / 3),
# is rounded to whole rows, and the width, area / 0.48 / height, to whole
# sites, so that the rounding moves the aspect a little and not utilization.
set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
if {$frozen_core_width ne ""} {
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}

# Line-buffer column: four SRAMs, two pin channels and a joint, flush with
# the north edge. Under it, from the south edge up: a FIFO SRAM, its halo,
# the 80 um channel above its pins and the column's own halo.
set lb_master   [[ord::get_db] findMaster $line_buffer_master]
set fifo_master_db [[ord::get_db] findMaster $fifo_master]
set lb_width    [microns [$lb_master getWidth]]
set lb_height   [microns [$lb_master getHeight]]
set fifo_width  [microns [$fifo_master_db getWidth]]
set fifo_height [microns [$fifo_master_db getHeight]]
set column_height [expr {4 * $lb_height + 2 * $line_buffer_channel + $line_buffer_joint}]
set fifo_stack    [expr {$fifo_height + $fifo_halo + $fifo_channel}]
set fifo_pair     [expr {2 * $fifo_width + 4 * $fifo_halo}]

# Columns flush with the south edge leave the west pins and the clock trunks
# a strip along the north edge: 60 um of west pins, three trunk lines 15 um
# apart and a margin of 10 um at each end.
set west_strip    120.0

switch $macro_arrangement {
  columns_fifo_under {
    set least_height [expr {$column_height + $line_buffer_halo + $fifo_channel + $fifo_halo + $fifo_height}]
    set least_width  [expr {max(2 * ($lb_width + $line_buffer_halo), 2 * ($fifo_width + $fifo_halo))}]
    set fit_rule     "a line-buffer column over the FIFO channel and a FIFO SRAM, and two columns or two FIFO SRAMs wide"
  }
  columns_south {
    set least_height [expr {max($column_height + $line_buffer_halo + $west_strip, $fifo_stack)}]
    set least_width  [expr {2 * ($lb_width + $line_buffer_halo) + $fifo_pair}]
    set fit_rule     "a line-buffer column under the west pins and the clock trunks, and two columns with the FIFO pair between them"
  }
  columns_fifo_between {
    set least_height [expr {max($column_height + $line_buffer_halo, $fifo_stack)}]
    set least_width  [expr {2 * ($lb_width + $line_buffer_halo) + $fifo_pair}]
    set fit_rule     "a line-buffer column, and two columns with the FIFO pair between them"
  }
  stacks {
    set least_height [expr {$lb_width + $line_buffer_halo + $fifo_stack}]
    set least_width  [expr {max(2 * ($column_height + $line_buffer_halo), $fifo_pair)}]
    set fit_rule     "a turned line buffer over the FIFO channel, and two stacks or the FIFO pair wide"
  }
  default {
    error "floorplan: no macro arrangement $macro_arrangement"
  }
}

puts [format "floorplan: core %.2f x %.2f um; the macros need at least %.2f x %.2f um" \
        $core_width $core_height $least_width $least_height]
if {$core_height < $least_height || $core_width < $least_width} {
  error [format "floorplan: the macros do not fit a %.2f x %.2f um core, which must be %.2f um high and %.2f um\
 wide for %s" $core_width $core_height $least_height $least_width $fit_rule]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
        $cell_area $macro_area $core_width $core_height \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}

# Grid straps snap to these; TopMetal2 gets none, as it carries nothing.
make_tracks TopMetal1

# ---------------------------------------------------------------------------
# Line buffers
# ---------------------------------------------------------------------------

# Columns stand flush with the west and east core edges, banks 0-3 west and
# 4-7 east, top to bottom. The upper SRAM of a pair is R0 with its pins at
# the bottom, the lower one MX, so both face the 80 um channel between them.
proc on_grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

set line_buffers {}
set fifos {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $line_buffer_master { lappend line_buffers $inst } \
    $fifo_master        { lappend fifos $inst }
}
if {[llength $line_buffers] != 8 || [llength $fifos] != 2} {
  error "expected 8 line buffers and 2 FIFO SRAMs, found [llength $line_buffers] and [llength $fifos]"
}

# Distance from the column's top to the bottom of each row of a column.
# The columns stand flush with the north edge, or with the south edge in
# the columns_south arrangement.
if {$macro_arrangement eq "columns_south"} {
  set column_top [expr {$core_y0 + $column_height}]
} else {
  set column_top $core_y1
}
set bank_offsets [list \
  [expr {$lb_height}] \
  [expr {2 * $lb_height + $line_buffer_channel}] \
  [expr {3 * $lb_height + $line_buffer_channel + $line_buffer_joint}] \
  [expr {4 * $lb_height + 2 * $line_buffer_channel + $line_buffer_joint}]]
set bank_orients {R0 MX R0 MX}

# Stacks: the SRAMs turned upright and side by side, flush with the north
# edge, banks 0-3 west and 4-7 east from the outer edge in. The left SRAM
# of a pair is R90 with its pins east, the right one R270 with its pins
# west, so both face the 80 um channel between them, which opens south.
set stack_width   $column_height
set stack_offsets [list \
  0.0 \
  [expr {$lb_height + $line_buffer_channel}] \
  [expr {2 * $lb_height + $line_buffer_channel + $line_buffer_joint}] \
  [expr {3 * $lb_height + 2 * $line_buffer_channel + $line_buffer_joint}]]
set stack_orients {R90 R270 R90 R270}

foreach inst $line_buffers {
  if {![regexp {g_bank\W*(\d+)} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  set row [expr {$bank % 4}]
  if {$macro_arrangement eq "stacks"} {
    set west_x [expr {$core_x0 + [lindex $stack_offsets $row]}]
    set east_x [expr {$core_x1 - [lindex $stack_offsets $row] - $lb_height}]
    set x [expr {$bank < 4 ? $west_x : $east_x}]
    set y [expr {$core_y1 - $lb_width}]
    set orient [lindex $stack_orients [expr {$bank < 4 ? $row : 3 - $row}]]
  } else {
    set x [expr {$bank < 4 ? $core_x0 : $core_x1 - $lb_width}]
    set y [expr {$column_top - [lindex $bank_offsets $row]}]
    set orient [lindex $bank_orients $row]
  }
  $inst setOrient $orient
  $inst setLocation [dbu [on_grid $x]] [dbu [on_grid $y]]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Peak FIFO
# ---------------------------------------------------------------------------

# Side by side on the south edge, centered under the compute core and, as
# far as they are wider than it, under the line-buffer columns. Flipped so
# that their pins face north into their channel; the low half west.
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set fifo_y $core_y0
foreach inst $fifos {
  if {[string match "*sram_low*" [$inst getName]]} {
    set x [expr {$core_middle - $fifo_halo - $fifo_width}]
  } else {
    set x [expr {$core_middle + $fifo_halo}]
  }
  $inst setOrient MX
  $inst setLocation [dbu [on_grid $x]] [dbu [on_grid $fifo_y]]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

proc hard_blockage {x0 y0 x1 y1} {
  return [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [hard_blockage $x0 $y0 $x1 $y1]
  $blockage setSoft
  return $blockage
}

# Halos on every macro, as hard placement blockages.
foreach inst [concat $line_buffers $fifos] {
  set halo [expr {[lsearch $fifos $inst] >= 0 ? $fifo_halo : $line_buffer_halo}]
  set box [$inst getBBox]
  hard_blockage \
    [expr {max($core_x0, [microns [$box xMin]] - $halo)}] [expr {max($core_y0, [microns [$box yMin]] - $halo)}] \
    [expr {min($core_x1, [microns [$box xMax]] + $halo)}] [expr {min($core_y1, [microns [$box yMax]] + $halo)}]
}

if {$macro_arrangement eq "stacks"} {
  # The joints hold no pins, so no cells either.
  set stack_bottom [expr {$core_y1 - $lb_width}]
  set joint_x0 [expr {$core_x0 + [lindex $stack_offsets 2] - $line_buffer_joint}]
  hard_blockage $joint_x0 [expr {$stack_bottom - $line_buffer_halo}] [expr {$joint_x0 + $line_buffer_joint}] $core_y1
  set joint_x1 [expr {$core_x1 - [lindex $stack_offsets 2] + $line_buffer_joint}]
  hard_blockage [expr {$joint_x1 - $line_buffer_joint}] [expr {$stack_bottom - $line_buffer_halo}] $joint_x1 $core_y1

  # Soft blockages at the open end of each pin channel keep unrelated
  # logic out, since a full channel overflows at its mouth.
  foreach row {0 2} {
    set west_left  [expr {$core_x0 + [lindex $stack_offsets $row] + $lb_height + $line_buffer_halo}]
    set west_right [expr {$core_x0 + [lindex $stack_offsets [expr {$row + 1}]] - $line_buffer_halo}]
    soft_blockage $west_left [expr {$stack_bottom - $line_buffer_halo}] $west_right \
      [expr {$stack_bottom + $channel_mouth}]
    set east_left  [expr {$core_x1 - [lindex $stack_offsets [expr {$row + 1}]] + $line_buffer_halo}]
    set east_right [expr {$core_x1 - [lindex $stack_offsets $row] - $lb_height - $line_buffer_halo}]
    soft_blockage $east_left [expr {$stack_bottom - $line_buffer_halo}] $east_right \
      [expr {$stack_bottom + $channel_mouth}]
  }
} else {
  # The joints hold no pins, so no cells either.
  set joint_top [expr {$column_top - [lindex $bank_offsets 1]}]
  hard_blockage $core_x0 [expr {$joint_top - $line_buffer_joint}] \
    [expr {$core_x0 + $lb_width + $line_buffer_halo}] $joint_top
  hard_blockage [expr {$core_x1 - $lb_width - $line_buffer_halo}] [expr {$joint_top - $line_buffer_joint}] \
    $core_x1 $joint_top

  # Soft blockages at the open end of each pin channel keep unrelated
  # logic out, since a full channel overflows at its mouth.
  foreach row {0 2} {
    set channel_top    [expr {$column_top - [lindex $bank_offsets $row] - $line_buffer_halo}]
    set channel_bottom [expr {$column_top - [lindex $bank_offsets [expr {$row + 1}]] + $lb_height + $line_buffer_halo}]
    set west_mouth [expr {$core_x0 + $lb_width}]
    soft_blockage [expr {$west_mouth - $channel_mouth}] $channel_bottom \
      [expr {$west_mouth + $line_buffer_halo}] $channel_top
    set east_mouth [expr {$core_x1 - $lb_width}]
    soft_blockage [expr {$east_mouth - $line_buffer_halo}] $channel_bottom \
      [expr {$east_mouth + $channel_mouth}] $channel_top
  }
}

cut_rows -halo_width_x $line_buffer_halo -halo_width_y $line_buffer_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc port_bits {patterns {taken {}}} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[lsearch -exact $taken $name] < 0} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

# Until a part's outline is frozen, its pins are C0's, each edge moved as
# a whole by whole tracks: the north and south edges keep their distance
# from the die's middle, and the west edge stays, or is centred under the
# line buffers where they come lower. The table that this writes is frozen
# with the outline.
proc derive_pin_table {source target west_bottom west_top} {
  global core_x0 core_x1 core_y0 core_y1 core_margin_x core_margin_y track_x_pitch track_y_pitch frozen_outlines
  lassign [dict get $frozen_outlines c0] source_core_width source_core_height
  set source_width  [expr {$source_core_width + 2 * $core_margin_x}]
  set source_height [expr {$source_core_height + 2 * $core_margin_y}]
  set die_width     [expr {$core_x1 + $core_margin_x}]
  set die_height    [expr {$core_y1 + $core_margin_y}]

  set rows {}
  set west_low  1e9
  set west_high -1e9
  set input [open $source]
  foreach line [split [read $input] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lappend rows [split $line ,]
    lassign [lindex $rows end] name direction edge order layer x y
    if {$edge eq "west"} {
      set west_low  [expr {min($west_low, $y)}]
      set west_high [expr {max($west_high, $y)}]
    }
  }
  close $input

  set shift_x [expr {round(($die_width - $source_width) / 2.0 / $track_x_pitch) * $track_x_pitch}]
  set shift_y 0.0
  if {$west_high > $west_top || $west_low < $west_bottom} {
    set west_middle [expr {($west_bottom + $west_top) / 2.0}]
    set shift_y [expr {round(($west_middle - ($west_low + $west_high) / 2.0) / $track_y_pitch) * $track_y_pitch}]
  }
  if {$west_low + $shift_y < $west_bottom || $west_high + $shift_y > $west_top} {
    error [format "floorplan: the west pins, %.2f um of them, do not fit between %.2f and %.2f um" \
      [expr {$west_high - $west_low}] $west_bottom $west_top]
  }

  set output [open $target w]
  puts $output "# [file tail $target]  Pin centres of pfe, derived by the floorplan stage from [file tail $source]"
  puts $output [format "# for a die of %.2f x %.2f um, whose outline is not frozen yet" $die_width $die_height]
  puts $output "pin,direction,edge,order,layer,x,y"
  foreach row $rows {
    lassign $row name direction edge order layer x y
    switch $edge {
      north   { set x [expr {$x + $shift_x}]; set y [expr {$y - $source_height + $die_height}] }
      south   { set x [expr {$x + $shift_x}] }
      west    { set y [expr {$y + $shift_y}] }
      default { error "floorplan: [file tail $source] puts $name on the $edge edge" }
    }
    puts $output [format "%s,%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $order $layer $x $y]
  }
  close $output
  return $target
}

# Pixel pins over the compute core, peak pins under the readout output
# stage east of the FIFO SRAMs, the rest on the west edge under the column.
if {$macro_arrangement eq "stacks"} {
  set compute_x0 [expr {$core_x0 + $stack_width + $line_buffer_halo}]
  set compute_x1 [expr {$core_x1 - $stack_width - $line_buffer_halo}]
  set column_bottom [expr {$core_y1 - $lb_width - $line_buffer_halo}]
} else {
  set compute_x0 [expr {$core_x0 + $lb_width + $line_buffer_halo}]
  set compute_x1 [expr {$core_x1 - $lb_width - $line_buffer_halo}]
  set column_bottom [expr {$core_y1 - $column_height - $line_buffer_halo}]
}

# West pins under the columns, or over them where the columns stand south.
set west_bottom [expr {$core_y0 + 10}]
set west_top    $column_bottom
if {$macro_arrangement eq "columns_south"} {
  set west_bottom [expr {$column_top + $line_buffer_halo + 10}]
  set west_top    [expr {$core_y1 - 10}]
}
set readout_x0 [expr {$core_middle + $fifo_halo + $fifo_width + $fifo_halo}]

set north_pins [port_bits pix_*]
set south_pins [concat [port_bits pk_data*] [port_bits pk_valid] [port_bits pk_ready]]
set clock_pins [port_bits {clk axi_clk rd_clk rst_n axi_rst_n rd_rst_n}]
set west_pins  [concat $clock_pins \
  [port_bits axi_* $clock_pins] \
  [port_bits {scan_en test_mode}] [port_bits scan_in*] [port_bits scan_out*]]

set_io_pin_constraint -region [format "top:%.2f-%.2f" $compute_x0 $compute_x1] -pin_names $north_pins
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $readout_x0 [expr {$core_x1 - 20}]] -pin_names $south_pins
set_io_pin_constraint -region [format "left:%.2f-%.2f" $west_bottom $west_top] -pin_names $west_pins
foreach group [list $north_pins $south_pins $west_pins] {
  set_io_pin_constraint -group -order -pin_names $group
}

# Every pin stands where the block's earlier revisions have it, so that a
# revision drops into the same chip slot: the placer's own choice moved
# whole edges by up to 63 um with a changed netlist.
if {$frozen_core_width eq ""} {
  set pin_table [derive_pin_table [file join [file dirname [info script]] pin_places.csv] \
    $flow_dir/[file tail $pin_table] $west_bottom $west_top]
}
set pin_file [open $pin_table]
set placed 0
foreach line [split [read $pin_file] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
  lassign [split $line ,] name direction edge order layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: [file tail $pin_table] names $name, which the netlist lacks"
  }
  set size [expr {$layer eq $pin_hor_layer ? {0.72 0.2} : {0.2 0.72}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
close $pin_file
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: [file tail $pin_table] places $placed pins of [llength [$block getBTerms]]"
}

# ---------------------------------------------------------------------------
# Macro legality
# ---------------------------------------------------------------------------

# Inside the core, on the manufacturing grid, clear of each other with halos.
set grid [dbu 0.005]
set macros [concat $line_buffers $fifos]
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $core_x0] || [$box yMin] < [dbu $core_y0] ||
      [$box xMax] > [dbu $core_x1] || [$box yMax] > [dbu $core_y1]} {
    puts "floorplan: [$inst getName] lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "floorplan: [$inst getName] is off the manufacturing grid"
    incr faults
  }
  set halo [dbu [expr {[lsearch $fifos $inst] >= 0 ? $fifo_halo : $line_buffer_halo}]]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] - $halo < [$obox xMax] && [$obox xMin] < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$obox yMax] && [$obox yMin] < [$box yMax] + $halo} {
      puts "floorplan: [$inst getName] or its halo overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "floorplan: $faults illegal macro placements"
}

save_stage floorplan
