# ===========================================================================
# synth.tcl  Synthesis of pfe with gatesyn
# ===========================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC_FILE THREADS RTL_FILE...

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $kit_flow/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ---------------------------------------------------------------------------
# Libraries, slow corner
# ---------------------------------------------------------------------------

# The platform's copies, which the layout flow and sign-off read too.
# The first library sets the time unit, so the macros come last.
# The line memory follows the part's wrapper in the file list.
set line_memory [expr {[lsearch -glob $rtl_files *sram_1p_512x64.sv] >= 0 ? "512x64" : "256x64"}]

read_liberty $cell_lib
read_liberty $kit_flow/lib/RM_IHPSG13_1P_${line_memory}_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wire estimate; without it the library's wire
# load model is used. These are the platform's LEFs, as in the layout flow.
read_lef -tech $kit_flow/lef/sg13g2_tech.lef
read_lef -library $kit_flow/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, so synthesis maps to their
# plain twins only. Clock gates come from the RTL alone.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $threads

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register of the RTL keeps its cell and name, and stores its own
# value, so that sign-off's RTL check and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The constraints name flat cells and source sign-off's port budget procedures.
read_rtl -top pfe {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/pfe.v
