# ===========================================================================
# pfe_shift.sdc  Scan shift constraints of the peak finder
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set shift_period 40.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
create_clock -name rd_clk  -period $shift_period [get_ports rd_clk]

# setup 3% of the period
set_clock_uncertainty -setup [expr {ceil(30.0 * $shift_period) / 1000.0}] [all_clocks]
set_clock_uncertainty -hold  0.050                                        [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# These two inputs define shift mode. Every flop takes its scan input, every
# clock gate is open, and each reset synchronizer passes its port through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.015                         [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# every data port gets the scan ports' share of the period
set port_budget [expr {0.4 * $shift_period}]

# ---------------------------------------------------------------------------
# clk: pixel input stream
# ---------------------------------------------------------------------------

set outside(clk) [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_data* pix_valid pix_sof pix_eor}]

set_input_delay  {*}$outside(clk) -max $port_budget $pixel_inputs
set_input_delay  {*}$outside(clk) -min 0.0          $pixel_inputs
set_output_delay {*}$outside(clk) -max $port_budget [get_ports pix_ready]
set_output_delay {*}$outside(clk) -min 0.0          [get_ports pix_ready]

# ---------------------------------------------------------------------------
# clk: core reset
# ---------------------------------------------------------------------------

# launch clock for check_setup, timed by the bound below
set_input_delay 0.0 -clock clk [get_ports rst_n]

# In test mode rst_n reaches every core flop directly, and the tester changes
# it only between shift cycles, so its edge has to land within one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between rst_n and any clock.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# axi_clk: AXI4-Lite slave
# ---------------------------------------------------------------------------

set outside(axi_clk) [at_mean_arrival axi_clk]
set axi_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

set_input_delay  {*}$outside(axi_clk) -max $port_budget $axi_inputs
set_input_delay  {*}$outside(axi_clk) -min 0.0          $axi_inputs
set_output_delay {*}$outside(axi_clk) -max $port_budget $axi_outputs
set_output_delay {*}$outside(axi_clk) -min 0.0          $axi_outputs

# ---------------------------------------------------------------------------
# axi_clk: AXI reset
# ---------------------------------------------------------------------------

# launch clock for check_setup, timed by the bound below
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]

# In test mode axi_rst_n reaches every AXI flop directly, and the tester
# changes it only between shift cycles, so its edge has to land within one
# period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports axi_rst_n]
# No hold relation exists between axi_rst_n and any clock.
set_false_path -hold -from [get_ports axi_rst_n]

# ---------------------------------------------------------------------------
# rd_clk: peak output stream
# ---------------------------------------------------------------------------

set outside(rd_clk) [at_mean_arrival rd_clk]

set_output_delay {*}$outside(rd_clk) -max $port_budget [get_ports {pk_data* pk_valid}]
set_output_delay {*}$outside(rd_clk) -min 0.0          [get_ports {pk_data* pk_valid}]
set_input_delay  {*}$outside(rd_clk) -max $port_budget [get_ports pk_ready]
set_input_delay  {*}$outside(rd_clk) -min 0.0          [get_ports pk_ready]

# ---------------------------------------------------------------------------
# rd_clk: readout reset
# ---------------------------------------------------------------------------

# launch clock for check_setup, timed by the bound below
set_input_delay 0.0 -clock rd_clk [get_ports rd_rst_n]

# In test mode rd_rst_n reaches every readout flop directly, and the tester
# changes it only between shift cycles, so its edge has to land within one
# period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rd_rst_n]
# No hold relation exists between rd_rst_n and any clock.
set_false_path -hold -from [get_ports rd_rst_n]

# ---------------------------------------------------------------------------
# clk and rd_clk: peak FIFO pointers and handshake
# ---------------------------------------------------------------------------

# first stages of the FIFO's synchronizers
set fifo_capture [get_pins u_peak_fifo.*first_stage*/D]

# clk and rd_clk stay unrelated in shift as in functional use. The Gray
# pointers and handshake flags change one bit at a time into two-flop
# synchronizers, so the path only has to settle within one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks {clk rd_clk}] -to $fifo_capture
# A synchronizer has no hold relation to the foreign clock.
set_false_path -hold -from [get_clocks {clk rd_clk}] -to $fifo_capture

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Each chain stays in one clock domain, so every scan port is timed against
# the clock of the flops that it reaches. Before the chains are stitched a
# scan port reaches no flop and is timed against clk.
proc scan_port_clocks {port} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
  }
  if {![llength $cells]} {
    return clk
  }
  set clock_pins [get_pins -of_objects $cells -filter "is_register_clock"]
  if {![llength $clock_pins]} {
    return clk
  }
  set names {}
  foreach pin $clock_pins {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  if {![llength $names]} {
    error "scan port [get_full_name $port] reaches flops that no clock reaches"
  }
  lsort -unique $names
}

foreach port [get_ports {scan_in* scan_out*}] {
  set direction [get_property $port direction]
  set add {}
  foreach clock [scan_port_clocks $port] {
    if {$direction eq "input"} {
      set_input_delay  {*}$outside($clock) -max $port_budget {*}$add $port
      set_input_delay  {*}$outside($clock) -min 0.0 -add_delay $port
    } else {
      set_output_delay {*}$outside($clock) -max $port_budget {*}$add $port
      set_output_delay {*}$outside($clock) -min 0.0 -add_delay $port
    }
    set add -add_delay
  }
}
