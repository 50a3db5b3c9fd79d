# targets_faults.report.sed  Faults put into a copy of a clock report
# A register of clk past the insertion-delay target.
0,/^sink clk [^ ]* register /s/^\(sink clk [^ ]* register\) [0-9.]* /\1 3.2500 /
# A line that the report format does not have.
/^corner /a\
skew clk 0.1000
# The SRAM clock pins left out.
/^sink [a-z_]* [^ ]*\/[AB]_CLK macro /d
# An axi_clk register pin past the clock-pin slew limit.
0,/^sink axi_clk /s/^\(sink axi_clk .*\) [0-9.]*$/\1 0.2500/
