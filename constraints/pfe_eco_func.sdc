# ===========================================================================
# pfe_eco_func.sdc  Functional-mode constraints of the ECO revision
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period    5.714
set axi_period     [expr {2 * $core_period}]
set readout_period 10.0

create_clock -name clk     -period $core_period    [get_ports clk]
create_clock -name axi_clk -period $axi_period     [get_ports axi_clk]
create_clock -name rd_clk  -period $readout_period [get_ports rd_clk]

# setup 3% of each period, rounded up to the picosecond
foreach {clock period} [list clk $core_period axi_clk $axi_period rd_clk $readout_period] {
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold  0.050                                  [get_clocks $clock]
}

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional use, so the scan
# multiplexers and clock-gate test pins are held at their functional value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.015                         [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# clk: pixel input stream
# ---------------------------------------------------------------------------

set outside(clk) [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_data* pix_valid pix_sof pix_eor}]

# 3.9 ns, 68% of the 5.714 ns clk period, leaving 1.64 ns inside the block:
# the frame assembler's outputs arrive later in the revised top floorplan
set_input_delay  {*}$outside(clk) -max 3.9 $pixel_inputs
set_input_delay  {*}$outside(clk) -min 0.0 $pixel_inputs
set_output_delay {*}$outside(clk) -max 2.5 [get_ports pix_ready]
set_output_delay {*}$outside(clk) -min 0.0 [get_ports pix_ready]

# ---------------------------------------------------------------------------
# clk: core reset
# ---------------------------------------------------------------------------

# launch clock for check_setup, timed by the bound below
set_input_delay 0.0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and enters through its own synchronizers, so its
# release only has to reach their first stages within one clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between rst_n and any clock.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# clk: line-buffer read data
# ---------------------------------------------------------------------------

set line_buffer_clocks [get_pins u_line_buffer.g_bank*.u_sram.u_macro/A_CLK]
set read_data_flops    [get_pins {u_line_buffer.g_bank*.odd_capture*/D u_line_buffer.g_bank*.mouth*/D}]

# A bank makes no read access in the cycle after a read, and these flops take
# DOUT only on the first beat of the next word, two or more edges later
# (proved by make line-buffer-read). On the second beat the mouth takes the
# captured bits, and its multiplexer's steady select masks DOUT's change.
set_multicycle_path -setup 2 -from $line_buffer_clocks -to $read_data_flops
set_multicycle_path -hold  1 -from $line_buffer_clocks -to $read_data_flops

# ---------------------------------------------------------------------------
# axi_clk: AXI4-Lite slave
# ---------------------------------------------------------------------------

set outside(axi_clk) [at_mean_arrival axi_clk]
set axi_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

set_input_delay  {*}$outside(axi_clk) -max 7.1 $axi_inputs
set_input_delay  {*}$outside(axi_clk) -min 0.0 $axi_inputs
set_output_delay {*}$outside(axi_clk) -max 7.1 $axi_outputs
set_output_delay {*}$outside(axi_clk) -min 0.0 $axi_outputs

# ---------------------------------------------------------------------------
# axi_clk: AXI reset
# ---------------------------------------------------------------------------

# launch clock for check_setup, timed by the bound below
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]

# axi_rst_n is asynchronous and enters through its own synchronizers, so its
# release only has to reach their first stages within one axi_clk period.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
# No hold relation exists between axi_rst_n and any clock.
set_false_path -hold -from [get_ports axi_rst_n]

# ---------------------------------------------------------------------------
# rd_clk: peak output stream
# ---------------------------------------------------------------------------

set outside(rd_clk) [at_mean_arrival rd_clk]

# 55% of rd_clk: the serializer lies east of the block in the revised top
# floorplan, and the peak bus leaves on the east edge
set_output_delay {*}$outside(rd_clk) -max 5.5 [get_ports {pk_data* pk_valid}]
set_output_delay {*}$outside(rd_clk) -min 0.0 [get_ports {pk_data* pk_valid}]
set_input_delay  {*}$outside(rd_clk) -max 5.5 [get_ports pk_ready]
set_input_delay  {*}$outside(rd_clk) -min 0.0 [get_ports pk_ready]

# ---------------------------------------------------------------------------
# rd_clk: readout reset
# ---------------------------------------------------------------------------

# launch clock for check_setup, timed by the bound below
set_input_delay 0.0 -clock rd_clk [get_ports rd_rst_n]

# rd_rst_n is asynchronous and enters through its own synchronizers, so its
# release only has to reach their first stages within one rd_clk period.
set_max_delay $readout_period -ignore_clock_latency -from [get_ports rd_rst_n]
# No hold relation exists between rd_rst_n and any clock.
set_false_path -hold -from [get_ports rd_rst_n]

# ---------------------------------------------------------------------------
# clk and rd_clk: peak FIFO pointers and handshake
# ---------------------------------------------------------------------------

# first stages of the FIFO's synchronizers
set fifo_capture [get_pins u_peak_fifo.*first_stage*/D]

# clk and rd_clk are asynchronous. The Gray pointers and handshake flags
# change one bit at a time into two-flop synchronizers, so the path only has
# to settle within one period of the faster clock, whatever the tree latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk rd_clk}] -to $fifo_capture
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

# 40% of the chain's clock, the share that shift gives them
set scan_share 0.4

foreach port [get_ports {scan_in* scan_out*}] {
  set direction [get_property $port direction]
  set add {}
  foreach clock [scan_port_clocks $port] {
    set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
    if {$direction eq "input"} {
      set_input_delay  {*}$outside($clock) -max $budget {*}$add $port
      set_input_delay  {*}$outside($clock) -min 0.0 -add_delay $port
    } else {
      set_output_delay {*}$outside($clock) -max $budget {*}$add $port
      set_output_delay {*}$outside($clock) -min 0.0 -add_delay $port
    }
    set add -add_delay
  }
}
