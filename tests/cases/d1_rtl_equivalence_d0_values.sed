# D0's ID and no row-length field, in a copy of D1's part file
s/^\(  localparam logic \[31:0\] IDENTIFICATION = 32'h5046_453\)1;$/\10;/
s/^\(  localparam int ROW_LENGTH   = \)COLUMNS;$/\10;/
