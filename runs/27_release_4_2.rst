.. ===========================================================================
.. 27_release_4_2.rst  Release 4.2: C0 and revision D1
.. ===========================================================================

==============================================
Runs 41 to 43: release 4.2, C0 and revision D1
==============================================

Release 4.2 builds C0 of both floorplans and D1, the full-layer revision of the wide-row part with the CONFIG
row-length field and placement against planned clock trees (runs/26_d1_clock_plan.rst). Run 41 is C0's base floorplan,
run 42 its ECO floorplan and run 43 D1, all from one build. D0 stays buildable from the commit of release 4.1.

1. Sequence
===========

The first build ran in a clean clone of commit 68876f0 beside the project's checkout, with ``build`` linked to an empty
folder, as ``make -j3 signoff SIGNOFF_FLAGS=--record``. It signed off C0 of both floorplans and stopped after 4,305 s in
D1's target-check fault case, which had never run on D1:

::

    not reported: insertion delay 3.250 ns
    not reported: outline: die ( 0.00 0.00 ) ( 3419.52 1156.68 ), 3955290 um2, goal 3954735.0 to 3954736.0 um2 of pfe_d0.toml

D1's clock report lists its SRAM clock pins first, so the fault that moves the first clk sink past the insertion target
found no register on that line, and the expected line named D0's configuration. Commit 4a070f1 puts the fault on the
first clk register line and lets the expected line name either wide-row configuration; the fault cases of C0's two
floorplans and of D1 then passed on the existing layouts. A clean clone of 4a070f1 was built again with an empty folder
as ``make -j4 signoff SIGNOFF_FLAGS=--record``, so that D1's sign-off run went beside C0's two rather than after one of
them. It built C0 of both floorplans and D1 from synthesis to GDS, ran every own check and fault case of each, the three
whole sign-off runs side by side at five threads each, the hand-off views of each part with their checks, the
port-slack tables, the breakdowns, D1's clock comparison and stage table, D1's breakdown against D0's, and last the
nineteen fault copies of D1's RTL twelve side by side, in 5,486 s without a stop. The verdict lines were::

    SIGNOFF PASS pfe_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pfe_eco_c0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pfe_d1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    widening-fails: every patched copy failed as required

Each run started from the project's root and compared the 69 locked files. The record added D1's 15 figures and left
C0's unchanged; it was committed as d018d69. ``signoff run --release`` then ran on the three configurations over the same build folder, C0's two once C0's record
rows had been written and while D1's build went on, D1's after the record commit:

::

    SIGNOFF PASS pfe_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfe_eco_c0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pfe_d1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run compared the locked limits and files and the recorded figures (2,831 s, 2,937 s and 3,193 s).

2. C0 against release 4.1
=========================

C0's netlists and final DEF files of both floorplans equal release 4.1's byte for byte, and so do their target-check
outputs. Their GDS files differ only in the dates of the library and structure headers: with the 344 date fields of
each blanked, each file's sha256 equals release 4.1's. Every item of the two sign-off reports (runs 41 and 42) equals
release 4.1's (runs 37 and 38) in status and text, apart from the report's own folder in four texts and the lock
check, which compared 69 locked files where release 4.1 compared 34: design 14 items, bench 17 items with twelve runs
BENCH PASS, coverage 97.788% of the lines and 90.789% of the branches with the same uncovered lines, mutants 30 of 30
and 19 of 20 of the control draw with the same survivor (``u_peak_fifo.tail_valid``), gatesim 24 items. The only figure
that moved is the bench's simulation time (16.4 s against 19.1 s for the base). C0's flow settings are release 4.1's
for every stage: the settings that D1 changed are entries of part tables whose C0 entries keep release 4.1's values.

3. D1
=====

D1's layout, netlist and every report of its flow equal those of trial 18 of runs/26_d1_clock_plan.rst byte for byte,
and sign-off's figures of run 43 are those of that record: setup +0.322 ns, hold +0.051 ns, 69.859 mW of workload
power with 9.954 mW in the clock network, 34,995 placed cells, 0 DRC markers, LVS clean, and a static drop of 0.052%
on VDD and 0.045% on VSS. Its bench passed 17 items in 52.6 s of simulation, its coverage is 100% of the lines and
branches, and its mutants check caught 30 of 30 and 19 of 20 of the control draw, with C0's and D0's survivor. The
stage table, the clock comparison and the breakdown against D0's of section 2 to 4 of runs/26_d1_clock_plan.rst are
this build's. The port slacks are given in doc/integration.rst, section 14.1, and every one is positive, so the
budgets hold. The nineteen fault copies were each caught by exactly the runs their headers name, against this build's
own whole run as reference (each copy's run 217 to 274 s).

The check lines of D1's whole run (run 43), without their times, and its goal items were::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       22 of 22 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
            power_mw 69.859 (at most 70), clock_power_mw 9.9539 (at most 10.4)
            die_area_um2 3.9547e+06 (at least and at most 3.9547e+06)

The other thirteen checks passed as well (size, structure, antenna, grid, parasitics, electrical, corners, constrained,
exceptions, sdc, placement, rtl, macros), and frozen, rebuilt, levels, faults and record read N/A.

4. D1's RTL against D0's
========================

``make d1-rtl-equivalence`` proves D1's RTL equal to D0's RTL of commit 113a201. The proof reads the files of
``design_d0.json`` at that commit and those of ``design_d1.json`` with a copy of ``rtl/pfe_part_d1.sv`` in which
``tests/cases/d1_rtl_equivalence_d0_values.sed`` sets IDENTIFICATION to 0x5046_4530 and ROW_LENGTH to 0, each
substitution changing exactly one line. It paired 5,117 registers and compared 3,209 points, the 123 outputs among
them, with the ten SRAMs compared at their pins, and gave EQUIVALENT. Before the proof the target checks that every
line of D1's RTL that names IDENTIFICATION or ROW_LENGTH is one of a committed list (the two definitions in the part
file, and in ``rtl/axil_regs.sv`` the parameter, the constant and the two reads) and that both reads stand in the
read-data multiplexer, so the two constants reach only the ID and CONFIG read data. Its fault twin leaves CONFIG bit 21
set and must give not equivalent, which it did at ``axi_rdata[21]``. Both run in CI.

5. What failed or went unchecked
================================

CI passed 37 of 37 targets in 1,251 s on the record commit d018d69 beside D1's release run, and in 1,149 s on 18aedb6
with the machine otherwise idle, under the aim of 20 minutes; the widening copies of CI took 197 s and the C0 bench
with its mutants and coverage 380 s of the first.

Nothing failed in the second build. The first stopped at D1's target-check fault case, as section 1 gives, and its
layouts were not kept. Sign-off's faults check reads N/A on every configuration, since the fault copies are the
project's own target. D0 was not rebuilt to sign-off in this release; a clean clone of a8766ec gave D0's DEF and
netlists byte for byte again (``make PART=d0 gds``), so D0's figures are those of release 4.1. The skew target stays
open, with D1's worst path losing 0.205 ns. The hand-off views were not checked in a flat top-level run.
