.. ===========================================================================
.. 08_fill_trial.rst  Decap cells placed after routing, as a trial
.. ===========================================================================

=====================================================
Run 9: decap cells placed after routing
=====================================================

Release 1.0 filled its rows with plain fill only, and its finish stage said that the kit's decap cells break the kit's
Metal1 spacing, with no run to show it. This run settled the claim. It took the routed database of release 1.0 before
its fill (the route_eco stage, rebuilt from commit 3b2744e, which records release 1.0), placed sg13g2_decap_8 and
sg13g2_decap_4 ahead of plain fill in one call as the finish stage would have, merged the GDS and ran sign-off's DRC on
it. The same fill was also placed on the same build's database before detailed routing, for its counts. The commands
were ``make fill-trial FILL_TRIAL_DB=<release 1.0 build>/backend/route_eco.odb`` with ``flow/fill_trial.tcl``.
Sign-off's DRC ran on the trial DEF with sha256 c398bb2b, which the script of commit 5e828ff writes again byte for byte.

1. Result
=========

The decap cells placed after routing broke no rule. The router's own check found 0 violations, and sign-off's DRC
passed with no marker in any deck:

.. code-block:: text

   fill_trial: 0 rule violations in the router's check
   PASS  drc          3 of 3 items passed, 3628 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The fill did not place a decap cell wherever one fits, however. The following table compares the counts of the same fill
command on the same placement before and after detailed routing.

==================  ========================  =======================  ==================================
Cell                Before detailed routing   After detailed routing   With routed Metal1 within 0.3 um
==================  ========================  =======================  ==================================
sg13g2_decap_8      78,107                    63,388                   3% (528 of 20,000 looked at)
sg13g2_decap_4      7,475                     5,775                    12% (666 of 5,775)
sg13g2_fill_2       8,120                     62,423                   91% (18,213 of 20,000 looked at)
sg13g2_fill_1       8,546                     9,204                    50% (4,606 of 9,204)
Decap capacitance   2.90 nF                   2.35 nF
==================  ========================  =======================  ==================================

The last column comes from ``scripts/fill_metal1.py`` on the trial's DEF. After routing, the fill kept decap cells off
the gaps where the router had drawn Metal1 over an empty site (pin access, short jogs between neighbouring cells), and
put two-site plain fill there instead, whose only Metal1 is the rails. Nine in ten sg13g2_fill_2 cells lie at such a
wire. A decap cell there would have met the wire with its supply shapes, which cover much of its Metal1, so the claim
holds for those sites, and the cost of filling after routing is a fifth of the decap (14,719 sg13g2_decap_8 and 1,700
sg13g2_decap_4 fewer, 0.55 nF).

2. Fix
======

The cause is the fill order. The fill now goes in ahead of detailed routing (``flow/route_detail.tcl``), so the router
draws every wire beside the decap cells, and the hold stage after routing takes the fill out, inserts its cells and puts
the fill back before it routes the changed nets (``flow/route_eco.tcl``); the ECO revision does the same. Plain fill now
stands only in gaps of one to three sites, which no decap cell fits. On release 1.1 (run 10) this gives 76,833
sg13g2_decap_8 and 7,454 sg13g2_decap_4, 95.6% of the fill sites, with 0 router violations and a clean sign-off DRC.

3. Not checked
==============

Sign-off's DRC was run alone (``--only drc``), and its note says that density was not checked in this run. The trial's
layout was not timed or signed off further, since it is not the block's.
