.. ===========================================================================
.. design_review.rst  Review findings of the plan and their cover
.. ===========================================================================

==============================
Poorwill-PFE design review
==============================

The plan was checked against the requirements before design work, by working concrete cases through it. Each row of the
following table gives a failing case that was found, its severity, the fix now in the specification, and the test or run
that covers it. Test names refer to the runs of the top-level testbench (tb/README.rst). A row whose cover has not run yet
says so. Rows R1 to R8 come from the review of the plan, C1 and C2 from a second review of the reset and crossing
design, and C3 to C5 from a review of the ECO revision's plan (specification, section 8), made on the requirements and
the specification alone.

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
