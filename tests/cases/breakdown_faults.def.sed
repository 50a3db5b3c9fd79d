# ===========================================================================
# breakdown_faults.def.sed  Fault for the routed pfe layout
# ===========================================================================

# One nor2_1 on a master the kit lacks
0,/ sg13g2_nor2_1 /s// sg13g2_nor2_7 /
