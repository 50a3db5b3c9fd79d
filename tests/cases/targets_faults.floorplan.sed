# targets_faults.floorplan.sed  Fault put into a copy of the floorplan DEF
# Every cell of drive 1 taken for a sg13g2_buf_16, which lifts utilization.
s/^\(    - [^ ]* \)sg13g2_[a-z0-9]*_1 /\1sg13g2_buf_16 /
