# eco_budget_faults.def.sed  Faults put into a copy of an ECO final DEF
# About a thousand cells mirrored in place, over the budget.
/^    - _2\(1[0-9]\|2[01]\)[0-9]\{2\}_ .*+ PLACED /{
s/ N ;$/ FN ;/
t
s/ S ;$/ FS ;/
t
s/ FN ;$/ N ;/
t
s/ FS ;$/ S ;/
}
# A clock tap buffer moved.
/^    - clk_tap_1 /s/FIXED ( \([0-9]*\)0 /FIXED ( \15 /
# One cell resized in place, one removed and one added, the first of
# their kind in the layout.
0,/^    - _[0-9]*_ sg13g2_inv_1 /s/^\(    - _[0-9]*_\) sg13g2_inv_1 /\1 sg13g2_inv_2 /
0,/^    - _[0-9]*_ sg13g2_nand2_1 /{/^    - _[0-9]*_ sg13g2_nand2_1 /d}
0,/^    - _[0-9]*_ sg13g2_nor2_1 /{/^    - _[0-9]*_ sg13g2_nor2_1 /a\
    - eco_added_0 sg13g2_buf_1 + PLACED ( 1869600 211680 ) N ;
}
