# Every bank reads on both beats of a word, so a read also comes in the
# cycle after a read and in the cycle before the first beat of the next.
s/^\(    word_read = beat_fetch\) & ~beat_index\[0\];$/\1;/
