.. ===========================================================================
.. 05_signoff.rst  Hold ECO on the routed database and the whole sign-off run
.. ===========================================================================

=====================================================
Run 5: hold ECO and the whole sign-off run
=====================================================

The first whole sign-off run on the layout of run 4 (SEED_ENTRIES 10) passed every check that it reached but one. Hold
missed at the fast corner by 0.2 ps, on one pin of a line-buffer SRAM.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.000221 ns (at least 0), u_pixel_input.beat_pixels[19]$_DFF_P_/Q to
        u_line_buffer.g_bank[6].u_sram.u_macro/A_DIN[39]; 1 of 10275 endpoints miss, by 0.000221 ns in all

Hold had been repaired with a 0.1 ns margin on global-route parasitics. The extracted wires of the detailed route took
15 ps of it back (the router's own report read -0.015 ns at nominal RC), and sign-off times hold with min RC. The run was
stopped before its DRC step, and the miss was mended by a scripted stage on the routed database, ``flow/route_eco.tcl``:
it extracts the routed wires, repairs hold at the fast corner with a 50 ps margin while setup keeps 0.2 ns, legalizes the
new cells, and routes the changed nets again incrementally. The stage added 137 hold cells and left no router marker.

The whole run on the layout after the stage gave SIGNOFF PASS with 29 checks passed. The main figures are given in the
following table; runs/signoff.csv holds them as recorded by the run.

==============================================  ==========================
Figure                                          Run 5
==============================================  ==========================
Setup slack, slow corner, func                  +0.939 ns
Hold slack, fast corner, func                   +0.108 ns
Mean clock arrival at slow (clk, rd_clk)        1.72 ns, 1.37 ns
Clock skew, clock-pin slew at typical           0.159 ns, 53.6 ps
Static IR drop                                  0.98 mV (0.08%)
Router violations, DRC markers                  0, 0
LVS                                             clean
Placed instances, fillers and macros excluded   31,980
Die                                             2,934.24 x 994.14 um (2.917 mm2)
Core                                            2,914.08 x 971.46 um
Coverage, lines and branches                    97.7%, 90.4%
Power of the workload                           61.6 mW
==============================================  ==========================

The drop is taken with ideal supplies on the block's TopMetal1 pin shapes, as the block's own share of the chip's limit.
The SRAMs are black boxes for LVS. One mutant of the FIFO's output stage survives, which the specification cannot
observe (tb/README.rst).

The verdict lines of the run are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  crossings    6 of 6 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 228 s
   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        39 of 39 items passed, 230 s
   PASS  corners      12 of 12 items passed, 231 s
   PASS  macros       11 of 11 items passed, 272 s
   PASS  gatesim      22 of 22 items passed, 358 s
   PASS  constrained  19 of 19 items passed, 365 s
   PASS  clocks       22 of 22 items passed, 365 s
   PASS  exceptions   3 of 3 items passed, 368 s
   PASS  sdc          22 of 22 items passed, 369 s
   PASS  power        5 of 5 items passed, 374 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  rtl          7 of 7 items passed, 408 s
   PASS  ir           2 of 2 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  lvs          11 of 11 items passed, 607 s
   PASS  drc          3 of 3 items passed, 2265 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
