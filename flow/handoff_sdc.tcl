# ===========================================================================
# handoff_sdc.tcl  Integration constraints of pfe for one mode
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set mode      $env(HANDOFF_MODE)
set revision  $env(HANDOFF_REVISION)
set out_dir   $env(HANDOFF_DIR)
set target    $out_dir/pfe_$mode.sdc

# The mode's own constraints on the routed block, with the tree counted,
# so that every budget that counts from the mean arrival names its
# reference register.
read_backend_stage $env(HANDOFF_DB) [list slow]
write_sdc -digits 4 $out_dir/written_$mode.sdc

# ---------------------------------------------------------------------------
# Mean clock arrival of each corner
# ---------------------------------------------------------------------------

set arrivals {}
foreach corner {slow typ fast} {
  set file [open $out_dir/arrival_$corner.tsv]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    error "handoff_sdc: arrival_$corner.tsv has no end line"
  }
  foreach line [lrange $lines 1 end-1] {
    lassign [split $line \t] row_corner clock count early late
    if {$row_corner ne $corner || ![string is double -strict $early] || ![string is double -strict $late]} {
      error "handoff_sdc: arrival_$corner.tsv: line not understood: $line"
    }
    dict set arrivals $corner $clock [list $early $late]
  }
}

# ---------------------------------------------------------------------------
# Statements
# ---------------------------------------------------------------------------

# Statements on cells inside the block (the FIFO synchronizer bounds) stay
# behind, since those crossings are closed inside it. A budget that counts
# from a reference register is referred to the clock pin by that clock's
# mean arrival, early or late as the timer takes it.
set file [open $out_dir/written_$mode.sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file

set kept {}
set referred 0
set dropped 0
foreach line [split $text \n] {
  regsub -all { {2,}} $line { } line
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[string match "current_design *" $line]} {
    incr dropped
    continue
  }
  set budget {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
  if {[regexp $budget $line -> direction value clock flags ports]} {
    if {[regexp -all -- {-(min|max)\y} $flags] != 1} {
      error "handoff_sdc: a budget with a reference register needs -min or -max: $line"
    }
    foreach corner {slow typ fast} {
      if {![dict exists $arrivals $corner $clock]} {
        error "handoff_sdc: no $corner arrival of $clock"
      }
    }
    set side [expr {[string match *-max* $flags] ? "max" : "min"}]
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set edge [expr {($direction eq "input") == ($side eq "max") ? "late" : "early"}]
    set delay "\[expr {$value $sign \[pfe_arrival $clock $edge\]}\]"
    lappend kept "set_${direction}_delay $delay -clock \[get_clocks {$clock}\] $flags $ports"
    incr referred
    continue
  }
  if {[string match *get_pins* $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$referred == 0} {
  error "handoff_sdc: no budget of $mode counts from a reference register"
}

# ---------------------------------------------------------------------------
# Integration SDC
# ---------------------------------------------------------------------------

set out [open $target w]
puts $out "# ==========================================================================="
puts $out "# pfe_$mode.sdc  Integration constraints of pfe, $revision revision"
puts $out "# ==========================================================================="
puts $out ""
puts $out "# Written by flow/handoff_sdc.tcl from [file tail $sdc_file] on the routed block."
puts $out "# Port budgets count from the mean clock arrival at the block's registers,"
puts $out "# measured per corner with sign-off's parasitics, an sg13g2_buf_4 driving"
puts $out "# each input and 5% OCV (early and late). Set pfe_corner to slow, typ or"
puts $out "# fast before this file is read. The derates at the end reach the timing"
puts $out "# models' clock-to-output arcs, which are written without them; their"
puts $out "# setup and hold arcs hold the block's own derates already."
puts $out ""
puts $out "if {!\[info exists ::pfe_corner\] || \$::pfe_corner ni {slow typ fast}} {"
puts $out "  error \"pfe_$mode.sdc: set pfe_corner to slow, typ or fast first\""
puts $out "}"
puts $out ""
puts $out "# mean arrival, ns: early, late"
puts $out "set ::pfe_arrivals {"
foreach corner {slow typ fast} {
  set fields {}
  foreach clock {clk axi_clk rd_clk} {
    lappend fields [format "%-7s {%.4f %.4f}" $clock {*}[dict get $arrivals $corner $clock]]
  }
  puts $out [format "  %-4s {%s}" $corner [join $fields "  "]]
}
puts $out "}"
puts $out ""
puts $out "proc pfe_arrival {clock edge} {"
puts $out "  lindex \[dict get \$::pfe_arrivals \$::pfe_corner \$clock\] \[expr {\$edge eq \"late\"}\]"
puts $out "}"
puts $out ""
puts $out [join $kept \n]
close $out

puts "handoff_sdc: $mode, [llength $kept] statements, $referred budgets referred to the clock pins, $dropped dropped"
