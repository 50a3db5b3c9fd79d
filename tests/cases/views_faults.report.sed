# views_faults.report.sed  Faults put into a copy of a wrapper report
# The pk_ready port left out.
/^port	pk_ready	/d
# A line that the report format does not have.
/^corner	/a\
slack	pk_out	4.700
