# CONFIG bit 21, the top bit of the row-length field, left set after D0's values
s/^\(  localparam int ROW_LENGTH   = \)0;$/\132768;/
