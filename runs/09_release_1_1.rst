.. ===========================================================================
.. 09_release_1_1.rst  Release 1.1: spare cells and decap fill
.. ===========================================================================

=====================================================
Runs 10 and 11: release 1.1 of both revisions
=====================================================

Release 1.1 puts spare cells and decap fill into the base layout of both revisions, from the RTL frozen at b4b0b95 and
at the budgets of release 1.0. The spare stage (``flow/spares.tcl``) places 78 clusters on the legal placement, and the
fill, decap cells first, goes in ahead of detailed routing (run 9 gives the reason). The ECO revision was rebuilt by its
own script on the new base. Both were built and signed off from a clean clone of commit 0dc41af with an empty build
folder. Run 10 is the base revision of that build and run 11 the ECO revision. The commits after 0dc41af change
documents, the fill trial's target and script (not part of ``make signoff``), the timer of the hand-off block sessions
(step 2 below) and the recorded figures, so the release commit builds the same layouts.

1. Sequence
===========

The build ran in four steps, in a clean clone with the build folder empty at the start.

1. ``make signoff SIGNOFF_FLAGS=--record`` built synthesis, the flow with the spare stage, the back end, the base's own
   checks (targets with their fault case, scan shift through the routed netlist and its spare fault case, the
   four-state checks, equivalence of the routed netlist), the base's whole sign-off run, the ECO stages and the ECO's own
   checks, and the ECO's whole sign-off run. Both runs gave SIGNOFF PASS and recorded their figures. It then stopped in
   the view check of the base revision, after 108 minutes:

   .. code-block:: text

      FAULT axi_in slow hold: block session 0.3915 ns from axi_awaddr[2] to u_axil_regs.write_address[0]$_DFFE_PP_/D, sign-off 0.3966 ns
      check_views: base revision, 240 ports, 1 faults

   The block session of the view check ran in the router's own timer, which read this input 5 ps more pessimistic than
   sign-off, against the check's 2 ps. The same session in OpenSTA, sign-off's timer, read 0.3966 ns, so the block
   sessions were moved to it (commit 7ba9e66).
2. The clone was brought to that commit, and ``make handoff`` and ``make port-slack port-slack-fails`` ran the rest of
   ``make signoff`` on the same build: the views of both revisions with their check (0 faults on each, 240 ports), its
   fault case, the spare tables and their fault case, and the port-slack tables and their fault case. The layouts and
   sign-off runs were not rebuilt.
3. The recorded figures were committed as 1cd0a0f.
4. ``signoff run --release`` on ``signoff/pfe.toml`` and on ``signoff/pfe_eco.toml``, in a second clone of 1cd0a0f on
   the same build folder, each with its own output folder.

The runs with ``--record`` found no locked limits to compare (lock N/A in their verdict lines); the release runs
compared them.

2. Before and after
===================

The following table compares the base revision of release 1.0 (run 7) with that of release 1.1 (run 10). Figures are
sign-off's unless the last column names another source.

==============================================  ==================  ===================  ===========================
Figure                                          Release 1.0, run 7  Release 1.1, run 10  Source
==============================================  ==================  ===================  ===========================
Placed standard cells                           31,980              32,879               sign-off
Functional cells, spare cells, spare ties       31,980, 0, 0        32,021, 624, 234     spare stage
Decap cells (sg13g2_decap_8, sg13g2_decap_4)    0                   76,833, 7,454        final DEF
Plain fill cells                                94,981              17,721               finish stage
Decap capacitance, typical                      0                   2.86 nF              supply capacitance script
Share of the fill sites taken by decap cells    0                   95.6%                final DEF
Standard-cell area                              585,273 um2         598,353 um2          sign-off
Utilization                                     53.8%               54.3%                sign-off
Workload power, typical corner                  61.57 mW            61.67 mW             sign-off
Leakage power, typical corner                   0.010 mW            0.074 mW             sign-off
Setup slack, slow corner                        +0.939 ns           +0.709 ns            sign-off
Hold slack, fast corner                         +0.108 ns           +0.105 ns            sign-off
Static IR drop, VDD                             0.082% (0.98 mV)    0.063% (0.76 mV)     sign-off
Static IR drop, VSS                             0.040% (0.48 mV)    0.034% (0.41 mV)     sign-off
DRC markers, LVS                                0, clean            0, clean             sign-off
Wire length                                     2.206 m             2.208 m              sign-off
==============================================  ==================  ===================  ===========================

The leakage of release 1.0 is that of its ECO revision's sign-off run, whose cells are the base's; the base's own run
kept no leakage figure in this build folder.

The ECO revision of release 1.1 (run 11) moved the same 66 port buffers to the east edge and added no cell, against a
budget of 986. Its sign-off run reads the same setup (+0.709 ns) and hold (+0.105 ns) slack and static drop as the base,
0 DRC markers and a clean LVS. Its fill holds 84,288 decap cells (76,846 sg13g2_decap_8 and 7,442 sg13g2_decap_4), one
more than the base's, since the fill is put back around the moved buffers. The frozen check compared every base cell,
the spares included, and passed with the 66 buffers as its only exceptions. At the ECO budgets the peak outputs have
+2.938 ns of setup slack, pk_ready +1.404 ns and the pixel inputs +1.779 ns (release 1.0: +2.757, +1.447 and
+1.822 ns).

3. Verdict lines
================

The verdict lines of the runs with ``--record`` (step 1) are given below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2742 s
   SIGNOFF PASS pfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 449 s
   PASS  drc          3 of 3 items passed, 3295 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The verdict lines of the release runs (step 4) are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1631 s
   PASS  mutants      2 of 2 items passed, 1854 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 339 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pfe_eco: 31 passed; not applicable: rebuilt, levels, faults

4. What changed and why
=======================

Setup slack fell from +0.939 to +0.709 ns. The worst path of release 1.1 runs from ``u_seed_test.ring_1[2]`` to
``u_seed_test.background_high_2[29]``, and starts on a flop whose output carries 265 fF through three repeaters that the
placement stage had built as sg13g2_inv_16 and sg13g2_buf_4. The setup repair after the clock tree sized them down to
sg13g2_inv_8 and sg13g2_buf_2 in this build, where it had left them in release 1.0; the flow's own timing showed no miss
at that stage (+0.583 ns worst after its repair). The placement stages are those of release 1.0, since the spares went
in after them, on free sites only. The path still meets the limit with 0.71 ns to spare. The flow's stages read the
kit's cell Liberty files and sign-off reads the platform's copies, and the flow's last setup figure (+0.515 ns at the
hold stage) again reads about 0.2 ns below sign-off's, so the repair stages worked on a pessimistic view. The
correlation itself is left to a later job.

The hold repair added 898 delay and buffer cells in the three repair stages (478, 286 and 134), against 838 in release
1.0. The cell area rose by 13,080 um2 (2.2%), about the area of the spares and their tie cells (13,162 um2).

Static IR drop fell a little on both rails (VDD 0.082% to 0.063%, VSS 0.040% to 0.034%) with the grid unchanged; the
cause was not looked into. The decap cells leak 64 uW at the typical corner by the kit's Liberty (791.2 pW a
sg13g2_decap_8), which is sign-off's leakage figure's rise from 0.010 mW to 0.074 mW. The total power of the workload
rose by 0.10 mW.

5. Observations for a later power job
=====================================

The clock network was left as it was built, apart from the legalization that the spares needed. Its figures on the base
of release 1.1 are given in the following table, with those of release 1.0.

==============================================  ==================  ==================
Figure                                          Release 1.0         Release 1.1
==============================================  ==================  ==================
Clock-tree cells (buffers, clock gates)         1,125               1,103
sg13g2_buf_16 among them                        857                 866
Leaf buffers that are sg13g2_buf_16             595                 604
Clock network power (sign-off)                  16.7 mW             16.66 mW
Workload power (sign-off)                       61.57 mW            61.67 mW
==============================================  ==================  ==================

The core reset still reaches the pixel input's registers through a chain of 25 single-fanout buffers (``load_slew`` and
``rebuffer`` cells): 4.28 ns from the synchronizer's output to ``u_pixel_input.beat_count[6]`` at the slow corner, with
1.828 ns of recovery slack. It was left as it is.

6. Not run or open
==================

- The runs with ``--record`` compared no locked limits (lock N/A); the release runs did.
- Sign-off's DRC notes that density was not checked.
- The bench's eleven runs in the four-state simulator (``make bench-four-state``), which ``make signoff`` does not run,
  were run afterwards in the release clone at commit e73c661 and passed.
- No metal-only change was made through a spare, so the late-change procedure of the specification (section 9.3) is
  untried. How many paths of the block have the 1.8 ns of setup slack that a spare at full reach needs was not counted.
- The droop of the specification's section 10.1 is a charge estimate, not a transient simulation.
- The flow's and sign-off's cell Liberty files still differ (section 4).
