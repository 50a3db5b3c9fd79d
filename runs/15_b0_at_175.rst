.. ===========================================================================
.. 15_b0_at_175.rst  Run 24: B0's release layout timed at 175 MHz
.. ===========================================================================

=================================
Run 24: B0 at 175 MHz
=================================

Release 2.0's routed base layout (build of commit 9232323, run 22) was timed by sign-off's timing checks with C0's
constraints and the 175 MHz limits, to find what C0 must change:

::

    signoff run signoff/pfe_c0.toml --only timing -D layout=REL/backend -D netlist=REL/synth/pfe.v --out OUT
    python3 scripts/path_groups.py OUT --rst

The first such run read -2.665 ns on 96 paths from the counters to the AXI read data. With ``axi_clk`` at 11.429 ns, as
the limits round it, its edges drift 1 ps a cycle from every other ``clk`` edge, and the timer paired a ``clk`` launch at
11.428 ns with an ``axi_clk`` capture at 11.429 ns. The clocks are aligned at the pins (``axi_clk`` is divided from
``clk`` outside the block), so the constraints now give ``axi_clk`` twice the core period, 11.428 ns, within the limit's
longest period. The run was repeated with that change.

1. Result
=========

Setup slack at the slow corner is -0.375 ns, hold at the fast corner +0.068 ns. The groups, from
``scripts/path_groups.py``, are given in the following table (register names without the synthesis suffixes).

====================================  =========  =============  ==========================================================
Group                                 Slack ns   Failing        Worst path
====================================  =========  =============  ==========================================================
seed test                             -0.375     76 of 1435     ``excess_2[13]`` to ``square_cross_3[18]``
summers                               -0.314     41 of 716      window ``value_q[0]`` to ``ring_partial[1][17]``
line-buffer SRAM read                 -0.302     455 of 512     bank 0 ``A_DOUT[61]`` to ``capture[61]``
seed test to seed table               -0.204     5 of 130       ``cand_col[3]`` to ``near[1]``
window                                +0.069     0 of 2573      ``bank_of_row[0]`` to a window ``value_q``
seed-table loop                       +0.156     0 of 1500      ``new_valid`` to entry 1's clock-gate enable
line-buffer SRAM write and address    +0.192     0 of 600       ``word_first_pixels[4]`` to bank 3 ``A_DIN[8]``
line buffer, other                    +0.828     0 of 1225      ``beat_index[0]`` to bank 5 ``mouth[31]``
peak FIFO                             +0.955     0 of 634       write request synchronizer to ``full``
ports                                 +1.294     0 of 347       ``scan_in[8]``
AXI slave                             +3.395     0 of 249       ``threshold[10]`` to ``threshold_sample[10]``
====================================  =========  =============  ==========================================================

The data delays of these paths (launch clock pin to end pin) were read in an OpenROAD session on the same DEF with the
run's slow-corner SPEF and its effective SDC (report_checks from each start pin to each end pin): 5.372, 5.412, 5.603,
5.011, 5.122, 4.197, 5.776, 4.068, 4.211 and 1.296 ns in the order of the table. The seed-table loop's end is a clock
gate's enable pin, whose clock arrives at 0.891 ns against 1.849 ns at the loop's launching register.

2. What C0 changes
==================

The specification, section 13, derives a budget of 5.14 ns of data delay a stage at sign-off and 4.8 ns at placement,
and changes every group above it: a two-cycle line-buffer read, a stage more in the summers and the seed test, and the
seed-table loop without a clock gate at its end. The AXI and FIFO paths, the ports and the resets keep more than
0.9 ns and are not changed.

3. Not run
==========

Only the timing checks ran; the layout is B0's, so nothing else of sign-off applies. The ECO floorplan was not timed
at 175 MHz.
