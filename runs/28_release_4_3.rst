.. ===========================================================================
.. 28_release_4_3.rst  Release 4.3: C0 and D1 rebuilt with two script fixes
.. ===========================================================================

================================================
Runs 44 to 46: release 4.3, C0 and revision D1
================================================

Release 4.3 builds C0 of both floorplans and D1 again from a clean checkout after two changes that touch no netlist,
database or constraint value: the placement stage's summary line and a comment of the ECO constraints. Run 44 is C0's
base floorplan, run 45 its ECO floorplan and run 46 D1, all from one build of commit ec42077. The same commit also
corrects the interface document, the specification, the integration notes and the bench notes where they misstated
the block's behaviour; the RTL is unchanged.

1. Changes
==========

The placement stage (``flow/place_detail.tcl``) counts instances, buffers, inverters and tie cells after each of its
steps, in the order stitched, repair_design, legalized, repair_timing, shared_ties and placed, and writes the table to
``cells.txt``. Its summary line took the repair_timing figure as the repair_timing row less itself, so it printed +0 on
every part and run. It now takes the repair_timing row less the legalized row. The lines of C0's and D1's placement
stage, in a build of release 4.2's commit 7abb63e and in this release's build, were::

    7abb63e, C0:  place_detail: repair_design added 51 buffers and 2160 tie cells, repair_timing +0 buffers
    ec42077, C0:  place_detail: repair_design added 51 buffers and 2160 tie cells, repair_timing -319 buffers
    7abb63e, D1:  place_detail: repair_design added 79 buffers and 2168 tie cells, repair_timing +0 buffers
    ec42077, D1:  place_detail: repair_design added 79 buffers and 2168 tie cells, repair_timing -310 buffers

The buffer column of ``cells.txt``, the same in both builds, gives 3,169 after legalization and 2,850 after
repair_timing on C0 (-319), and 3,521 and 3,211 on D1 (-310): setup repair removes more buffers than it adds. The other
lines of both stage logs differ only in run times and memory figures.

The comment above the ECO floorplan's pixel input delay named 55% of clk, the share of 3.9 ns at 140 MHz. The ECO
constraints set clk to 5.714 ns, where 3.9 ns is 68% of the period and leaves 1.64 ns inside the block (integration
notes, section 12.1); the comment now says so. The value is unchanged.

2. Sequence
===========

A clean clone of ec42077 beside the project's checkout, with ``build`` linked to an empty folder, ran ``make -j4 signoff
SIGNOFF_FLAGS=--record``. It built C0 of both floorplans and D1 from synthesis to GDS, ran every own check and fault
case of each, the three whole sign-off runs, the hand-off views with their checks, the port-slack tables, the
breakdowns, D1's clock comparison and stage table, D1's breakdown against D0's and the nineteen fault copies of D1's
RTL, in 3,901 s without a stop. The verdict lines were::

    SIGNOFF PASS pfe_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_eco_c0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pfe_d1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    widening-fails: every patched copy failed as required

Each run compared the 69 locked files. The record wrote the same figures that release 4.2 had recorded, so
``runs/signoff.csv`` did not change and there was no record commit. Once the whole build had ended, ``signoff run
--release`` ran on the three configurations side by side over the same build folder, at five threads each:

::

    SIGNOFF PASS pfe_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfe_eco_c0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfe_d1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run compared the locked limits and files, and the recorded figures (record 17, 18 and 17 items), in 1,391 s,
1,384 s and 1,668 s.

3. Against release 4.2
======================

A second clean clone, of release 4.2's commit 7abb63e, built the layouts alone (``make gds eco-gds`` and ``make
d1-gds``) as the reference. Of the 273 files in the synthesis, placement, backend and ECO folders of C0 and D1, the 30
stage databases, 30 DEF files and 52 netlists among them, every one equals this build's byte for byte except these:

- the five input digests of the stages whose inputs changed (C0's and D1's placement stage, and the ECO's pin, repair
  and route stages, which read the ECO constraints);
- the two synthesis summaries, which hold CPU time and peak memory;
- the three GDS files, which differ only in the dates of the library and structure headers: with every date field
  blanked (344 in each of C0's files and 351 in D1's), each file's sha256 equals the reference's;
- the stage logs and run times, in their time, memory and folder-path lines, and in the placement stage's summary line of section 1.

Since every database and netlist is unchanged, every stage after placement reran to the same result, as the digests
require. Each of the 15 recorded figures of each configuration equals release 4.2's at the record's precision, and the
check lines of D1's whole run equal those of runs/27_release_4_2.rst, section 3. The stage table and clock comparison
of D1 are release 4.2's: setup +0.242 ns at placement to +0.322 ns at sign-off, and routed arrivals -0.076 to
+0.037 ns from the plan over the 100 worst paths. Coverage, mutants and every other figure of the README's tables are
unchanged; only the bench's simulation times moved (15.1 s for C0's base and 33.7 s for D1).

4. What failed or went unchecked
================================

Nothing failed. CI passed 37 of 37 targets on ec42077 in 1,131 s, started beside the release build, under the aim of 20
minutes. The reference build of 7abb63e ran the layout stages alone, not its sign-off runs, so the comparison with
release 4.2's sign-off reports rests on the unchanged layouts, on the record's figures and on the check lines committed
in release 4.2's record. No ECO script or patch fell out of the build: C0's ECO floorplan is built and signed off here
as before. D0 was not rebuilt; it stays buildable from the commit of release 4.1, a8766ec. The skew target stays open
(signoff/pending).
