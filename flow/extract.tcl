# ===========================================================================
# extract.tcl  Parasitics of a routed stage, as sign-off extracts them
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $env(EXTRACT_DEF)

# The technology LEF's cut resistances stand, as read.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_flow/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
