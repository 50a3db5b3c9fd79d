# floorplan_faults_d0.outline.sed  Faults put into a copy of D0's floorplan DEF
# The rows from y = 1000 um up dropped, and every site made 0.40 um wide,
# so that the core is too low and too narrow for the columns_south macros.
/^ROW [^ ]* [^ ]* [0-9]* 1[0-9]\{6\} /d
s/ STEP 480 / STEP 400 /
