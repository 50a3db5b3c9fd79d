# port_slack_faults.sed  One slack row of a sign-off table made unreadable
# The first setup row loses its slack, which the script must not skip.
0,/^slack\tmax\t/s/^\(slack\tmax\t[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/
