# The odd capture takes DOUT on the word's second beat, as in B0, which is
# the cycle after the read, so the read has not settled at its edge.
s/^\(    word_load = \)beat_window & ~beat_index\[0\];$/\1beat_fetch \& beat_index[0];/
