.. ===========================================================================
.. 24_d0_whole_row.rst  D0 verified over its whole 2048-pixel row
.. ===========================================================================

=====================================================
Run 36: D0's cases over the whole row, frozen RTL
=====================================================

Release 4.0 judged D0 with the bench top written for C0. The scene format gave a placed peak 10 bits of column, so every
placed peak of D0's cases stood in columns 0 to 1023, and only the framing run caught a fault in the record's column bit
10, by noise. Release 4.1 makes one bench top serve both parts, places D0's peaks over the whole row, and judges D0's
frozen RTL of release 4.0 (commit 113a201) with the new cases. Run 36 is sign-off's lock, design and bench checks of
``signoff/pfe_d0.toml`` on those cases, from the project's root, with its coverage and mutants checks in a second
invocation on the same cases and RTL.

1. Bench
========

Each part's bench package (``tb/pfe_tb_pkg.sv``, ``tb/pfe_tb_pkg_d0.sv``) gives its rows, columns, beats, center
limits, record fields, case folder, the value that CONFIG bits 31:6 must read and the scene hash, and the bench top
names no part. The scene's place word gives the column in bits 11:0, and the top fails a scene whose bits 23:21 are
set. Every run that compares records with the model also counts the records of each half of the row against the
model's and fails on a difference. D0's sign-off runs from the project's root, so its lock check is compared.

C0's cases are locked and were not changed. C0's bench under the new top (``make bench``, lock, design, bench,
mutants and coverage) gave the following items, equal to release 4.0's run 32 item by item, with the same uncovered
lines, the same mutants file and the same survivor. The only new output is the per-half line of each run.

======================  =================================  =================================
Item                    Release 4.0 (run 32)               Release 4.1 top, commit bb40e6f
======================  =================================  =================================
design                  14 of 14                           14 of 14
bench                   17 of 17, twelve runs pass         17 of 17, twelve runs pass
frame cycles            262,144                            262,144
line coverage           97.788% (619 of 633)               97.788% (619 of 633)
branch coverage         90.789% (138 of 152)               90.789% (138 of 152)
mutants                 30 of 30, control 19 of 20         30 of 30, control 19 of 20
control survivor        u_peak_fifo.tail_valid             u_peak_fifo.tail_valid
======================  =================================  =================================

2. Case plan
============

The plan of D0's cases was derived from the specification, section 14, and the widened fields of the RTL. The following
table gives each item, the run that holds it and what the case reaches, from the case generator's checks
(tests/cases_d0/README.rst).

=====  ==============  ==========================================================================================
Item   Run             What the case reaches
=====  ==============  ==========================================================================================
P1     workload        436 placed peaks, 218 in each half; 165 records left and 158 right; drops 4 and 3,
                       replacements 4 and 4; a seed with a ring of 15 unmasked pixels at (6, 102)
P2     settings        two boundary frames: centers at every column from 1019 to 1028, each a record, 16 with
                       masked disc or ring pixels on both sides of columns 1023 and 1024, rings whose pixels across
                       the boundary are all masked at columns 1022 to 1025
P3     settings        13 peaks in center rows 4 and 251 and columns 4 and 2043, a record at each corner
P4     settings        frame 7 starts in the beat after row 255's last beat of frame 6 and has records in row 4
M1     settings        records at center rows 4 and 251 on columns 1021, 1022, 1026 and 1028, each of row 251
                       changed when the window reads line-buffer word 255 in place of word 256
T1     table           16 conflicting pairs across columns 1023 and 1024, the weaker suppressed with the stronger
                       in either half, arriving first or second; pairs whose older candidate lies right of column
                       1023 in an earlier row; every offset of the exclusion window from columns 1020 to 1027
                       (152 pairs)
T2     table           16 pairs whose columns differ in bit 10 alone (300 and 1324, 1019 and 2043), and 30 pairs
                       1024 +/- 1 to 3 columns apart with the neighbour groups equal in column bits 9:2, all kept
T3     table           a full table of 16 entries in columns 1048 to 1844: 2 overflows, a replacement, an equal and
                       a weaker candidate dropped on arrival, 16 entries retired after row ends and 6 flushed at
                       the frame's end; two frames that flush every slot with ages out of slot order
F1     fifo_full       309 records of frame 0 in columns 1035 to 2034: the FIFO stalls at PEAK_COUNT 260 with 47
                       overflows and drains after the readout resumes
R1     reset_axi, axi  peaks in both halves; axi's overflow in the right half
=====  ==============  ==========================================================================================

The scene hash takes the row shifted by 11 on D0, above the column's bits, so the right half's noise and masks no longer
repeat the left half's with rows swapped in pairs. C0's hash is unchanged. The boundary frames need half of their
pixels masked while the settings frames need none, so a frame's settings word gives it a masking level of its own in
bits 23:16, which C0's files hold at zero. Sign-off's design check allows twelve bench runs, which both parts have, so
the boundary frames were folded into D0's settings scene and not given a run of their own.

3. Review of the case plan
==========================

The plan was reviewed on the specification, the plan and the RTL, with each fault simulated on D0's RTL against the
cases of release 4.0. The review found three faults that passed all twelve runs, and a weakness of the scene hash. Each
became a case and a row of doc/design_review.rst (W9 to W12). The following table gives them.

=====  ========  ==========================================================  ===========================================
Row    Severity  Fault                                                       Case
=====  ========  ==========================================================  ===========================================
W9     high      the fetch's row-end test on beat bits 8:1, so row 255 skips  M1, and the workload's record at (251, 1025)
                 the read of word 256 and center row 251 reads columns 1020
                 to 1023 for 1024 to 1027
W10    medium    the candidate's next group counted in column bits 9:2 with  T1's pairs with the older candidate right of
                 bit 10 kept, so group 255 is followed by 0                  column 1023, and the sweep of columns 1020
                                                                             to 1027
W11    low       the neighbour-group compares on column bits 9:2             T2's pairs 1024 +/- 1 to 3 columns apart
W12    low       the scene hash makes pixel (r, c+1024) equal pixel (r^1, c)  the hash's row shifted by 11 on D0
=====  ========  ==========================================================  ===========================================

4. D0's frozen RTL on the new cases
===================================

The RTL of commit a8766ec equals that of commit 113a201, where D0's RTL and outline were frozen, file by file
(``git diff 113a201 a8766ec -- rtl`` is empty), so run 36 judges D0's released RTL. Every run passed, and no fault of
D0 was found, so no revision D1 was made and D0's layout stays release 4.0's.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 196 s
            note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow

The records per half printed by each run equalled the model's, for instance ``bench workload: records per half 165 and
158, the model 165 and 158`` and ``bench table: records per half 1077 and 841, the model 1077 and 841``. Coverage and
mutants on the same cases and RTL (``--only design,bench,coverage,mutants``, six threads, 9 min 15 s) gave the
following figures against C0's.

==================  ================  ================  ========================
Figure              C0 (run 32)       D0, release 4.0   D0, run 36
==================  ================  ================  ========================
line coverage       97.79%            97.63%            100% (633 of 633)
branch coverage     90.79%            90.13%            100% (152 of 152)
mutants             100%              100%              100% (30 of 30)
control mutants     95%               95%               95% (19 of 20)
==================  ================  ================  ========================

A first draw of the same run left one mutant alive, the seed table's age bit between slots 5 and 11, since no case made
a younger entry in a lower slot final together with an older one. Two table frames that flush every slot with ages out
of slot order were added, and the mutant is now caught by the table run. The control survivor is the known
``u_peak_fifo.tail_valid``. The gate-level check was not run on the new cases here; the release build runs it.

5. Fault cases
==============

Nineteen patches in ``tests/cases_d0/fault_*.patch`` each hold one compare, counter, address or field that D0's row
widened to C0's width in one line of a copy of D0's RTL, among them the record column's bit 10 held at 0, the seed
table's same-group compare on 8 bits, the beat counter on 9 bits and the line-memory address on 8 bits. ``make
d0-widening-fails`` passes only when every copy fails the bench on a record or counter mismatch in every run that its
patch names. On commit a8766ec every copy was caught (tb/README.rst, section 4.5, gives each patch's runs).

The following table sets the runs that caught some of the patches on release 4.0's cases against those of release
4.1's. The other patches were not run on release 4.0's cases.

=====================  ==========================================  ==========================================
Patch                  Release 4.0's cases                         Release 4.1's cases
=====================  ==========================================  ==========================================
record_column_bit      framing alone                               all twelve runs
row_end_fetch          none                                        workload, settings, settings_edge
group_after_carry      none                                        table
group_after            none                                        workload, settings, settings_edge, framing,
                                                                   table
center_start           workload alone                              workload, ready, settings, settings_edge,
                                                                   framing, table, reset_read
=====================  ==========================================  ==========================================

Both neighbour-group compares on column bits 9:2 together, in one copy, were caught only by the framing run's noise
frame on release 4.0's cases. On release 4.1's cases each of them alone is caught by the table run's pairs 1024 +/- 1
to 3 columns apart, among others.

``group_after_carry`` is caught by the table run alone, and ``row_end_fetch`` by the settings runs' boundary frames and
one workload record. The run lists of the patches are those observed, so a change of the cases that loses a catch fails
the target.
