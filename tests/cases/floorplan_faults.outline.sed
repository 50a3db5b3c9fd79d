# floorplan_faults.outline.sed  Faults put into a copy of the floorplan DEF
# The rows below y = 100 um dropped, so the core is too low for 48%.
/^ROW [^ ]* [^ ]* [0-9]* [0-9]\{5\} /d
