.. ===========================================================================
.. 25_release_4_1.rst  Release 4.1: one bench for C0 and D0
.. ===========================================================================

=====================================================
Runs 37 to 39: release 4.1, one bench for both parts
=====================================================

Release 4.1 judges C0 and D0 with one bench top and verifies D0 over its whole 2048-pixel row (runs/24_d0_whole_row.rst).
No RTL, constraint or layout script changed, and the new cases found no fault in D0, so no revision D1 was made. Run 37
is C0's base floorplan, run 38 its ECO floorplan and run 39 D0, all from one build.

1. Sequence
===========

The build ran in a clean clone of commit a8766ec beside the project's checkout, with ``build`` linked to an empty
folder, as ``make -j3 signoff SIGNOFF_FLAGS=--record``. It built C0 of both floorplans and D0 from synthesis to GDS, ran
every own check and fault case of each, the three whole sign-off runs side by side at five threads each, the hand-off
views of each part with their checks, the port-slack tables, the breakdowns, D0's breakdown against C0's, and last the
nineteen fault copies of D0's RTL twelve side by side, in 7,309 s without a stop. The verdict lines were::

    SIGNOFF PASS pfe_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_eco_c0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pfe_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    widening-fails: every patched copy failed as required

D0's run started from the project's root, and its lock check compared the 34 locked files (3 of 3 items), where
release 4.0's read N/A. The record changed in one figure, D0's workload power, which follows the new workload case; it
was committed as 226b92e. ``signoff run --release`` then ran on the three configurations over the same build folder:

::

    SIGNOFF PASS pfe_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfe_eco_c0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfe_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run compared the locked limits and files and the recorded figures, D0's from the project's root with its lock
check among the 30 passed.

2. Layouts and views
====================

The netlists and final DEF files of the three layouts equal, byte for byte, those of release 4.0 (runs 32 to 34). The
GDS files differ only in the dates of their library and structure headers: with those 344 (C0) and 351 (D0) date fields
blanked, each file's sha256 equals release 4.0's. The target check outputs, hand-off view checks, port-slack tables and
the area and instance breakdowns equal release 4.0's file by file. D0's power figures moved with its workload case, as
the following table gives, and every other figure of sign-off's reports is release 4.0's.

==========================  ======================  ======================
Figure of D0                Release 4.0 (run 34)    Release 4.1 (run 39)
==========================  ======================  ======================
workload power, typical     70.640 mW               70.684 mW
clock network               10.433 mW               10.436 mW
combinational               6.546 mW                6.575 mW
SRAM macros                 30.637 mW               30.645 mW
static drop, VSS            0.061%                  0.061% (0.734 mV)
line coverage               97.63%                  100%
branch coverage             90.13%                  100%
bench simulation            34 s                    64 s
==========================  ======================  ======================

3. C0 against release 4.0
=========================

C0's cases are locked and unchanged, and C0 runs under the new bench top with its own package. The following table sets
the function checks of C0's base floorplan (run 37) against release 4.0's (run 32), item by item from the two reports.
The ECO floorplan's run 38 gave the same against run 33.

==========  =====================================  =====================================
Check       Run 32                                 Run 37
==========  =====================================  =====================================
lock        36 of 36 locked files equal            34 of 34 locked files equal (the bench
                                                   top and C0's package are no longer
                                                   locked)
design      14 items, all equal                    14 items, all equal
bench       17 items, twelve runs BENCH PASS       17 items, each text equal
coverage    97.788% of lines, 90.789% of branches  equal, with the same uncovered lines
mutants     30 of 30, control 19 of 20             equal, the same survivor
                                                   (u_peak_fifo.tail_valid)
gatesim     24 items                               24 items, each text equal
==========  =====================================  =====================================

The mutants file lists the same mutants with the same outcome. For four mutants the run named as the first to catch it
differs (reset_core against reset_read or reset_axi), since the check's runs go side by side. Each run of the bench now
prints its records per half of the row, a line that the record compare already implies.

4. What failed or went unchecked
================================

Nothing failed in this build. Sign-off's faults check reads N/A on every configuration, since the fault copies of D0
are the project's own target and not sign-off entries. D0's revision D1 was not made, so the CONFIG row-length field
stays in signoff/pending for D0's next full-layer revision. The skew target stays open as in release 4.0.
