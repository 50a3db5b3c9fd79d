# changed_slack_faults.sed  Faults put into a copy of A1's endpoint list
# An endpoint that no timing table holds.
$a\
u_axil_regs.missing_register/D
