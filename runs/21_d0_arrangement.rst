.. ===========================================================================
.. 21_d0_arrangement.rst  Macro arrangements of D0 at global route
.. ===========================================================================

=====================================================
Runs 29 and 30: macro arrangements of D0
=====================================================

D0's eight 512 x 64 SRAMs are 191.34 um tall against 118.78 um for C0's, so C0's columns of four (965 um with their
channels) no longer leave room for the FIFO under them in D0's 1,134 um core (specification, section 14.5). Three
arrangements were tried, each judged at global placement and global route before any was routed in detail:
columns flush north with the FIFO pair between them (A), the SRAMs turned upright into two stacks (B), and columns
flush south with the FIFO pair between them and the west pins and clock trunks along the north edge (C).

1. Proxy netlist
================

Before D0's RTL existed, A and B were placed and routed globally on C0's netlist with the line buffers renamed to the
512 x 64 SRAM (``make floorplan-trial``, ideal clocks, the flow's layer capacities). A placed at -0.170 ns against
+0.407 ns for B and routed globally at +0.585 against +0.562 ns, with 4 overflowing tracks against none, 427 against
458 mm of read-path wire and 47 against 85 mm of write buses. A stopped in the tree stage ("the rd_clk trunk at y
76.32 um crosses u_peak_fifo.u_sram_high.u_macro or its halo"): its columns come down to 157 um above the core's
bottom edge and the FIFO pair rises to 168 um, so no straight strip crosses the core for C0's trunks. B was chosen
and committed.

2. D0's netlist
===============

On D0's netlist B routed globally at +0.487 ns after repair, with no overflow, and failed in detailed routing (run
29): 127 antenna violations that global routing had not predicted, which a round of diodes and a second route took to
2, and 8 Metal2 spacing faults at x 783.74 um (bank 3) and 2635.10 um (bank 7), at y 450.36, 686.40, 875.80 and
1111.84 um, which three rounds did not clear::

    violation type: Metal Spacing
        srcs: net:_00571_ net:net8920
        bbox = (783.7400, 450.3600) - (783.9400, 450.5600) on Layer Metal2

``_00571_`` is bank 3's ``A_DOUT[56]`` and ``net8920`` the tie net shared by its ``A_BM[54]`` to ``A_BM[56]``. The
turned SRAM brings its 348 Metal2 pins onto a vertical edge at pitches down to 0.51 um, across the 0.42 um Metal3
tracks. The power grid also showed the turned SRAMs' Metal4 supply pins lying along the Metal5 straps: 139 crossings
without a via, against 38 for C. A grid of TopMetal1 straps for the turned SRAMs stopped the grid stage with PDN-0179
(channels left unrepaired).

C was then built on the same netlist. The following table compares B and C through the tree, repair and global route
(flow's timing), and the floorplan trial of each placed layout (ideal clocks, every SRAM bus measured on its global
routes).

==========================================  ==========================  ==========================
Figure                                      Stacks (B)                  Columns south (C)
==========================================  ==========================  ==========================
setup after the tree, before repair         +0.159 ns                   -0.704 ns
setup and hold at global route, repaired    +0.487 ns, +0.034 ns        +0.487 ns, +0.012 ns
gcell edges over the adjusted capacity      5, free tracks left         4, free tracks left
total wire length at global route           3.302 m                     3.342 m
trial setup at global route, ideal clocks   +0.593 ns                   +0.525 ns
read buses, SRAM pins to their first cells  133.6 mm                    50.9 mm
write buses                                 89.7 mm                     42.4 mm
read path, line-buffer and window nets      532 mm                      437 mm
SRAM centre to window centre                821 to 1,773 um             1,415 to 1,974 um
detailed route                              8 spacing faults            clean
setup and hold, routed and extracted        .                           +0.363 ns, +0.046 ns
==========================================  ==========================  ==========================

C routes clean at its first detailed route (run 30: 0 rule and 0 antenna violations, 0 wiring faults), and sign-off's
timing checks on it gave the flow's figures to the picosecond (setup +0.363 ns, hold +0.046 ns, 22,451 endpoints).
C needed 349 setup buffers after the tree against 120 for B, because its window sits farther from the SRAMs, but its
buses are shorter, since the channel mouths face the middle, and it keeps C0's pin access, grid, tap sites and
trunk strip. D0's RTL and outline were frozen with C (commit 113a201).

3. Not run
==========

A was not carried past its tree stage, and no arrangement was routed with a second placement seed. The proxy
netlist's figures have C0's cell area; only section 2 has D0's.
