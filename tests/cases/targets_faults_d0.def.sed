# targets_faults_d0.def.sed  Faults put into a copy of D0's final DEF
# pix_data[0] moved to the west edge.
/^    - pix_data\[0\] /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 360 500000 )/
# The first Metal3 wire moved to TopMetal2.
0,/ROUTED Metal3 /s//ROUTED TopMetal2 /
# pk_data[0] moved east of pk_ready, out of the base order.
/^    - pk_data\[0\] + NET /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 2512800 360 )/
# The spare register of the first cluster renamed, as a functional register
# whose clock pin is tied low.
s/spare_00_sdfrbpq_0/u_stray_register/g
# pix_valid one track east of its table place.
/^    - pix_valid + NET /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( 2000160 1156320 )/\1 ( 2000640 1156320 )/
# The die one site wider than the frozen outline.
s/^DIEAREA ( 0 0 ) ( 3419040 1156680 ) ;/DIEAREA ( 0 0 ) ( 3419520 1156680 ) ;/
# The first VDD strap on Metal4.
0,/ROUTED Metal5 \([0-9]*\) + SHAPE STRIPE /s//ROUTED Metal4 \1 + SHAPE STRIPE /
