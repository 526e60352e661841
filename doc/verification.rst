Tateyama-EMU verification
=========================

The block is verified at its ports by one self-checking testbench, ``tateyama_emu_tb`` in tb/. It was written from the interface specification, not from the RTL, and it never looks inside the design. It instantiates ``tateyama_emu`` with its default ``LANES``, drives the pixel stream, the result stream's ``res_tready`` and the APB port, and compares every result beat with the reference model's vectors or with values that it computes itself. A run ends with the line ``BENCH PASS`` or ``BENCH FAIL``. Each mismatch is printed as it happens, and a failed run also raises ``$error`` once at its end.

Testbench
---------

The core clock period comes from ``+period_ns`` (0.709 ns when it is not given). ``pclk`` runs at 10 ns with a start phase that ``+seed`` sets, so that runs with different seeds meet the clock crossings at different phases. ``+seed`` also seeds the bench's own random numbers, which are drawn the same way in every simulator.

Inputs change on the falling edge of their clock, and monitors sample on the rising edge. The pixel driver offers the beats of a frame in order and waits on ``pix_tready``. Before frame N it makes the configuration writes of that frame from config.hex, commits them and polls ``CTRL`` until ``BUSY`` reads 0. The APB master makes one transfer at a time, with an idle cycle between transfers unless a run asks for back-to-back transfers.

The following checks are active in every run:

* ``pix_tready`` and ``res_tvalid`` are low at every clock edge while ``rst_n`` is low, and ``apb_pready`` is low while ``presetn`` is low.
* No control output (``pix_tready``, ``res_tvalid``, ``apb_pready``, ``apb_pslverr`` in an access phase, ``irq`` after the first ``presetn``) is unknown.
* While ``res_tvalid`` is high and ``res_tready`` low, the beat is held unchanged.
* ``pix_tready`` stays high from the first to the last beat of a well-formed frame.
* ``res_tuser`` marks the first map beat and ``res_tlast`` the last record beat of every frame, and no result beat comes without an expected frame.
* ``scan_out`` stays low.
* A watchdog ends the run when no stream or bus transfer completes for 400,000 core cycles, or after 4,000,000 cycles in all.

A frame without a previous frame is checked against computed values, because its results depend only on the committed ``RHO_INIT``. Each map beat then holds ``rho_init`` and a time-to-contact of 0xFFFF for both pixels. The record holds the frame number, flags 0x1, zero motion and divergence, and the mean ``rne(19200 * rho_init * 3495, 26)``. The bench uses this to see which committed set a first frame ran with.

Test vectors
------------

The reference model writes each case into tests/cases/CASE/lanesN/, where N is the ``LANES`` value that the results hold for. The bench reads meta.hex, config.hex, pixels.hex and results.hex with ``$readmemh``, relative to the repository root. It splits the pixels into frames at ``pix_tuser``, and it expects output from exactly the well-formed frames, in order. A case whose files disagree with meta.hex fails the run.

Runs
----

Each run is selected with ``+test=NAME``. All runs use the lanes2 vectors.

.. list-table::
   :header-rows: 1
   :widths: 14 20 56 10

   * - run
     - plusargs
     - what it checks
     - finding
   * - workload
     - ``+test=workload``
     - The workload case with ``res_tready`` held high and no pixel gaps. Every map and record beat is compared, and the run prints ``FIGURE frame_latency_cycles``, the largest count of core cycles from a frame's last pixel handshake to its last record handshake.
     -
   * - backpressure
     - ``+test=backpressure +seed=1``
     - The quick case with random ``res_tready`` that includes stops of 300 to 3,000 cycles through the final pass, and random gaps in ``pix_tvalid``. The results must not change, and the RTL's depth-bound and bank assertions stay active.
     - R1
   * - apb
     - ``+test=apb +seed=2``
     - Reset values of all 26 registers, write and read with masks, address bits 1:0 ignored, ``apb_pslverr`` and zero data for unmapped addresses, refused writes to read-only registers, W1C, ``INT_ENABLE`` and ``irq``. Working-set writes during a frame leave its results unchanged. The ``REC_*`` snapshot holds while a newer record arrives between reads. ``MALFORMED`` events that meet back-to-back W1C writes are all kept. A second commit, back to back with the first, is refused, and the next first frame shows that the committed set is the first one.
     - R2
   * - commit
     - ``+test=commit +seed=3``
     - The commit case. The group for frame 2 is committed while frame 1's pixels stream, and the group for frame 3 while frame 2 is processed. Every frame's results are compared.
     - R2
   * - malformed
     - ``+test=malformed +seed=4``
     - Loose beats before the first frame, then the malformed case. Three more malformed frames follow (a missing ``pix_tlast``, an early one, and a frame cut mid-line by ``pix_tuser``), each followed by a first frame. ``STATUS`` counts and ``INT_STATUS`` are checked.
     -
   * - conflict
     - ``+test=conflict +seed=5``
     - The conflict case, whose large motion makes the bank-conflict rule drop windows.
     -
   * - reset_core
     - ``+test=reset_core +seed=6``
     - ``rst_n`` at a random pixel beat of a frame and at a random result beat, each held for exactly 40 ns. ``pix_tready`` and ``res_tvalid`` must fall 1 ps after ``rst_n`` falls, and no beat may be taken while it is low although one is offered in every cycle. A frame offered from the release must wait on ``pix_tready``, which must rise within 8 ``pclk`` and 8 ``clk`` cycles, and must come out as a first frame numbered 0 with the committed, non-default ``RHO_INIT``.
     - R3, R5
   * - reset_apb
     - ``+test=reset_apb +seed=7``
     - ``presetn`` during an access phase, once while a frame runs its passes and once in a result stream, held for 40 ns. ``apb_pready`` must fall at once. A write started in the first ``pclk`` cycle after the release must complete. All registers, ``STATUS``, the record copies and ``irq`` return to reset values, while the frames in flight finish with results equal to the vectors.
     - R5
   * - reset_both
     - ``+test=reset_both +seed=8``, with the simulator's random start options
     - A random start state. ``rst_n`` alone, ``presetn`` alone and both together are asserted for 40 ns at each core cycle of a commit handshake. After each, ``BUSY`` must clear, a new commit must complete, and no interrupt may be raised. After each sweep, a first frame shows the last committed ``RHO_INIT``.
     - R2, R3

The findings are those of the design review. Finding R4 is covered by ``make bench-lanes LANES=1``, and the three-lane part of R1 by ``make bench-lanes LANES=3``. Both run the workload with the RTL's assertions active.

Make targets
------------

``make bench`` builds the bench and runs every run above, with a summary of verdicts and run times. ``make bench-lanes LANES=1`` (or 3) writes a copy of the bench under build/tb/ that sets the parameter on the instance and reads the matching lanesN vectors, and runs the workload with it. ``make bench-poppy`` runs one run four-state (``reset_core`` unless ``FOURSTATE_TEST`` names another). The simulator command lines, including the random start options, are in tools/.

Behavioral models stand in for the kit's cells in these runs. ``tb/fakeram7_256x256_model.sv`` reads the old word on an enabled edge, overwrites the whole word on a write, and holds its output while ``ce_in`` is low. ``tb/cells/ICGx2_ASAP7_75t_L.sv`` latches ``ENA`` or ``SE`` while ``CLK`` is low.

Checking the bench
------------------

Before the RTL was complete, the bench was run against a behavioral stand-in of the block kept outside the repository. All nine runs passed on it, in both simulators. Seeded faults in the stand-in were then caught by the run named in brackets: a reset synchronizer without an asynchronous clear on either side (reset_core, reset_apb), no ``apb_pslverr`` on unmapped reads (apb), ``REC_*`` reads of the latest copy instead of the snapshot (apb), a W1C write that wins over a status event (apb), a commit handshake left half open by ``rst_n`` (reset_both), a core that runs the first frame after ``rst_n`` on reset values (reset_core), one flipped map bit (workload), a result beat that changes while stalled (backpressure), a one-cycle drop of ``pix_tready`` inside a frame, ``res_tlast`` on the wrong beat, and a result stream that stops (watchdog).

Status
------

Against the RTL of this checkpoint, the nine runs take about 4.5 s together in the two-state simulator, and ``reset_core`` and ``reset_both`` also pass four-state. First frames match the computed values, and every protocol, register and reset check passes. The results of frames with a previous frame still differ from the vectors, and from a random start state one of the RTL's own depth-store assertions fires at the first clock edge. tb/pending lists these misses.

Open points
-----------

The interface specification does not say what the unused bits of a register read back. The bench expects them to read 0 and to ignore writes. It also expects ``REC_RHO_MEAN`` to equal bits 63:32 of record beat 4.

A commit refused while busy is issued back to back with the accepted one, because that is the only spacing at which ``BUSY`` is certain to be set. The working set at that point equals the committed set, so the run cannot see whether a refused commit would copy it. The run then writes the working set and commits a third time, and expects the committed value that the third commit's ``apb_pslverr`` implies.

The transfer started in the first ``pclk`` cycle after ``presetn`` rises may see wait states while the reset synchronizer releases. The bench allows up to three.

Neither status counter is run to its wrap, which would need 65,536 frames.

Not checked
-----------

The ``STATUS`` counters are not run to their wrap, which needs 65,536 frames. The signed-off bench runs at the default ``LANES`` of 1, so the bank-conflict rule between lanes is exercised only by ``make bench-lanes LANES=2`` and ``LANES=3``.
