.. ===========================================================================
.. design_review.rst  Review findings of the plan and their cover
.. ===========================================================================

==============================
Poorwill-PFE design review
==============================

The plan was checked against the requirements before design work, by working concrete cases through it. Each row of the
following table gives a failing case that was found, its severity, the fix now in the specification, and the test or run
that covers it. Test names refer to the runs of the top-level testbench (tb/README.rst). A row whose cover has not run
yet says so. Rows R1 to R8 come from the review of the plan, C1 and C2 from a second review of the reset and crossing
design, and C3 to C5 from a review of the ECO revision's plan (specification, section 8), made on the requirements and
the specification alone. D1 to D9 come from a review of the spare-cell and decap plan (specification, sections 9 and
10), made on the specification, the interface document and the kit's own data alone. D10 to D13 record a finding on the
reset-domain crossings of the release 1.1 RTL (silicon revision A0) and two contradictions of the interface document
found with it (specification, sections 4.1 and 11). D14 was found while those sections were rewritten, and D15 and D16
by the reset crossing script. B1 to B6 come from a review of the plan of silicon revision B0 (specification, section
12), made on the requirements and the specification, with probes on trial layouts; B7 was found by the peak FIFO reset
test, and B8 by the comparison of the first release build's pin tables with A1's. E1 to E11 come from a review of the plan
of silicon revision C0 (specification, section 13), made on the requirements, the specification, the interface
document, the constraints and the kit's data alone, with no run on the design. W1 to W8 come from a review of the plan of the
wide-row derivative D0 (specification, section 14), made on the requirements, the specification, the interface
document, the RTL, the constraints, the flow scripts and the kit's data, with static timing on a first layout of D0
and the seed-table script run again. W9 to W12 come from a review of the case plan of D0's whole row, made on the
specification, the plan and the RTL, with each fault simulated on the RTL. V1 to V6 come from a review of the plan of
revision D1 (specification, section 15), made on the specification, the interface document, the RTL, the bench and the
flow scripts, with the D1 bench run on patched copies of the RTL and static timing on a trial layout of D1. The targets
of release 1.2 that a row names for A0 and A1 are in that release's commit.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With ``pk_ready`` registered at the pin, a record taken at edge n is seen as taken only at edge n+1 and is offered
       again. The same repeats every AXI read or write response while ``axi_rready`` or ``axi_bready`` is held high.
     - high
     - The ready inputs are not registered. Each drives the load enable of a two-entry output stage at its pins.
     - bench ``test=ready``: ready held high and random, each record and response checked exactly once.
   * - R2
     - Settings and row or frame boundaries taken at the input: the last centers of row 507, still in the adder stages,
       are tested with the next frame's T and K2, and an entry is retired while a conflicting center is still in flight.
     - high
     - Row-end and frame-end markers and the frame-start bit travel with the centers; the seed test loads the frame's
       settings when the frame-start bit reaches it, and finality follows the markers.
     - bench ``test=settings``: back-to-back frames with T and k changed, conflicting seeds across row ends.
   * - R3
     - A start of frame at row 300 leaves entries of rows 293 to 296 pending into the next frame, where they suppress new
       seeds, fill the table and are sent among the new frame's records.
     - high
     - Every framing error and every start of frame ends the frame with a frame-end marker that makes every entry final;
       final entries take no part in the conflict test.
     - bench ``test=framing``: each framing error in turn, the beat with ``pix_sof`` and ``pix_eor`` among them,
       each broken frame followed by a frame with weaker seeds under its flushed entries, then a clean full frame,
       every record compared with the model.
   * - R4
     - A full table drops a candidate that would have replaced a weaker conflicting entry, so the weaker entry is sent.
     - high
     - Decision order: drop if a conflicting entry is greater or equal; else invalidate the conflicting entries and use a
       freed slot; else a free slot; else count an overflow.
     - bench ``test=table``: full table meeting a stronger and a weaker conflicting candidate.
   * - R5
     - The flops that carry one FIFO side's reset to the other are scan flops; a 1 shifting through them clears the other
       side's pointers during shift.
     - high
     - Every asynchronous reset comes from a ``reset_sync`` with the ``test_mode`` bypass. The FIFO pointers are cleared
       only synchronously inside the reset handshake, through the scan multiplexer.
     - ``make scan-shift``: every chain shifted with each domain's reset asserted in turn; bench ``test=reset_read``
       for the functional part.
   * - R6
     - Four line buffers and both FIFO SRAMs stacked in the east column need 1,070 to 1,150 um in a core of about
       1,040 um.
     - high
     - The FIFO SRAMs stand side by side in a south band; the line-buffer columns fill the north band (675 um each).
     - ``make check-floorplan`` in CI, and global routing of runs 3 to 5 with no overflow in the channels.
   * - R7
     - With the clock pins on the west edge and sinks 3 mm away, a stock tree reaches about 4.0 ns against the 3.0 ns
       limit, and the ECO freezes the tree.
     - high
     - A placed trunk of sg13g2_buf_16 repeaters with taps at each macro column, 1.0 ns budget, and the tree builder
       below the taps with 1.6 ns.
     - ``scripts/check_targets.py`` on the routed layout: at most 1.89 ns at the slow corner in run 5, SRAM clock
       pins included.
   * - R8
     - ``set_max_delay -datapath_only`` does not exist in the timer, so the FIFO pointer bound is rejected.
     - medium
     - set_max_delay -ignore_clock_latency with set_false_path -hold.
     - ``signoff run --early`` in CI.
   * - C1
     - With each FIFO side reset asynchronously from both reset ports, ``rst_n`` alone clears ``pk_valid`` and the record
       flops in the running readout domain at an arbitrary time, and ``rd_rst_n`` alone changes the write side's stall
       inside the setup window of the running seed table.
     - high
     - No flop of one domain is reset asynchronously by another domain's reset. The FIFO sides are cleared by a
       four-phase handshake through synchronizers; pointers are cleared synchronously.
     - bench ``test=reset_core``, ``test=reset_read`` and ``test=reset_all`` (reset swept over the cycles of a crossing);
       sign-off ``crossings`` on the final netlist.
   * - C2
     - An AXI reset asserted just before the clk edge that samples THRESHOLD at a start of frame lets the core capture a
       value that was never held (0x0000 between 0x0200 and 0x0100); a core reset can likewise clear a counter while
       ``axi_clk`` samples it.
     - high
     - THRESHOLD, FACTOR and the counters are cleared synchronously, from a reset whose assertion and release are both
       synchronized to their own clock, so the crossing paths are timed for the clear.
     - bench ``test=reset_axi`` and ``test=reset_core``; timing of the crossing paths in ``func``.
   * - C3
     - The plan does not say which corner's mean clock arrival the port budgets count from. Tied to the slow corner's
       (about 2.6 ns), all 65 moved peak outputs of the ECO read a false hold miss of about 0.85 ns at the fast corner,
       which delay cells would mend with about 200 of the 959 cells allowed; tied to the fast one, the 3.9 ns pixel
       budget is checked 1.3 ns too loosely at slow.
     - medium
     - The constraints name the register nearest the mean arrival of each clock as the reference pin of every port
       delay, so each corner counts from its own mean (specification, section 5).
     - sign-off ``sdc`` and ``clocks`` in runs 5 and 6 (each corner timed from its reference register); the mean
       arrivals per corner in doc/integration.rst, section 3.2.
   * - C4
     - The plan names no views for the ECO revision. An integrator using the base timing model for it gets ``pk_data``
       about 0.5 ns early, with 66 pins on the wrong edge, and two abstracts both called ``pfe`` replace each other in
       one library.
     - medium
     - Each revision gets its own GDS, abstract, timing models, netlist, parasitics, constraints and pin order, and a
       chip's library holds the one revision that its package chooses (specification, section 8).
     - ``make handoff``: the views of each revision in their own folder, each model checked against that revision's
       own timing; doc/integration.rst, section 1.
   * - C5
     - The interface document says that every port of the ECO revision behaves as in the base, where its inputs and
       ready enter flops at their pins, but the ECO keeps the peak output stage about 700 um from the new pins.
     - low
     - The interface document says where the ECO's output stage stands and that its timing views include the wire.
     - port slack of the ECO revision in runs/06_eco.rst (``pk_*`` out, ``pk_ready`` in) and the ECO's own views.
   * - D1
     - The reach of 250 um was derived from rise slopes alone (4.3 and 9.1 ns/pF), with a sharp input and sg13g2_nor2_1
       as the weakest spare. With the worse edge of each pair, sg13g2_o21ai_1 as a spare and the slews carried through,
       a spare at 250 um adds 1.25 to 1.44 ns against the +0.94 ns that the derivation allowed.
     - high
     - The reach is computed by the spare reach script from the slow corner's tables for every pair of common driver and
       spare on both edges, with slews carried through and Elmore wires. The gates are taken at drive 2 where the kit has
       it, the clusters stand on a diamond lattice, and the reach is 175 um, where the worst pair adds 1.74 ns, a quarter
       of the clk period. The plan states the slack that a path needs to take a spare.
     - the spare reach script's table (specification, section 9.2); the spare stage's reach check in run 10.
   * - D2
     - The reach was measured to the cluster's centre with no metric stated, while the cells of a cluster lie up to 40 um
       from it, so a logic cell could lie 290 um (Manhattan) from the spare that it needs.
     - medium
     - The reach is Manhattan to the centre, and the derivation adds 40 um of spread to each wire.
     - the spare stage's log in run 10: every logic cell within 175 um, every spare within 30 um of its centre.
   * - D3
     - The plan reserved a 60 um strip for the clock trunks along the south band, but section 7 does not say where the
       trunks run, so it could not be shown that the strip holds them and their taps.
     - medium
     - Section 7 now gives the trunk lines (15 um apart above the lowest clock pin, taps a row above), and the strip
       runs from a row under that pin to 60 um above it across the core.
     - run 10: trunks at y 191, 206 and 221 um inside the strip of 172 to 232 um; the flow's legalization moved no spare.
   * - D4
     - The ECO's frozen table was said to compare every base cell. The ECO moves the 66 peak port buffers, and every
       added or moved cell displaces decap or fill, which the ECO takes out and puts back under new names, so an exact
       compare of all 102,000 fill cells would fail on the first moved buffer.
     - high
     - The frozen table compares every placed standard cell except the port buffers that follow the peak pins, and
       leaves out fill and decap cells (class CORE SPACER), which count neither against the budget.
     - sign-off's frozen check in run 11; the ECO budget script, which counts fill apart.
   * - D5
     - Section 8 gave the ECO budget as 959 of 31,980, the count before the spares, while 9.4 counts the spares.
     - low
     - Section 8 and the ECO's sign-off configuration give one figure, counted from the release 1.1 base (986 of 32,879).
     - the ECO budget script in run 11; sign-off's goal eco_cells_changed.
   * - D6
     - The droop budget took the static limit of one rail (36 mV), but a cell sees the drop on VDD and the rise on VSS, up
       to 72 mV together, which leaves 48 mV and needs 7.6 nF, not 4.4 nF.
     - medium
     - The derivation counts both rails. The block holds 3.2 nF, so the 120 mV hold only with the static drop as
       measured, and the chip level's allowance (about 4 mV for both rails) is passed on in the integration notes.
     - sign-off's IR check per rail in runs 10 and 11; the supply capacitance script.
   * - D7
     - A spare register brought into use with only its clock joined stays in reset with RESET_B tied low, and with its
       scan pins tied it is a register outside the chains. A cluster held one of most gates, so sizing up by two cells in
       parallel could not be done in one cluster.
     - low
     - The late-change procedure also joins RESET_B to the domain's reset, and either lists the register as outside the
       chains or splices it into a chain and reruns the scan shift simulation. The claim of sizing in parallel was
       dropped; the gates are at drive 2 instead.
     - specification, section 9.3; the scan shift simulation, which accepts a spare outside the chains only while its
       clock and scan pins are tied (``make scan-shift-spare-fails``).
   * - D8
     - The decap capacitance was rounded down (2.87 and 3.21 nF where the counts give 2.88 and 3.22 nF).
     - low
     - The figures are those of the release 1.1 layout, taken from the supply capacitance script's table.
     - specification, section 10.1.
   * - D9
     - The plan did not say how equivalence treats the spares, which add gates and registers that the RTL does not have.
     - low
     - The plan states that the equivalence check sees them as logic that reaches no output; the routed netlists of both
       revisions are proved equal to the RTL.
     - ``make equivalence-routed`` and ``make eco-equivalence`` in runs 10 and 11.
   * - D10
     - In A0, ``axi_rst_n`` asserted just before the axi_clk edge at which a held write of THRESHOLD fires drops
       ``write_fire``, cleared asynchronously through ``address_held`` and ``data_held``, inside the setup window of the
       settings clock gate and flops, which that reset does not clear. 0x0100 written with 0x00FF can become 0x0000 or
       0x01FF, and a frame whose first beat is accepted before the synchronous clear uses it for 2 ms.
     - high
     - Silicon revision A1 selects the write with ``settings_fire_n``, a register without reset, so the settings change
       one axi_clk edge later, when the B response can first be taken, and take a write whole or not at all. ID reads
       0x5046_4502. A1 is a metal-only change through spare cells in both floorplans (specification, sections 4.1
       and 11).
     - ``make reset-crossings-a0-fails`` (the script fails on A0's synthesized netlist and names the nine paths into
       the settings) and ``reset-crossings`` on A1's synthesized and routed netlists (passes); the bench run
       ``settings_edge`` at the tightest edges of the interface document, section 2.2, which passes on A0 and A1 and
       fails on A1 copies whose settings change one or two edges later; ``equivalence-a1`` and
       ``equivalence-eco_a1``. A zero-delay simulation cannot show the setup window itself, so no run asserts the
       reset inside it.
   * - D11
     - ``peak_written``, ``overflow`` and ``frame_error``, cleared asynchronously by the core reset, drive the enables of
       the counters' clock gates, so a core reset asserted just before a clk edge can leave a count that was never
       made, and a read taken before the counters' synchronous clear returns it. This holds in A0 and A1.
     - low
     - No metal change, since the reset clears the counters anyway. The interface document, section 3.1, gives such a
       read as undefined, and the crossing is listed for the next full-layer revision (specification, section 4.1).
     - the interface document, section 3.1; the counters' five paths, listed with their reason in the reset crossing
       script's accepted paths, which it finds on A0 and A1. In B0 the enables come from event flops without reset
       (specification, section 12.6), the five paths are gone, and ``make reset-crossings`` passes on B0's netlists
       with them taken off the list.
   * - D12
     - The interface document, section 1, let valid fall only when the sender's domain enters reset, while its section
       5.1 and the RTL drop ``pk_valid`` on a core reset too.
     - low
     - Section 1 states that ``pk_valid`` also falls on a core reset.
     - the interface document, section 1.
   * - D13
     - The interface document, section 3.2, said that the last frame's flush always ends before the new frame's
       candidates. With the readout stalled and the peak FIFO full, or the readout held in reset, final entries wait,
       and the new frame's first candidates can find a full table and be counted in OVERFLOW_COUNT.
     - medium
     - Both exceptions are named in the interface document, section 3.2, and the specification, section 2.5, and the
       specification's section 2.7 excludes a readout reset from the streams on which the model matches exactly.
     - the interface document, section 3.2; the specification, sections 2.5 and 2.7.
   * - D14
     - The interface document, section 3.2, gave a frame the old settings whenever the write's B response is sent after
       the first beat is accepted. With ``axi_bready`` low and an earlier response waiting, a second write still takes
       effect and its response waits behind the first, so a frame that starts in between uses the new value. This holds
       in A0 and A1.
     - medium
     - The rule now gives the old value when the last of the write's address and data is accepted at or after the edge
       that accepts the first beat. The RTL is unchanged.
     - the interface document, section 3.2.
   * - D15
     - The peak FIFO's reset requests (``write_request``, ``read_request``), cleared asynchronously by their own resets,
       feed the first stages of the other side's synchronizers, and reach the counters' first clock gate through
       ``write_ready``.
     - low
     - Intended: a request is set and cleared by its own reset and is only read through a two-flop synchronizer, whose
       first stage may resolve either way (specification, section 4). The paths into the counters' gate share the
       undefined read of D11.
     - listed with their reasons in the reset crossing script's accepted paths.
   * - D16
     - Registers of the peak FIFO cleared asynchronously by one side's reset (``record_valid``, ``full``,
       ``write_request`` on the write side; ``read_request``, ``memory_valid``, ``capture_valid``, ``tail_valid`` on the
       read side) feed the Gray pointers, which the other domain samples.
     - medium
     - Accepted on a reading of the RTL: the reset handshake of section 5.1 of the interface document idles the other
       side before a pointer changed by a reset can be used there. In A0 and A1 no test or proof covers it. For B0 a
       unit-level test resets each side in every cycle of a transfer (specification, section 12.6).
     - listed with its reason in the reset crossing script's accepted paths; ``make fifo-reset`` (1,488 swept and 500
       random resets a run, four-state, with synchronizers that settle either way, and from a random start) and
       ``make fifo-reset-fails``. The test sees only the FIFO's ports: three faults hidden by the extra pointer
       register and the minimum reset length passed it (tb/README.rst, section 5).
   * - B1
     - The ECO's sign-off configuration named A1's port buffers (``output113`` to ``output177``) and hold cells
       (``hold10427`` to ``hold10429``): in a B0 trial three moved buffers were missing from it and the three hold
       cells were unrelated cells. Its budget of 986 was 3% of release 1.1's 32,879 cells; B0 has about 30,400.
     - high
     - Each port buffer takes its port's name at placement and its pin net is held, so it stays the only cell at the
       pin; the frozen layout's exceptions name the peak bus buffers by pattern (``port_pk_*``). The budget goal
       takes 3% of the layout's own placed cells (specification, section 12.10).
     - sign-off's frozen check and ``eco_cells_changed_pct`` goal on ``pfe_eco_b0`` (run 23: 66 moved, 0.21%);
       ``make eco-budget``.
   * - B2
     - The plan kept 20 ps of hold margin on the extracted wires but allowed the flow's slack 30 ps from sign-off's, so
       an endpoint at +20 ps in the flow could read -10 ps at sign-off.
     - medium
     - 35 ps on the extracted wires (specification, section 12.7).
     - sign-off's hold slack at the fast and slow corners on both floorplans: +0.025 ns (runs 22 and 23).
   * - B3
     - A trial route kept a ring of wire on ``spare_04_tie_net_1``, which held four pins of one AOI22 and two of one
       XNOR2; routing the net again drew the same ring.
     - medium
     - A spare cell's pins go to different tie nets; the route ECO stage routes a ringed net again, and the final
       stage fails on any ring (specification, section 12.9).
     - the ring count of the route and final stages; sign-off's routing check.
   * - B4
     - The budget table of section 12.3 added up to 51 to 52.3 mW, not the 52 to 54 mW given, and scaled the whole
       clock network with the cell size, though wires and register clock pins, about 60% of B0's clock energy, do not
       shrink: about 9.3 mW by the kit's tables, not 8 to 9.
     - low
     - Clock row 9 to 10 mW, total 52 to 53 mW, with the unchanged wire and pin share named as the assumption.
     - sign-off's ``power_mw`` and ``clock_power_mw`` goals on both floorplans: 51.322 and 8.319 mW (runs 22 and 23).
   * - B5
     - A clock gate has one drive strength, so sizing its root up for a long branch loads the gate past the aim; four
       gates drove an sg13g2_buf_16 root. The target check reported tree pins only where the SDC set a limit.
     - low
     - A gate whose root load misses the aim gets an sg13g2_buf_4 beside it; the target check holds register and macro
       clock pins to 150 ps at every corner and mode and reports the largest tree slew, gate pins included
       (specification, section 12.4).
     - ``make check-targets`` and ``check-targets-fails`` (a register pin at 0.25 ns) on both floorplans.
   * - B6
     - "A new flop joins an existing leaf" had no rule for a full leaf: 291 of a trial's 785 leaves drive exactly 8
       clock pins, the kit's fanout limit.
     - low
     - A register added by a later ECO joins a leaf with fewer than 8 clock pins (specification, section 12.10). The
       B0 ECO adds none.
     - sign-off's frozen clock-tree check on ``pfe_eco_b0``.
   * - B7
     - The interface document let ``pk_valid`` fall "within 3 rd_clk cycles" of a reset. With a synchronizer that
       settles late, a core reset asserted within 1 ns before an ``rd_clk`` edge dropped it at the fourth edge.
     - low
     - The interface document, section 5.1, now says it is low from the fourth rising edge after the assertion. The
       RTL is unchanged.
     - ``make fifo-reset`` (metastable run).
   * - B8
     - The first build of release 2.0 signed off, but its hand-off pin tables put every west pin 13.02 um higher, every
       north pin 62.88 um further west and the south peak pins 0.48 um east of A1's: the pin placer chose new places
       within each edge's stretch for B0's netlist, and no check compared the places between revisions, so B0 would not
       have dropped into A1's chip slot.
     - high
     - The floorplan places every pin at the centre that A1's pin table gives (flow/pin_places.csv) and stops on a pin
       that the table or the netlist lacks; the release was built again (specification, section 12.2).
     - the comparison of B0's and A1's hand-off pin tables (runs/14_release_2_0.rst); sign-off's frozen pins check on
       the ECO floorplan against the base.
   * - E1
     - The stage budget took 0.25 ns of scan-flop setup and 0.15 ns of clock spread, where the slow Liberty gives 0.30
       to 0.35 ns and section 13.1 measured 0.25 to 0.30 ns; the seed test's path into the table fails at 5.011 ns,
       under the 5.14 ns that the budget allowed.
     - high
     - 4.9 ns at sign-off and 4.4 ns at placement, +0.8 ns of slack with ideal clocks (specification, section 13.3).
     - sign-off setup slack at the slow corner on both floorplans, by group (``scripts/path_groups.py``), in the C0
       release record.
   * - E2
     - The seed test to seed table group (-0.204 ns) was in no change of section 13.3, and the window's row select
       (5.122 ns) and the SRAM write data (5.776 ns) were above its own placement figure.
     - high
     - The seed test's last stage registers the candidate's neighbouring column groups, so the table compares only
       against entry fields. The row select and write data are judged on the routed C0 flow: +0.811 and +1.234 ns on
       flow trial b1 (specification, section 13.5).
     - sign-off setup by group in the C0 release record.
   * - E3
     - The proof condition, no read on the edge between read and sampling edge, holds vacuously for B0's capture one
       edge after the read, so it could not fail on B0, and it said nothing of gaps or of the mouth's DOUT input on the
       second beat.
     - medium
     - The proof states that no bank loads DOUT in the cycle after a read, none before its first read after a reset, and
       none reads twice running; the mouth's second-beat input is masked by a steady select (specification, section
       13.4).
     - ``make line-buffer-read`` and ``line-buffer-read-fails`` (B0's second-beat capture and two other faults must
       fail).
   * - E4
     - Moving the loop's end from the entry gates to write multiplexers adds a select tree of about 60 loads an entry,
       the multiplexer and a flop's setup, for about 0.1 ns net, not the nanosecond that the plan implied.
     - medium
     - The multiplexers were dropped (a trial added 1,594 cells and 13,852 um2); the loop is shortened by its logic to
       10 cells from its registers to the gate enable (specification, section 13.5).
     - sign-off's seed-table loop group in the C0 release record.
   * - E5
     - If the valid and final flags sat behind a gate opened only by a candidate, a frame ended by a short row would
       never retire its entries.
     - low
     - The flags stay on the ungated clock; the entry gates open on the write as in B0.
     - the locked bench's ``framing`` run (short and long rows, start of frame inside a frame) on C0's RTL.
   * - E6
     - The plan did not say at which stage the seed test loads its settings after a split, so the old frame's last
       centers could be tested with the new frame's settings.
     - low
     - No stage is added, and the settings load as in B0, as the frame-start slot leaves stage 2 (specification, section
       13.5).
     - the locked bench's ``settings`` and ``settings_edge`` runs (back-to-back frames with new THRESHOLD and FACTOR) on
       C0's RTL.
   * - E7
     - Section 13.6 had the crossing's direction backwards, and the 12-cycle resume bound falls to 68.6 ns at 175 MHz; a
       hand estimate of the handshake gave 11.0 to 12.8 clk cycles.
     - low
     - The sentence is corrected and the FIFO reset test measures the resume time against the bound at 5.714 ns
       (specification, section 13.6).
     - ``make fifo-reset`` at 5.714 ns: latest write-side resume 9.00 clk cycles, read side 10.70 rd_clk cycles
       (tb/README.rst).
   * - E8
     - A reach derived from a quarter of 5.714 ns needs about 1.9 times B0's clusters, about 3.5% of the cells with
       seven spares a cluster, against the target of 1% to 2%.
     - low
     - Reach 125 um from the same quarter period, and four cells a cluster (specification, section 13.8).
     - the spare stage: 118 clusters, 472 spares, 1.56% on a C0 placement; the release's spare tables.
   * - E9
     - The power goals were not derived from the changes, and the clock network's headroom over B0 scaled (10.15 mW) is
       about 200 ungated registers.
     - low
     - C0 adds no stage: the two-cycle read removes 256 capture flops and the loop and compare changes add 42
       (specification, section 13.5).
     - sign-off's ``power_mw`` and ``clock_power_mw`` goals on both floorplans in the C0 release.
   * - E10
     - The targets for clock skew (unintended skew off the critical paths) and standard-cell area (against B0's, each
       added cell by its cause) have no number, so no check against them can fail.
     - low
     - Skew: the worst path's launch-to-capture clock difference and sign-off's skew are reported, and the target stays
       open in signoff/pending after four balancing trials failed (specification, section 13.9). Area: no ceiling is
       set, since the outline is fixed; the breakdown script names the cells that each stage adds against B0's.
     - runs/17_clock_trees_c0.rst; ``make breakdown`` against B0's figures in the C0 release record.
   * - E11
     - Sections 4.1, 5, 8 and 12.8 give 140 MHz figures, and section 5 says that no other exception is planned, though
       C0 adds a multicycle path.
     - low
     - Section 13.7 gives C0's internal port budgets at 5.714 ns and its one new exception; sections 1 to 12 stay B0's.
     - sign-off's sdc and exceptions checks on ``pfe_c0`` and ``pfe_eco_c0`` (every exception matches and has a reason).
   * - W1
     - D0's cases hold no record with a column of 1024 or more, so record bit 55 and every fault confined to the right
       half of a row (line-buffer address bit 8, the seed table's compare across column groups 255 and 256) pass every
       run. The scene format gives a placed peak only 10 bits of column.
     - high
     - The place word gives a peak 12 bits of column, and D0's cases place peaks over the whole row: the workload at
       the same density in both halves, centers at every column from 1019 to 1028 and at the frame's edges in the
       boundary frames of the settings runs, conflicts across columns 1023 and 1024 and pairs apart by column bit 10
       alone in the table run, a full table in the right half, and the FIFO filled with right-half records (D0's test
       case document).
     - ``make d0-bench`` (twelve runs, records per half compared with the model's); ``make d0-widening-fails``: the
       bench fails on every RTL copy with one widened field held to C0's width (Testbenches, section 4.5).
   * - W2
     - The turned SRAM stacks leave 8 Metal2 spacing faults at pins 0.51 um apart (a data output beside the byte-mask
       tie), and their Metal4 supplies lie along the Metal5 straps.
     - high
     - D0 stands C0's columns on the south edge (columns south, section 14.5), with C0's pin access and grid.
     - D0's detailed route stage ends with 0 rule and 0 antenna violations; sign-off's drc, macros, grid and ir checks
       on ``pfe_d0``.
   * - W3
     - model/seed_overflow.py chose 15 entries by its own rule, while the plan chose 16 on the sampling error, which the
       script did not count; at 40 frames the same script chose 16.
     - medium
     - The script applies the plan's rule with the sampling error (section 14.3) and compares its verdict with the
       part file.
     - ``make seed-overflow``: passes with 16 in rtl/pfe_part_d0.sv and fails with 15 given on the command line.
   * - W4
     - The loop budget compared 2.90 ns of loop with the 4.4 ns of section 13.3, but the loop ends at a clock-gate enable
       whose clock arrives about 0.97 ns before the launching registers', and D0's first layout gave the loop +0.538 ns
       at global route with placement wires.
     - medium
     - Section 14.3 counts the gate's early clock and gives the routed figure.
     - sign-off's slack on ``pfe_d0``, seed-table loop group of ``scripts/path_groups.py`` (runs/ D0 release record).
   * - W5
     - The interface document gives only C0's frame, framing counts, ID, CONFIG and record fields.
     - medium
     - The interface document gives both parts' frames, framing counts, register values and record fields.
     - reading of the interface document against rtl/pfe_part_d0.sv and tb/pfe_tb_pkg_d0.sv; D0's bench checks the
       record fields, ID and CONFIG.
   * - W6
     - The floorplan check knew only C0's SRAM and arrangement and stopped on D0.
     - medium
     - The check takes the part's SRAM, arrangement, frozen outline and pin table from the settings.
     - ``make d0-check-floorplan`` and ``make d0-check-floorplan-fails`` in CI.
   * - W7
     - On the stacks, the tree builder made a tap site at every SRAM (11 sites, three clk taps with two loads), and 1,520
       tree cells against C0's 1,200.
     - low
     - The columns south give C0's tap sites, one a column, one a FIFO SRAM and the east end (section 14.6).
     - the tree stage's log and the target check's insertion delay and slew on D0's release layout.
   * - W8
     - Section 14.6 named a section 14.10 that did not exist, section 14.5 cited section 8 for the utilization rule, and
       14.3 and 14.5 gave two synthesized areas.
     - low
     - References and figures corrected; the two areas are named for what each counts.
     - reading of section 14.
   * - W9
     - The last two beats of a row found from beat bits 8:1, C0's width, in ``rtl/pixel_input.sv``: row 255 skips its
       read of line-buffer word 256, so every center of row 251 in columns 1020 to 1031 sees columns 1020 to 1023 of
       rows 247 to 254 in place of 1024 to 1027. C0 cannot see it, and D0's cases held no record there.
     - high
     - D0's settings scene holds records at center rows 4 and 251 on both sides of column 1024 within columns 1020 to
       1031, in two full frames, and the case generator checks that each record of row 251 changes when word 255 is
       read in place of word 256.
     - ``make d0-bench`` (settings and settings_edge); ``make d0-widening-fails``: ``fault_row_end_fetch.patch`` on
       a copy of the RTL fails settings and settings_edge with a record mismatch at (251, 1022), and workload with a
       record of (251, 1025) missing (tb/README.rst, section 4.5).
   * - W10
     - The candidate's next column group counted in column bits 9:2 alone, in ``rtl/seed_test.sv``: a candidate in
       group 255 (columns 1020 to 1023) misses an older entry in group 256 one or two rows above it, and both are kept.
       A same-row pair cannot show it, since its older candidate is always the left one.
     - medium
     - The table run's across frame holds the pairs whose older candidate lies right of column 1023 in an earlier row
       ((r, 1024) and (r+1, 1022), (r, 1025) and (r+1, 1023), (r, 1024) and (r+2, 1022), (r, 1024) and (r+2, 1023),
       (r, 1025) and (r+2, 1023)) in both strength orders, and four frames meet an entry at each of columns 1020 to
       1027 with a candidate at every offset in and just outside the radius. The pair (r, 1024) and (r+1, 1023) of the
       finding cannot occur, since two diagonal neighbours are never both seeds.
     - ``make d0-bench`` (table); ``make d0-widening-fails``: ``fault_group_after_carry.patch`` on a copy of the RTL
       fails the table run with a record mismatch at (30, 1023), a candidate kept beside an older entry at (28,
       1024), and passes the other eleven runs (tb/README.rst, section 4.5).
   * - W11
     - The seed table's next and previous group compares on column bits 9:2 alone, in ``rtl/seed_table.sv``: two
       candidates of one four-row band whose columns differ by 1024 and 1 to 3 falsely conflict. Only the noise frame
       of the framing run happened to catch it.
     - low
     - The table run's across frame holds 30 pairs whose columns differ by 1021, 1022, 1023, 1025, 1026 and 1027, 0 to
       2 rows apart, the older on either side, with low bits that make the next or previous group equal in bits 9:2.
       Both of each pair must be kept.
     - ``make d0-bench`` (table); both compares held together on a copy of the RTL failed six runs (workload, ready,
       settings, settings_edge, framing and table, the last first at the pair (204, 100) and (204, 1121)); ``make
       d0-widening-fails``: ``fault_table_next_group.patch`` and ``fault_table_previous_group.patch``, each alone, fail
       the table run and three others (tb/README.rst, section 4.5).
   * - W12
     - The scene's pixel hash took (row << 10) ^ column, so on D0 pixel (r, c + 1024) equalled pixel (r ^ 1, c) away
       from placed peaks, and the right half of a noise frame repeated the left half with rows swapped in pairs.
     - low
     - The hash takes the row above the part's column bits: row << 11 on D0 in the model and D0's bench package, and
       row << 10 on C0, whose cases are unchanged.
     - ``make model-test`` (the hash of both parts against a straight C version); ``make d0-bench`` and ``make
       d0-cases-check`` on D0's cases written with the new hash.
   * - V1
     - The specification said that CI holds D1's bench package to D0's and proves D1's RTL equal to D0's frozen RTL, and
       neither check existed when the plan was written; CI ran D0's bench and no D1 target.
     - medium
     - CI runs D1's bench in D0's place, the bench-package check (D1's package may differ from D0's on its header
       line and the CONFIG_UPPER line alone) and the proof of D1's RTL against commit 113a201 with the ID and
       ROW_LENGTH given D0's values, each with a fault twin.
     - ``make bench-package-check-fails`` (a copy with COLUMNS changed fails and names line 51); ``make
       d1-rtl-equivalence-fails`` (ROW_LENGTH bit 15 left set is not equivalent at ``axi_rdata[21]``); ``make
       d1-bench``.
   * - V2
     - The bench's CONFIG rule takes any SEED_ENTRIES from 8 to 32 in bits 5:0, so D1 reading 0x0002_0020 passed all
       twelve runs, and 0x0002_000A failed only the fifo_full run. The rule holds for C0 and D0 too, and the bench
       top is locked.
     - medium
     - A check of the project's own reads ID and CONFIG after all resets and after each reset alone and compares each
       exactly, with case equality, against the interface document's table (section 3.1), kept in
       tests/cases/register_values.tsv.
     - ``make register-values`` and ``make d1-register-values``; their fault twins, with SEED_ENTRIES set to 32 in a
       copy of the part file, fail every CONFIG read on C0, D0 and D1.
   * - V3
     - The plan's loss between two taps of one clock took each tap's depth below its own feed, but two taps share
       the trunk only up to the repeater that feeds the earlier one. On the trial layout the clk taps 2 and 0 lose
       0.051 ns at sign-off against the plan's 0.034 ns, 17 ps short; no such path was under 1.42 ns of slack.
     - low
     - The plan records the trunk repeater that feeds each tap and its output's arrival, and the loss of a pair of
       taps counts from the earlier repeater on (specification, section 15.3).
     - Each D1 layout's placement log gives each clock's loss between taps (clk 0.073 ns on the release build). No
       check compares it with the timer's reconvergence credit on paths between taps; that comparison was made once,
       by the review, on the trial layout.
   * - V4
     - The comparison of the plan with the routed trees kept one clock pin for each two-port FIFO SRAM, so a clk path
       into the read-side SRAM's write port would have been set against its rd_clk pin, 0.24 ns away.
     - low
     - The comparison keys the plan by instance and clock, and takes each path's launch and capture clocks.
     - ``make d1-clock-compare`` on the release build (runs/26_d1_clock_plan.rst); no path into a FIFO SRAM was among
       the 100 worst, so the two-pin case itself was not exercised.
   * - V5
     - The specification and the interface document gave different rules for telling the row length: one read
       ROW_LENGTH first, the other the revision byte, and they differed for revision bytes that no part has. D1 was
       missing from the interface document's frame and port tables.
     - low
     - The interface document gives one rule, revision byte first and ROW_LENGTH from revision 0x31 on, and the
       specification points to it. D1 is in the frame, port, reset and register tables.
     - The documents; the register values of the check of V2 are the interface document's table.
   * - V6
     - The bench's CONFIG rule compares with two-state operators, so an unknown CONFIG on the first read is taken as
       the reference and later reads pass. It matters only in four-state runs.
     - low
     - The register check of V2 compares with case equality, so an X or Z in ID or CONFIG fails it.
     - ``make register-values``; a copy of the RTL with CONFIG bits 31:22 unknown failed it once, outside CI.
