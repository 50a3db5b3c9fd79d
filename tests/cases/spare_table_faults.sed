# spare_table_faults.sed  Faults put into a copy of a final DEF
# A spare left free to move.
/^    - spare_01_inv_0 /s/+ FIXED/+ PLACED/
# A tie net that has lost its tie cell.
s/ ( spare_02_tie_0 L_LO )//
