.. ===========================================================================
.. 13_b0_trial.rst  Run 19: first whole sign-off run of a B0 base layout
.. ===========================================================================

==========================================
Run 19: first whole sign-off run of B0
==========================================

Run 19 is the first whole ``signoff run signoff/pfe_b0.toml`` on a B0 base layout: B0's RTL (A1's settings write, the
counters' event flops, the five new clock gates and the rows that skip their line-buffer reads), built with the flow
of routed trial b8 (runs/12_clock_trees.rst): the sized clock trees, reset trees, shared tie cells, sign-off's
extraction and hold margins of 10, 10 and 20 ps. It was run without ``--record``, so the record check had nothing to
compare with.

Every check but two passed: 28 of 30, with the locked bench (17 of 17 items), coverage 97.73% of lines and 90.54% of
branches, mutants 100% and control 95% (the known survivor at ``tail_valid``), equivalence, the RTL check, crossings,
gate-level simulation, timing in both modes at every corner, clocks, the grid, IR drop, routing, antennas and LVS. The
power goals passed by a wide margin, as the following table against A1 (run 14) shows.

===================  ===========  ===========
Figure               A1, run 14   B0, run 19
===================  ===========  ===========
power_mw             61.675       51.296
clock_power_mw       16.665       8.208
registers mW         20.783       19.339
combinational mW     4.770        4.781
macros mW            19.457       18.969
setup slack ns       +0.709       +0.945
hold slack ns        +0.105       +0.040
clock_slew_ps        53.8         78.9
clock_skew_ns        0.176        0.479
port_skew_ns         0.085        0.249
IR drop              0.063%       0.051%
placed cells         32,879       31,074
===================  ===========  ===========

The DRC check failed on four markers of one rule::

    fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um and the
    parallel run is more than 1.0 um is 0.22 um' at (144.18, 426.55) in pfe, (231.02, 426.55) in pfe, (2160.06, 426.55)
    in pfe and 1 more

Each marker pairs the 2.07 um Metal1 supply bar under a line-buffer SRAM (y 424.39 to 426.46 um) with a 0.16 um
Metal1 wire 0.18 um above it, 70 to 197 um long. The wires belong to tie nets (``net7297``, ``net7335``) that the
tie-sharing step had formed from SRAM test pins: it grouped pins by the place of their instance, which for a macro is
its origin, so eight pins spread over 200 um of the macro's lower edge shared one tie, and the router joined them with
a long Metal1 run beside the bar. The router's checker does not know the wide-metal spacing. The fix groups pins by
their own place and routes every tie net with more than one load above Metal1, leaving Metal1 to pin access; on the
next trial the longest Metal1 piece of a tie net at SRAM pins fell to 4.8 um. Sharing then saves 1,596 of 2,166 tie
cells, against 1,879 before.

The clock skew and the port skew grew with the smaller tree cells: the registers at the ports lie within 0.249 ns of
the mean arrival, against sign-off's bound of 300 ps (2% of the period or 300 ps). The release runs give the figures of
the released layouts (runs/14_release_2_0.rst).
