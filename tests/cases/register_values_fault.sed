# SEED_ENTRIES at 32, inside the range that the top-level bench accepts
s/^\(  localparam int SEED_ENTRIES = \)[0-9]*;$/\132;/
