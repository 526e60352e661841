Tateyama-EMU verification
=========================

The block is verified at its ports by one self-checking testbench, ``tateyama_emu_tb`` in tb/. It was written from the interface specification, not from the RTL, and it never looks inside the design. It instantiates ``tateyama_emu`` with its default ``LANES``, drives the pixel stream, the result stream's ``res_tready`` and the APB port, and compares every result beat with the reference model's vectors or with values that it computes itself. A run ends with the line ``BENCH PASS`` or ``BENCH FAIL``. Each mismatch is printed as it happens, and a failed run also raises ``$error`` once at its end.

Testbench
---------

The core clock period comes from ``+period_ns`` (0.709 ns when it is not given). ``pclk`` runs at 10 ns with a start phase that ``+seed`` sets, so that runs with different seeds meet the clock crossings at different phases. The malformed run slows it to 200 ns for a while, which the interface allows because ``pclk`` may run at any rate up to 100 MHz. ``+seed`` also seeds the bench's own random numbers, which are drawn the same way in every simulator.

Inputs change on the falling edge of their clock, and monitors sample on the rising edge. The pixel driver offers the beats of a frame in order and waits on ``pix_tready``. Before frame N it makes the configuration writes of that frame from config.hex, commits them and polls ``CTRL`` until ``BUSY`` reads 0. The APB master makes one transfer at a time, with an idle cycle between transfers unless a run asks for back-to-back transfers.

The following checks are active in every run:

* ``pix_tready`` and ``res_tvalid`` are low at every clock edge while ``rst_n`` is low, and ``apb_pready`` is low while ``presetn`` is low.
* No control output (``pix_tready``, ``res_tvalid``, ``apb_pready``, ``apb_pslverr`` in an access phase, ``irq`` after the first ``presetn``) is unknown.
* While ``res_tvalid`` is high and ``res_tready`` low, the beat is held unchanged.
* ``pix_tready`` stays high from the first to the last beat of a well-formed frame.
* ``res_tuser`` marks the first map beat and ``res_tlast`` the last record beat of every frame, and no result beat comes without an expected frame.
* A watchdog ends the run when no stream or bus transfer completes for 400,000 core cycles, or after 4,000,000 cycles in all.

The bench does not check ``scan_out``. The RTL ties it low, but after layout each bit follows the last flop of its chain, in functional mode too. When the bench still required it low, the workload on the final netlist failed on that check alone, with no result beat mismatched. The scan chains have their own check (see below).

A frame without a previous frame is checked against computed values, because its results depend only on the committed ``RHO_INIT``. Each map beat then holds ``rho_init`` and a time-to-contact of 0xFFFF for both pixels. The record holds the frame number, flags 0x1, zero motion and divergence, and the mean ``rne(19200 * rho_init * 3495, 26)``. The bench uses this to see which committed set a first frame ran with.

Test vectors
------------

The reference model writes each case into tests/cases/CASE/lanesN/, where N is the ``LANES`` value that the results hold for. The bench reads meta.hex, config.hex, pixels.hex and results.hex with ``$readmemh``, relative to the repository root. It splits the pixels into frames at ``pix_tuser``, and it expects output from exactly the well-formed frames, in order. A case whose files disagree with meta.hex fails the run.

Runs
----

Each run is selected with ``+test=NAME``. The signed-off bench has ten runs. It instantiates the block at its default ``LANES`` of 1 and reads the lanes1 vectors.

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
     - R4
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
     - Loose beats before the first frame, then the malformed case. Three more malformed frames follow (a missing ``pix_tlast``, an early one, and a frame cut mid-line by ``pix_tuser``), each followed by a first frame. A beat that carries both ``pix_tuser`` and ``pix_tlast`` is then dropped outside a frame, where it counts one malformed frame, and inside one, where it counts two. Around the second, ``res_tready`` is held low for the last 31 map beats of a first frame, so that its record waits while the dropped frames and another first frame arrive. Last, 3,000 malformed frames arrive back to back, once with ``pclk`` at 10 ns and once at 200 ns. At 200 ns more than 512 of them wait for one crossing into the register bank. ``STATUS`` counts and ``INT_STATUS`` are checked throughout.
     -
   * - conflict
     - ``+test=conflict +seed=5``
     - The conflict case, whose large motion sends many windows out of frame. At more than one lane it also makes the bank-conflict rule drop windows.
     -
   * - limits
     - ``+test=limits +seed=9``
     - The limits case, compared bit for bit over its six frames. Frame 1 sets ``FOCAL`` to 0xFFFF, so that the time-to-contact saturates. Frame 2 moves ``CENTER`` and ``INV_FOCAL`` so that the warp saturates. Frame 3 uses a normal-matrix shift of 19 with ``DAMPING`` at 0, which gives negative pivots at all three levels. Frames 4 and 5 give divider overflows of both signs and a negative saturation in the back-substitution.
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
     - ``+test=reset_both +seed=8``, with the simulator's random start state from seed 1191
     - A random start state. ``rst_n`` alone, ``presetn`` alone and both together are asserted for 40 ns at each core cycle of a commit handshake. After each, ``BUSY`` must clear, a new commit must complete, and no interrupt may be raised. After each sweep, a first frame shows the last committed ``RHO_INIT``. Start seed 1191 leaves the lane clock gate's countdown at zero, so the lane's valid bits see their reset only through the gate's reset term.
     - R2, R3

The findings are those of the design review. Because the bench runs at one lane, the workload run covers finding R4 with the RTL's bank and bound assertions active, and so does every other run that completes a frame. Finding R1 is about two and three lanes. ``make bench-lanes LANES=2`` and ``LANES=3`` run the workload, back-pressure and conflict runs there with the same assertions, so the back-pressure run's random ``res_tready`` stops meet the final pass at two and three lanes.

Make targets
------------

``make bench`` builds the bench and runs every run above, with a summary of verdicts and run times. ``make bench-lanes LANES=2`` (or 3) writes a copy of the bench under build/tb/ that sets the parameter on the instance and reads the matching lanesN vectors, and runs the workload, back-pressure and conflict runs with it. ``make bench-fourstate`` runs one run four-state (``reset_core`` unless ``FOURSTATE_TEST`` names another). The simulator command lines, including the random start options, are in tools/.

Behavioral models stand in for the kit's cells in these runs. ``tb/fakeram7_256x256_model.sv`` reads the old word on an enabled edge, overwrites the whole word on a write, and holds its output while ``ce_in`` is low. ``tb/cells/ICGx2_ASAP7_75t_L.sv`` latches ``ENA`` or ``SE`` while ``CLK`` is low.

Checks beside the bench
-----------------------

Two checks in checks/ cover what the bench cannot see at the ports in two-state simulation.

``make reset-check`` runs the RTL four-state from an all-X start, with both resets low for 40 ns. After the release, ``pix_tready``, ``res_tvalid``, ``res_tlast``, ``res_tuser``, ``apb_pready``, ``apb_pslverr``, ``irq`` and ``scan_out`` must be known. ``res_tdata`` and ``apb_prdata`` carry data, so their state is only reported.

``make scan-flush`` traces the 16 scan chains of the final netlist. It then shifts a walking 1 and a 0011 pattern through each chain in four-state simulation with the kit's cell models.

``make checks-bad-input`` shows both checks failing on faulty inputs. The scan flush gets a netlist with a cut chain, a scan input swapped between two chains and a flop held out of shift mode. The reset check gets a copy of the RTL in which ``res_stream`` lacks a reset.

Checking the bench
------------------

Before the RTL was complete, the bench was run against a behavioral stand-in of the block kept outside the repository. The nine runs that the bench had then all passed on it, in both simulators. Seeded faults in the stand-in were then caught by the run named in brackets: a reset synchronizer without an asynchronous clear on either side (reset_core, reset_apb), no ``apb_pslverr`` on unmapped reads (apb), ``REC_*`` reads of the latest copy instead of the snapshot (apb), a W1C write that wins over a status event (apb), a commit handshake left half open by ``rst_n`` (reset_both), a core that runs the first frame after ``rst_n`` on reset values (reset_core), one flipped map bit (workload), a result beat that changes while stalled (backpressure), a one-cycle drop of ``pix_tready`` inside a frame, ``res_tlast`` on the wrong beat, and a result stream that stops (watchdog).

Mutants
-------

The sign-off's mutants check runs the bench against faults seeded in the RTL. In its last run it caught 28 of 30 mutants spread over all modules and 16 of 20 in the control logic, against bars of 85% and 70%. The limits run catches mutant 91 on the negative-pivot path, and the slow-``pclk`` burst in the malformed run catches mutant 93 on bit 9 of ``malformed_pending``.

The design was not changed for the six survivors, and each stands as a known weakness. Mutants 11, 98, 106 and 109 cannot change the ports in legal use. Mutant 112 was not seen to change them, and whether mutant 16 is caught depends on the start state.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mutant
     - change
     - why it survives
   * - 11
     - rtl/depth_update.sv:223, one bit of ``leading`` inverted
     - The bit matters only when rho' * c is below 32. There the time-to-contact is 0xFFFE either way when f is at least 1, since f * T is then at least 129, and 0 when f is 0.
   * - 16
     - rtl/tateyama_emu.sv:294, ``lane_rst`` inverted in the lane gate's enable
     - The RTL bench kills it in reset_both from start seed 1191. The mutants check simulates a netlist whose registers are named differently, so the same seed gives other start values there and the mutant survives.
   * - 98
     - rtl/accum_array.sv:61, decrement of accumulator 11
     - Accumulator 11 sums C2 squared, which is never negative, so the decrement is never chosen.
   * - 106
     - rtl/ldl_solver.sv:571, ``state == IDLE`` stuck at 1
     - A start comes only while the solver is idle. ``pass_control`` waits for done, and the two are reset together.
   * - 109
     - rtl/pass_control.sv:194, ``level[0]`` stuck at 1 in the branch that ends ingest
     - ``level`` changes only while idle or ingesting, when nothing reads it. It is set when ingest ends, a cycle before any use.
   * - 112
     - rtl/solver_divider.sv:106, ``count == 0`` stuck at 1
     - The result changes only when an overflowing division's remainder wraps below the divisor, as in 0x7FFFFF00 / 0xC00000. In the scenes, overflowing divisions have pivots below 1,000, where that cannot happen, and a search of 750 random settings with a bit-exact model of the divider found no such case. The overflow path itself is checked by frames 4 and 5 of the limits run.

Coverage
--------

The sign-off's coverage group measures the RTL under the bench. It reached 99.65% of lines (1706 of 1712) and 99.38% of branches (645 of 649), against a bar of 90%. Before the limits run and the checks added to malformed and reset_both, the figures were 99.13% and 97.07%. These points are not reached:

* depth_store.sv:100, a partial group, which occurs only at ``LANES`` of 2 or more.
* The default arms at ldl_solver.sv:459 and pass_control.sv:295, which only unused state codes select.
* solver_divider.sv:116. ``positive_limit`` needs a dividend of at least 2^32, so this is dead logic.

Status
------

Against the current RTL, all ten runs pass at ``LANES`` = 1 and take about 13 s together in the two-state simulator. The sign-off's bench group passed all 14 of its items.

Open points
-----------

The interface specification does not say what the unused bits of a register read back. The bench expects them to read 0 and to ignore writes. It also expects ``REC_RHO_MEAN`` to equal bits 63:32 of record beat 4.

A commit refused while busy is issued back to back with the accepted one, because that is the only spacing at which ``BUSY`` is certain to be set. The working set at that point equals the committed set, so the run cannot see whether a refused commit would copy it. The run then writes the working set and commits a third time, and expects the committed value that the third commit's ``apb_pslverr`` implies.

The transfer started in the first ``pclk`` cycle after ``presetn`` rises may see wait states while the reset synchronizer releases. The bench allows up to three.

Known weaknesses
----------------

The ``STATUS`` counters are not run to their wrap, which needs 65,536 frames.

A single lane never meets a bank conflict, so the signed-off bench never sees the conflict rule drop a window. Only ``make bench-lanes LANES=2`` and ``LANES=3`` exercise it, where the model's workload case drops 707 and 1,298 windows by the rule. These targets are not part of the sign-off's bench.

What reset_both covers depends on its start seed. Seed 1191 was chosen because it leaves ``lane_countdown`` at zero, and renaming that register or its place in the hierarchy changes the start values that the seed gives without any warning. The same effect lets mutant 16 survive in the mutants check.

Apart from mutant 16 in the RTL bench, no run catches the surviving mutants above.
