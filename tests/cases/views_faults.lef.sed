# views_faults.lef.sed  Faults put into a copy of the abstract
# A pin under another name.
s/^\(  PIN\|  END\) pk_valid$/\1 pk_valid_x/
# An obstruction on the chip's layer.
/^  OBS$/a\
    LAYER TopMetal2 ;\
     RECT  0 0 100 100 ;
