# Bit 0 of C0's ID, so that every ID read differs from the frozen RTL's.
s/^\(  localparam logic \[31:0\] IDENTIFICATION = 32'h5046_452\)0;$/\11;/
