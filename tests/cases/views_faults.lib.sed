# views_faults.lib.sed  Slow model renamed as the fast corner's
# The slow corner's delays under the fast corner's name and conditions.
s/^library (pfe_slow)/library (pfe_fast)/
s/^\(  nom_temperature :\) 125.0;/\1 -40.0;/
s/^\(  nom_voltage :\) 1.08;/\1 1.32;/
s/^\(  voltage_map("VDD",\) 1.08);/\1 1.32);/
