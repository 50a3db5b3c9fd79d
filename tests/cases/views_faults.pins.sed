# views_faults.pins.sed  Faults put into a copy of the pin table
# A row left out.
/^scan_en,/d
