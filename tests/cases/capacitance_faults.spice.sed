# ===========================================================================
# capacitance_faults.spice.sed  Faults for the kit's cell netlist
# ===========================================================================

# decap_4 missing
s/^\.subckt sg13g2_decap_4 /.subckt sg13g2_decap_4_removed /

# decap_8 on a model the kit lacks
/^\.subckt sg13g2_decap_8 /,/^\.ends/s/ sg13_lv_pmos / sg13_lv_pmos_unknown /

# inv_1 with its supply pin left open
/^\.subckt sg13g2_inv_1 /,/^\.ends/{
/^\.subckt/!s/\bVDD\b/VDD_OPEN/g
}

# nand2_1 with its supply shorted
/^\.subckt sg13g2_nand2_1 /a\
Vshort VDD VSS 0
