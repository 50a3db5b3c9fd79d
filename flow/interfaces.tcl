# ===========================================================================
# interfaces.tcl  Port groups of each interface and their slack
# ===========================================================================

set interfaces [list \
  pix_in    from [list pix_data* pix_valid pix_sof pix_eor] \
  pix_ready to   [list pix_ready] \
  pk_out    to   [list pk_data* pk_valid] \
  pk_ready  from [list pk_ready] \
  axi_in    from [list axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready] \
  axi_out   to   [list axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid]]

# Worst path of one interface's ports: its slack and its far end, the
# register that an input reaches or that drives an output.
proc interface_path {name direction ports delay corner} {
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -corner $corner \
               -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $delay path $direction the $name ports at the $corner corner"
  }
  set path [lindex $paths 0]
  set far [expr {$direction eq "from" ? [get_full_name [get_property $path endpoint]] \
                                      : [get_full_name [get_property $path startpoint]]}]
  return [list [get_property $path slack] $far]
}
