# targets_faults_eco.def.sed  Faults put into a copy of an ECO final DEF
# pk_data[0] near the top of the allowed part of the east edge, out of order.
/^    - pk_data\[0\] + NET /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 2933880 296000 )/
# pk_ready in the halo of the east line-buffer column.
/^    - pk_ready + NET /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 2933880 300300 )/
# pk_valid left on the south edge.
/^    - pk_valid + NET /,/PLACED/{
s/LAYER Metal3 /LAYER Metal2 /
s/PLACED ( [0-9]* [0-9]* )/PLACED ( 2270400 360 )/
}
# pk_data[63] on the layer of the north and south edges.
/^    - pk_data\[63\] + NET /,/PLACED/s/LAYER Metal3 /LAYER Metal2 /
# pk_data[1] one track down, into the place that pk_data[0] left.
/^    - pk_data\[1\] + NET /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( 2933880 21840 )/\1 ( 2933880 21420 )/
# pix_data[3] 5 nm east of its base place.
/^    - pix_data\[3\] + NET /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( \([0-9]*\)0 /\1 ( \25 /
# A FIFO SRAM flipped.
/^    - u_peak_fifo\.u_sram_low\.u_macro /s/ FS ;/ N ;/
# A clock tap buffer moved and a leaf buffer resized.
/^    - clk_tap_1 /s/FIXED ( \([0-9]*\)0 /FIXED ( \15 /
/^    - clkbuf_leaf_0_clk_tap_net_0 /s/ sg13g2_buf_[0-9]* / sg13g2_buf_1 /
# A clock buffer added to the tap chain of clk.
/^    - clk_tap_0_pad_0 /a\
    - clk_tap_0_pad_added sg13g2_buf_2 + PLACED ( 438720 223020 ) N ;
/^    - clk_tap_0_pad_net_[0-9]* .*( clk_tap_0 A )/s/( clk_tap_0 A )/( clk_tap_0 A ) ( clk_tap_0_pad_added A )/
