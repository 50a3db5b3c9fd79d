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
# One cell resized in place, one removed and one added.
/^    - _20070_ /s/ sg13g2_inv_1 / sg13g2_inv_2 /
/^    - _20071_ /d
/^    - _20069_ /a\
    - eco_added_0 sg13g2_buf_1 + PLACED ( 1869600 211680 ) N ;
