# metal_diff_faults.sed  Faults put into a copy of the A1 DEF
# A spare inverter moved one site west.
s/^\(    - spare_00_inv_0 sg13g2_inv_2 + FIXED ( \)10560 11340 /\110080 11340 /
# A spare NAND swapped for its smaller size.
s/^\(    - spare_00_nand2_0 \)sg13g2_nand2_2 /\1sg13g2_nand2_1 /
