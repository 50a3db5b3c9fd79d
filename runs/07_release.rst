.. ===========================================================================
.. 07_release.rst  Release 1.0: both revisions from a clean clone
.. ===========================================================================

=====================================================
Runs 7 and 8: release 1.0 of both revisions
=====================================================

Release 1.0 rebuilt both revisions from a clean clone of commit 183d3d7 with an empty build folder, signed each off with
a whole run of the ``signoff`` command, ran the project's own scripts on both and built and checked the hand-off views
of both. Run 7 is the base revision of that build and run 8 the ECO revision. The commits after 183d3d7 change only
documents and runs/signoff.csv, so the release commit builds the same layouts.

1. Sequence
===========

The build ran in three steps, all on the same clone and build folder.

1. ``make signoff SIGNOFF_FLAGS="--release --record"`` built synthesis, the flow, the back end and the base's own checks,
   then stopped at the base's sign-off command, which records figures only in a run that is not a release run:

   .. code-block:: text

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2. ``make signoff SIGNOFF_FLAGS=--record`` went on from the built stages: the base's whole run, the ECO stages and
   the ECO's own checks, the ECO's whole run, the hand-off views of both revisions with their check and fault case,
   and the port-slack tables with their fault case. It ended with exit 0 after 91 minutes. The recorded figures were
   committed as c335ed6; the base's rows did not change.
3. ``signoff run --release`` on ``signoff/pfe.toml`` and on ``signoff/pfe_eco.toml``, each in a clone of a commit that
   holds the recorded figures (bd63bb6 for the base, c335ed6 for the ECO), on the same build folder.

The synthesized netlist, the base's final DEF and the ECO's final DEF of this build are byte for byte those of runs 5
and 6, so the layouts of those runs are the released ones.

2. Results
==========

The following table gives the main figures of the two release runs.

==============================================  ==========================  ==========================
Figure                                          Run 7, base                 Run 8, ECO
==============================================  ==========================  ==========================
Verdict of the whole run with --record          SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
Verdict of the --release run                    SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
Setup slack, slow corner, func                  +0.939 ns                   +0.939 ns
Hold slack, fast corner, func                   +0.108 ns                   +0.108 ns
Static IR drop, VDD and VSS                     0.082% and 0.040%           0.082% and 0.040%
DRC markers, LVS                                0, clean                    0, clean
Placed standard cells                           31,980                      31,980
ECO cells added and moved (budget 959)          .                           0 and 66
Frame time of the workload                      262,144 cycles              262,144 cycles
Coverage, lines and branches                    97.7% and 90.4%             97.7% and 90.4%
Mutants, all and control                        100% and 95%                100% and 95%
Power of the workload                           61.6 mW                     61.6 mW
==============================================  ==========================  ==========================

The own scripts passed on both revisions: the target check (0 faults each, and 15 and 14 faults named in the fault
cases), the scan shift simulation through the routed netlists, the four-state checks, the ECO budget (66 of 959, clock
trees equal; 2 faults named in its fault case), the equivalence of the ECO's routed netlist with the RTL, the view
check of both revisions (0 faults each; 37 faults named in its fault case) and the port-slack tables (0 faults; the
damaged copy fails). The port slacks are those of the README's table.

3. Verdict lines
================

The verdict lines of the base's release run are given below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 905 s
   PASS  gatesim      22 of 22 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1072 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The verdict lines of the ECO's run with --record are given below.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 281 s
   PASS  drc          3 of 3 items passed, 2626 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The verdict lines of the ECO's release run are given below.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 284 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 901 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pfe_eco: 31 passed; not applicable: rebuilt, levels, faults

The DRC check took 905 s and 832 s in the release runs against 2,310 s and 2,626 s in the runs with --record, on the
same GDS files. Other jobs shared the machine during part of the runs with --record, and the cause of the difference was
not looked into further. Not run in the release runs: the project's own scripts, which ran in the make signoff of step
2. The bench's eleven runs in the four-state simulator, which ``make signoff`` does not run, passed afterwards on the
release commit (``make bench-four-state``).
