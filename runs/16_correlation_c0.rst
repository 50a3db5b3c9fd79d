.. ===========================================================================
.. 16_correlation_c0.rst  Flow against sign-off: the extraction, third attempt
.. ===========================================================================

============================================
Correlation, third attempt: the extraction
============================================

Release 2.0 left the flow's worst setup slack 70 ps below sign-off's on the release base (runs/14_release_2_0.rst,
section 4), against a target of 30 ps. The third attempt was to drop the double width of the trunk and tap nets, which
sign-off extracts at about four times the flow's resistance. The trials below found the cause elsewhere.

1. Diagnosis
============

The flow's timer was given sign-off's SPEF files of run 22 on run 22's routed database, and read exactly sign-off's
slacks (+1.011 ns setup at the slow corner, +0.068 ns hold at the fast one). The whole gap is therefore in the
parasitics. Over the 30,728 signal nets the layout tool's own extraction read 305.4 pF against sign-off's 293.7 pF (4%
more, the median net 8% more), with the same rules file, and split it into 155.7 pF of coupling and 169.7 pF to ground
against sign-off's 84.0 and 228.5 pF.

The trunk net ``clk_trunk_net_1`` shows where the factor of four came from.

=======================================================  =============  ==========
Extraction of ``clk_trunk_net_1``, run 22's layout       R, ohm         C, fF
=======================================================  =============  ==========
flow as released                                         297            127.4
flow, cut resistances set to the LEF's                   891            127.4
open extractor on the same DEF, as sign-off runs it      1,125          105.7
sign-off's slow SPEF (nominal C x 1.12)                  1,125          118.4
=======================================================  =============  ==========

- The flow took "the LEF's cut resistances" from the stage's database, which every earlier stage had already given the
  platform's placement values (2 ohm a cut on Via1 to Via4), so every via was extracted at a tenth of sign-off's value.
  Over all signal nets the flow's resistance was 4.04 times lower than sign-off's. With the LEF's values the release
  base reads +0.935 ns in place of +0.941 ns, so this moved timing by 6 ps.
- The rules file has one width a layer. The open extractor prices a wide wire at the table's resistance, and the layout
  tool scales it by the width. Over the 21 trunk and tap nets sign-off reads 23% more resistance and 16% less
  capacitance than the flow. With sign-off's parasitics put in for those 21 nets alone, the flow read +0.930 ns, still
  81 ps from sign-off, so the double width is not the cause.

2. Fix
======

Routed stages and the clock reports are now extracted by the open extractor in a session of its own, on the stage's
DEF, with the technology LEF's cut resistances and the kit's rules file, as sign-off does (``flow/extract.tcl``). The
nominal SPEF is then scaled by 1.12 at the slow corner and 0.88 at the fast one as before. Each extraction takes about
20 s. The double width stays: it moves timing by a few picoseconds and keeps the trunks' resistance low.

3. Before and after
===================

The following table gives the flow's last timing line (route ECO stage) and sign-off's setup at the slow corner and
hold at the fast corner on the same routed database. The C0 trials of this table ran B0's RTL at 5.714 ns with a
temporary two-cycle read constraint, before C0's RTL existed. Run 25 is C0's RTL on the current flow.

======================================  ==========  ==========  ========  =========  ========  ======
Layout                                  Flow setup  Sign-off    Gap       Flow hold  Sign-off  Gap
======================================  ==========  ==========  ========  =========  ========  ======
release 2.0 base, flow as released      +0.941      +1.011      -70 ps    +0.074     +0.068    +6 ps
release 2.0 base, LEF cut resistances   +0.935      +1.011      -76 ps    +0.073     +0.068    +5 ps
release 2.0 base, new extraction        +1.011      +1.011      0         +0.068     +0.068    0
C0 trial, old extraction                +0.739      +0.794      -55 ps    +0.072     +0.066    +6 ps
C0 trial b1, new extraction             +0.794      +0.794      0         +0.070     +0.071    -1 ps
run 25, C0 RTL                          +0.695      +0.695      0         +0.051     +0.051    0
======================================  ==========  ==========  ========  =========  ========  ======

With sign-off's view of hold, the route ECO stage added 205 hold cells on trial b1 against 117 with the old extraction.

4. Not checked
==============

The typical corner was not compared. The new extraction was compared on these layouts only.
