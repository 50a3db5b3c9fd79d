# ===========================================================================
# scan_swap.tcl  Plain flops swapped for their scan twins
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The constraints name flops that are replaced here, so they are read
# again by the next stage rather than carried through the swap.
read_stage floorplan 0
set block [ord::get_db_block]
set db [ord::get_db]

# Each flop of the netlist has a twin with a scan mux; SCE goes to scan_en
# now and SCD stays open until the chains are stitched by location.
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no port scan_en"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[[$inst getMaster] isSequential] && ![$inst isBlock]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops"

# Clock gates are sequential cells with their own test pin; any other
# sequential cell left plain would break a chain.
set unexpected {}
foreach entry $plain {
  if {![string match "*(sg13g2_slgcp_1)" $entry]} { lappend unexpected $entry }
}
if {[llength $unexpected] > 0} {
  error "scan_swap: sequential cells without a scan twin: [lrange $unexpected 0 9]"
}

save_stage scan_swap
