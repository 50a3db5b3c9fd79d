# D1's row width back at C0's, on a line that must equal D0's
s/^\(  localparam int COLUMNS             = \)2048;$/\11024;/
