# ===========================================================================
# breakdown_faults.report.sed  Fault for a sign-off report of pfe
# ===========================================================================

# Clock power figure gone
/^ *"clock_power_mw": [-0-9]/d
