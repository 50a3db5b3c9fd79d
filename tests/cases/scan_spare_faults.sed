# scan_spare_faults.sed  A spare register whose scan enable is live
/ spare_00_sdfrbpq_0 /,/;/s/\.SCE([^)]*)/.SCE(scan_en)/
