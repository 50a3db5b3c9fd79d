.. ===========================================================================
.. 11_correlation.rst  Run 16 and 20: flow against sign-off timing
.. ===========================================================================

=====================================
Runs 16 and 20: timing correlation
=====================================

Release 1.2's flow read the kit's own cell and line-buffer Liberty files, while sign-off reads the flow platform's
copies. On A1's routed base (run 14) the flow's route ECO stage read a setup slack of +0.515 ns at the slow corner,
where sign-off read +0.709 ns, so every repair stage worked against a view 0.19 ns more pessimistic than sign-off's.
Hold read +0.098 against +0.105 ns.

Run 16 took A1's flow unchanged except for the Liberty files, which the synthesis, layout and hand-off stages now read
from the platform, with the kit's view only for the FIFO SRAM, which the platform lacks. It routed B0's first netlist
(A1's RTL with B0's ID) and ran ``signoff run signoff/pfe_b0.toml --only timing`` on it. The flow then read 11 ps of
setup and 14 ps of hold above sign-off.

The rest of the gap was the extraction. The flow extracted with the platform's placement via resistances (2 ohm a cut,
where the technology LEF gives 20 and sign-off takes the LEF's) and with one nominal capacitance for every corner,
where sign-off scales the nominal rules' capacitance by 1.12 at the slow corner and 0.88 at the fast one. The route
stages now extract as sign-off does (``extract_routed`` in flow/corners.tcl). Run 20 is B0's base of trial build 8 with
that extraction, the tree of the specification's section 12.4 and a 0.9 ns setup repair margin; its sign-off timing was
run the same way. The following table gives each pair of worst slacks.

===============================  =========  ==========  =========  =========  =========  =========
Layout                           Flow       Sign-off    Gap        Flow       Sign-off   Gap
                                 setup ns   setup ns    setup ps   hold ns    hold ns    hold ps
===============================  =========  ==========  =========  =========  =========  =========
A1 base, run 14 (release 1.2)    +0.515     +0.709      -194       +0.098     +0.105     -7
B0 first route, run 16           +0.839     +0.828      +11        +0.100     +0.086     +14
B0 trial 8 base, run 20          +0.990     +1.007      -17        +0.054     +0.048     +6
B0 release base, run 22          +0.941     +1.011      -70        +0.074     +0.068     +6
===============================  =========  ==========  =========  =========  =========  =========

The flow's figures are the route ECO stage's last timing line (both corners loaded, worst over them). Sign-off's are its
slowest setup at the slow corner and its smallest hold at the fast corner, in the functional mode. The gaps are worst
slack against worst slack, not endpoint against endpoint. On the release layout (run 22) setup parts by 70 ps: sign-off
extracts the trunk and tap nets of the double-width clock rule at about four times the flow's resistance, so the
trunk repeaters and taps read 45 to 50 ps slower there (runs/14_release_2_0.rst, section 4). That item is open.
