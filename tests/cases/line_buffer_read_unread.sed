# The odd capture takes DOUT on every first beat, also in rows 0 to 7 of a
# frame, where no read has been made since the reset.
s/^\(    word_load = \)beat_window & ~beat_index\[0\];$/\1beat_valid \& ~beat_index[0];/
