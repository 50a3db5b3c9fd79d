# The model's write loads DOUT whatever the read enable, as a write-through
# memory would, so a write with the read enable low changes DOUT.
s/^\(\t\tif (\)REN_MUX==1'b1\() begin\)$/\11'b1\2/
