Tateyama-EMU verification
=========================

The block is verified at its ports by one self-checking testbench, ``tateyama_emu_tb`` in tb/. It was written from the interface specification, not from the RTL, and it never looks inside the design. It instantiates ``tateyama_emu`` with its default ``LANES``, drives the pixel stream, the result stream's ``res_tready`` and the APB port, and compares every result beat with the reference model's vectors or with values that it computes itself. A run ends with the line ``BENCH PASS`` or ``BENCH FAIL``. Each mismatch is printed as it happens, and a failed run also raises ``$error`` once at its end.

Testbench
---------

The core clock period comes from ``+period_ns`` (0.709 ns when it is not given, the 1.41 GHz grade). Every make target passes ``TB_PERIOD_NS`` (0.667), and the sign-off passes design.json's ``clk`` period (0.667 ns), so every run of the 1.5 GHz grade is at 667 ps. ``pclk`` runs at 10 ns with a start phase that ``+seed`` sets, so that runs with different seeds meet the clock crossings at different phases. The malformed run slows it to 200 ns (5 MHz) for a while, within the interface's range of 1 MHz to 100 MHz, and its CRC case to 20 us, below that range (section Release 1.5 checks). ``+seed`` also seeds the bench's own random numbers, which are drawn the same way in every simulator.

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

Each run is selected with ``+test=NAME``. The signed-off bench has twelve runs. It instantiates the block at its default ``LANES`` of 1 and reads the lanes1 vectors.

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
   * - power_up
     - ``+test=power_up +seed=10``, with the simulator's random start state from seed 40, and in a second run from seed 100
     - A random start state and the power-on reset. For 200 cycles after the release no frame is offered, so no result beat may appear, and the run prints how many stray beats it saw. Frames 0 and 1 of the quick case then run against the vectors. Start 40 leaves a lane's valid bits set and its clock gate's countdown at zero in the RTL, and start 100 does the same in the flat netlist that the mutants check simulates. In both, the valid bits see their reset only through the gate's reset term.
     - S1

The findings are those of the design review. Because the bench runs at one lane, the workload run covers finding R4 with the RTL's bank and bound assertions active, and so does every other run that completes a frame. Finding R1 is about two and three lanes. ``make bench-lanes LANES=2`` and ``LANES=3`` run the workload, back-pressure and conflict runs there with the same assertions, so the back-pressure run's random ``res_tready`` stops meet the final pass at two and three lanes.

Assertions
----------

The RTL holds concurrent assertions that every RTL run checks, the bench's and the unit benches' alike. The synthesis and the mutants check read the RTL without them. Each is armed only after two reset cycles in a row, because before that it would sample state that no reset has cleared. The bank, bound and FIFO assertions of ``depth_store``, ``frame_store`` and ``res_stream`` guard the design's timing rules. The four below guard the step on which the case for a surviving mutant rests (see Mutants), so that a change that makes that case reachable fails a run.

.. list-table::
   :header-rows: 1
   :widths: 22 16 52 10

   * - assertion
     - module
     - what must hold
     - mutant
   * - ``g_square[i].a_square_sum``
     - ``accum_array``
     - The lane sum taken into the accumulator of each square term C_i * C_i (places 0, 6, 11, 15, 18 and 20) is never negative.
     - 98
   * - ``a_start_idle``
     - ``ldl_solver``
     - ``start`` is high only while the solver is idle.
     - 106
   * - ``a_level_unread``
     - ``pass_control``
     - While the controller is idle or ingesting, no window is issued, carried to a lane or in a lane (``issue_valid``, ``stage_valid``, ``entry_valid`` low and every ``lane_countdown`` at zero).
     - 109
   * - ``a_small_product``
     - ``depth_update``
     - A valid window with contact whose product k = rho' * c is below 32 either overflows the scale-up, which gives 0xFFFE, or has f * T = 0.
     - 11

Each clock gate of release 1.1 has a hold assertion beside it (Tateyama-EMU plan, section Clocking): while the gate's enable is low, every flop of its group would keep its value if it were clocked. They compare with ``===``, so that registers still unknown before their first load count as held in four-state runs, and they stay live through each reset, so that a missing reset term fires them. Only the solver's is armed at the first reset, because its start state may change under a closed gate before any reset reaches it. ``a_lane_reset_open`` requires the lane's gate to be open in every cycle of the lane's reset.

=================================================== ============================= =========================================
assertion                                           gate                          make gates-bad-input case (bench run)
=================================================== ============================= =========================================
``u_ingest.a_pyramid_hold``                         ``u_pyramid_gate``            ``ingest_valid`` (workload),
                                                                                  ``ingest_reset`` (reset_core)
``u_frame_store.a_write_hold``                      ``u_write_gate``              ``frame_write`` (workload)
``u_solver.a_solver_hold``                          ``u_solver_gate``             ``solver_clear`` (malformed),
                                                                                  ``solver_start`` (workload)
``u_stream.a_fifo_hold``                            ``u_fifo_gate``               ``stream_fifo`` (workload)
``u_stream.g_single.a_packer_hold``                 ``u_packer_gate``             ``stream_packer`` (workload)
``u_stream.a_record_hold``                          ``u_record_gate``             ``stream_record`` (workload)
``u_stream.u_record_math.a_math_hold``              ``u_math_gate``               ``stream_math`` (workload)
``u_regs.a_config_hold``                            ``u_config_gate``             ``regs_config`` (reset_core)
``u_regs.a_record_hold``                            ``u_record_gate``             ``regs_record`` (apb)
``u_regs.a_malformed_hold``                         ``u_malformed_gate``          ``regs_malformed`` (malformed)
``lane[0].a_lane_reset_open``                       ``lane[0].u_gate``            ``lane_reset`` (reset_core)
=================================================== ============================= =========================================

``make gates-bad-input`` builds the bench once for each case with one term dropped from a gate's enable (the lane case inverts its reset term), requires the sed expression to change exactly one line, and requires the named assertion to fire in the named run. All 13 cases fire.

``make assertions-bad-input`` shows each of the four failing. The bench tests/units/assertions_tb.sv drives each module twice, once legally, where the run must end without an assertion, and once with a fault, where exactly the named assertion must fire. The faults are a sum of -1 into accumulator 11, a second ``start`` three cycles into a solve, ``pass_control`` forced to its idle state while its first final-pass windows are in flight, and a reciprocal forced to 1 under a product k = 5 with f = 1, which gives a time-to-contact of 0x4000 in place of 0xFFFE. The last two need a force on a register, because no input of the module reaches them.

The assertions leave the netlist unchanged. A synthesis of the RTL with them wrote a synth.v identical to the signed-off one, byte for byte (md5 ddf5fd3c6e8098281abe6be9f7f2e621).

Make targets
------------

``make bench`` builds the bench and runs every run above, with a summary of verdicts and run times. ``make bench-lanes LANES=2`` (or 3) writes a copy of the bench under build/tb/ that sets the parameter on the instance and reads the matching lanesN vectors, and runs the workload, back-pressure and conflict runs with it. ``make bench-fourstate`` runs one run four-state (``reset_core`` unless ``FOURSTATE_TEST`` names another). The simulator command lines, including the random start options, are in tools/.

``make port-trace`` writes every output at every edge of ``clk`` and ``pclk`` in the nine runs that start from a known state, and compares the trace digests with release 1.0's in tests/cases/port_traces.txt, which ``make port-trace-reference`` wrote from that release's RTL (6d41294) and the same bench. The three runs from random starts are left out, because the new registers change the random values. ``make port-trace-bad-input`` shows the comparison failing on a list with two digests swapped. ``make gate-duty`` runs the workload with a counter bound to every ``clock_gate`` and lists each gate's share of open cycles. ``make unit-malformed-clear`` runs the register bank alone, leaves three malformed events waiting behind a busy crossing and resets the APB side or the core side, and ``make unit-malformed-clear-bad-input`` shows the bus reset failing without the gate's ``!pclk_ready`` term. ``make unit-solver`` includes ``solver_idle_clear``: a solve leaves ``theta`` nonzero, 40 idle cycles pass with the gate closed, ``motion_clear`` alone must clear ``theta`` and ``tw``, and three solves from zero follow.

``make unit-divider``, which ``make units`` includes, runs ``solver_divider`` alone over tests/cases/units/divider.txt and compares every quotient. The file holds 8,569 divisions by the reference model's ``emu_div``: the wrapping overflow 0x7FFFFF00 / 0xC00000 with both operands moved by up to 8 and both signs, edge operands, 300 divisors at the overflow boundary a = 128 * d, rounding ties and 4,000 random operands of every size. Of these, 3,696 saturate. The target first rebuilds the file from the model with tests/units/divider_vectors.c and fails when it differs from the committed one, and ``make divider-vectors`` rewrites it.

Behavioral models stand in for the kit's cells in these runs. ``tb/fakeram7_256x256_model.sv`` reads the old word on an enabled edge, overwrites the whole word on a write, and holds its output while ``ce_in`` is low. ``tb/cells/ICGx2_ASAP7_75t_L.sv`` latches ``ENA`` or ``SE`` while ``CLK`` is low.

Checks beside the bench
-----------------------

Two checks in checks/ cover what the bench cannot see at the ports in two-state simulation.

``make reset-check`` runs the RTL four-state from an all-X start, with both resets low for 40 ns. After the release, ``pix_tready``, ``res_tvalid``, ``res_tlast``, ``res_tuser``, ``apb_pready``, ``apb_pslverr``, ``irq`` and ``scan_out`` must be known. ``res_tdata`` and ``apb_prdata`` carry data, so their state is only reported.

``make scan-flush`` traces the 16 scan chains of the final netlist. It then shifts a walking 1 and a 0011 pattern through each chain in four-state simulation with the kit's cell models.

``make checks-bad-input`` shows both checks failing on faulty inputs. The scan flush gets a netlist with a cut chain, a scan input swapped between two chains and a flop held out of shift mode. The reset check gets a copy of the RTL in which ``res_stream`` lacks a reset.

The register bank's unit bench (``tests/units/apb_tb.sv``, ``make io-apb``) drives ``apb_regs`` alone. From release 1.4 it also sends failed-solve records through the record crossing, as the result stream does, and its model predicts ``INT_STATUS`` bit 2 in every comparison. Ten named checks cover ``SOLVE_FAILED``: it sets on a failed-solve record and not on a good one, on the same ``pclk`` edge as ``FRAME_DONE``, with ``irq`` on that edge when enabled; writes of 0 leave it; a write of 1 to bit 2 clears bit 2 alone; an event wins over a clear on the same edge, and a clear wins when the record is good; ``INT_ENABLE`` bit 2 gates ``irq``; ``presetn`` clears it and ``rst_n`` alone does not. ``make apb-bench-bad-input`` builds the bench on twelve one-line variants of the register bank, and each new check must fail on its own variant.

Checking the bench
------------------

Before the RTL was complete, the bench was run against a behavioral stand-in of the block kept outside the repository. The nine runs that the bench had then all passed on it, in both simulators. Seeded faults in the stand-in were then caught by the run named in brackets: a reset synchronizer without an asynchronous clear on either side (reset_core, reset_apb), no ``apb_pslverr`` on unmapped reads (apb), ``REC_*`` reads of the latest copy instead of the snapshot (apb), a W1C write that wins over a status event (apb), a commit handshake left half open by ``rst_n`` (reset_both), a core that runs the first frame after ``rst_n`` on reset values (reset_core), one flipped map bit (workload), a result beat that changes while stalled (backpressure), a one-cycle drop of ``pix_tready`` inside a frame, ``res_tlast`` on the wrong beat, and a result stream that stops (watchdog).

Mutants
-------

The sign-off's mutants check runs the bench against faults seeded in the RTL. The clock gates of release 1.1 changed the RTL, and with it the check's draw of mutants and their numbers. In its last run (signoff-7, runs/signoff.rst) it caught 29 of 30 mutants spread over all modules and 18 of 20 in the control logic, against bars of 85% and 70%. Release 1.0's draw had caught 29 and 16.

The design was not changed for the three survivors, and each stands as a known weakness. Mutants 11 and 100 cannot change the ports in legal use, and an assertion in the RTL guards the step that each of these arguments rests on (see Assertions). Mutant 109 is caught by ``make unit-malformed-clear``, which the bench cannot stand in for. The mutants check reads the RTL without assertions and runs only the bench, so it does not catch them.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mutant
     - change
     - why it survives
   * - 11
     - rtl/depth_update.sv:223, one bit of ``leading`` inverted
     - The bit matters only when rho' * c is below 32. There the time-to-contact is 0xFFFE either way when f is at least 1, since f * T is then at least 129, and 0 when f is 0. ``a_small_product`` checks that step.
   * - 100
     - rtl/accum_array.sv:61, decrement of accumulator 11
     - Accumulator 11 sums C2 squared, which is never negative, so the decrement is never chosen. ``a_square_sum`` checks the sums of all six square terms.
   * - 109
     - rtl/apb_regs.sv:397, ``!pclk_ready`` stuck at 0 in the malformed count's gate enable
     - The term clocks the count's clear while the APB side is in reset. The bench never resets the APB side while a malformed count waits behind a busy crossing. ``make unit-malformed-clear`` does, and without the term its bus reset leaves the count at 3 and fires ``a_malformed_hold``.

Mutant 17 (rtl/tateyama_emu.sv, ``lane_rst`` inverted in the lane gate's enable, release 1.0's mutant 16) was caught in the last run, and survived in a run of the function groups alone on the same RTL without ``a_lane_reset_open``. It closes the lane's gate through the reset whenever the gate's countdown is zero, so the lane keeps the valid bits of its start state, and it opens the gate for good after the release, so those bits leave as result beats before any frame. The state that shows it needs the registered resets and the gate's countdown to start in a few of their values, which 0.5% to 0.75% of random starts give, and the new registers of release 1.1 changed which start values seeds 40 and 100 give. ``a_lane_reset_open`` requires the lane's gate to be open in every reset cycle, and ``make gates-bad-input`` shows it firing on this mutant in the reset_core run from a known start.

Release 1.0's mutants 106 (``state == IDLE`` stuck at 1 in ``ldl_solver``) and 112 (``count == 0`` stuck at 1 in ``solver_divider``) are not in the new draw. Their assertion ``a_start_idle`` and ``make unit-divider`` still run.

Coverage
--------

The sign-off's coverage group measures the RTL under the bench. It reached 99.89% of lines (1902 of 1904) and 99.85% of branches (662 of 663), against a bar of 90% (signoff-7). Release 1.0 reached 99.77% and 99.69%. The next-state form of the gated groups moved some code, and the points not reached are now only lines 134 and 135 of solver_divider.sv, where ``positive_limit`` needs a dividend of at least 2^32, so this is dead logic.

The partial group at depth_store.sv:100, which occurs in legal use only at ``LANES`` of 2 or more, and the default arms of ``pass_control`` and ``ldl_solver`` count as reached. No legal input at one lane selects them, so they can only come from the random start states of the power_up runs before the reset has acted.

Status
------

Against the current RTL, all twelve runs pass at ``LANES`` = 1 and take about 11 s together in the two-state simulator (10.1 s in the sign-off's bench group, which passed all 16 of its items).

Open points
-----------

The interface specification does not say what the unused bits of a register read back. The bench expects them to read 0 and to ignore writes. It also expects ``REC_RHO_MEAN`` to equal bits 63:32 of record beat 4.

A commit refused while busy is issued back to back with the accepted one, because that is the only spacing at which ``BUSY`` is certain to be set. The working set at that point equals the committed set, so the run cannot see whether a refused commit would copy it. The run then writes the working set and commits a third time, and expects the committed value that the third commit's ``apb_pslverr`` implies.

A transfer started in the first ``pclk`` cycle after ``presetn`` rises waits one cycle while the reset synchronizer releases (Tateyama-EMU interface, section APB3 port). The bench allows up to three wait states there.

Known weaknesses
----------------

The ``STATUS`` counters are not run to their wrap, which needs 65,536 frames.

A single lane never meets a bank conflict, so the signed-off bench never sees the conflict rule drop a window. Only ``make bench-lanes LANES=2`` and ``LANES=3`` exercise it, where the model's workload case drops 707 and 1,298 windows by the rule. These targets are not part of the sign-off's bench.

What reset_both and power_up cover depends on their start seeds. Seeds 1191 and 40 were chosen because they leave ``lane_countdown`` at zero with a lane's valid bits set in the RTL, and seed 100 because it does so in the mutants check's netlist. Renaming a register, moving it in the hierarchy or a change in how that netlist is written can change the start values that a seed gives without any warning. The clock gates of release 1.1 did so: the lane gate's reset mutant (now 17) survived a run of the function groups and was caught in signoff-7, so start 100 did not reach the state in that run's netlist. Whether starts 1191 and 40 still reach it in the RTL was not checked again. ``a_lane_reset_open`` now states the rule, but the mutants check does not read assertions. A catch that holds for any naming would need many random starts, which a run cannot have, since each run starts once and the bench is at its limit of twelve runs. Another bench of the same top with its own runs would count for the mutants check but not at a release. The failing state itself cannot be seen at the ports of a correct design, because the gate's reset term clears it, so a run can report it only through the stray beats of a faulty one.

Mutant 112 is seen only by ``make unit-divider``, which is not part of the sign-off's bench. At the top level, a wrapping overflow needs a pivot of about 2^13 or more and a dividend at least 128 times the pivot. In the model's solves of the committed cases, every division by a pivot above 1,000 has a dividend at most 5 times the pivot (at most 2.1 times outside the limits case), and the pivots of the workload, quick, conflict and commit cases lie between 89,996 and 49,231,126. Overflowing divisions occur only where a large normal-matrix shift rounds a pivot down to a few units, as in the limits case (pivots 2 to 169). A search of 600 random settings of the level registers, ``PASSES`` and ``DAMPING`` on the workload, quick and conflict cases in the model found overflowing divisions in 2 settings, with pivots of at most 12, and none with a pivot above 1,000. No case in tests/cases takes the bench through one, so none was added.

The hold assertions can fire before the first reset in a run from a random start, because a gated group's start state may then change under a closed gate. Only the solver's is armed at the first reset. A sweep of 300 power_up starts found ``a_pyramid_hold`` firing at time 0 from starts 39 and 180, and release 1.0's ``a_owed`` and ``a_l2_hold`` from 10 of them. The bench's own starts do not.

In four-state simulation the clock gate model passes edges on an unknown enable, so a missing reset term is seen only in the two-state runs of ``make gates-bad-input``, and no check requires an enable to be known after reset. The reset terms of the frame write gate and the register bank's record gate were left out, because those registers have no reset.

``make port-trace`` compares only the nine runs from known starts, and the bench's latency figure comes from the workload run alone.

The bench holds the crossings to looser limits than the interface gives. It polls ``CTRL.BUSY`` for up to 40 reads after a commit and other registers for up to 100 reads, so no run shows the bounds of sections Registers, Resets and Crossings of the Tateyama-EMU interface: ``CTRL.BUSY`` back to 0 within 8 ``pclk`` and 16 ``clk`` cycles of a commit and within 12 and 16 of a reset's release, ``MALFORMED`` within 12 and 16 of the beat that makes a frame malformed, and ``FRAME_DONE`` within 8 and 16 of the ``res_tlast`` beat. Those bounds, ``irq`` following ``INT_STATUS & INT_ENABLE`` up to the second ``pclk`` edge after ``presetn`` falls, and the ``pclk`` edges from which ``CTRL.BUSY`` and a commit follow ``rst_n`` (section Resets), are read from the RTL's synchronizers and handshakes; no check of the project measures them by name. ``reset_apb`` holds an access across the release of ``presetn`` (design review S3) and checks that it completes whole, not the edge on which ``apb_pready`` rises.

Release 1.2 checks
------------------

Release 1.2 adds the ``SOLVE_FAILED`` interrupt, bit 2 of ``INT_STATUS`` and ``INT_ENABLE`` (Tateyama-EMU interface, section Failed-solve interrupt (release 1.2)). At release 1.2's commit (d4231f3) the RTL, bench and model of release 1.1 stayed frozen and the change was kept as three patches, which ``make eco-source`` applied to a copy; the targets named ``eco-*`` below are of that commit. The patches have since been applied to rtl/, model/ and tb/ unchanged, so ``make bench`` and the sign-off's function groups now run these checks on the RTL in rtl/, and ``make bench-faults`` and ``make vectors-check-bad-input`` are the bad inputs on the main line. The trace comparison with release 1.1 (``make eco-trace``) was a record of that release and is not on the main line. The paragraphs below describe the checks as they were first run.

The checks need records with a failed solve. The apb run takes them from the failed-solve case in tests/cases/solve_failed/, whose frames 1 and 3 have flags bit 1 set. The apb, reset_apb and reset_core runs also make their own with flat frames, in which every pixel has the same value, with ``DAMPING`` at 0. A flat frame after a flat frame has no gradients, so the first pivot of every solve is 0 and every solve of the frame fails. The bench checks these frames by their record's number and flags only, and each run requires that the second flat frame's record has flags bit 1 set.

Every check below starts its mismatch message with its name, for example ``MISMATCH solve_failed_set: frame 1 with flags 00000012: ...``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - check
     - run
     - what it checks
   * - ``int_enable_readback``
     - apb
     - ``INT_ENABLE`` bit 2 reads back as written after writes of all ones, all zeros and a random pattern. In these reads the checks of release 1.1 compare bits 1:0 alone.
   * - ``reserved_bits``
     - apb
     - Bits 31:3 of ``INT_ENABLE`` read 0 after the same writes, and bits 31:3 of ``INT_STATUS`` read 0 after a write of 0xFFFFFFF8 while ``SOLVE_FAILED`` is pending.
   * - ``solve_failed_set``
     - apb
     - The four frames of the failed-solve case run one at a time, with the status cleared before each. After each record, bit 2 must equal the record's flags bit 1 ORed with bit 2 as read before the frame, so a failed solve sets it and a good record leaves it as it was.
   * - ``solve_failed_w1c``
     - apb
     - With only ``SOLVE_FAILED`` pending, writes of 0, of bits 1:0 and of bits 31:3 leave it set. A write of 1 to bit 2 clears it, and ``irq`` (enabled for bit 2) is low right after that write. A clear one edge after a failed-solve record arrives also clears it.
   * - ``solve_failed_irq_enable``
     - apb
     - With only ``SOLVE_FAILED`` pending, ``INT_ENABLE`` is written with 0, 0x3, 0x7, 0x3 and 0x4 in turn, and ``irq`` must be high exactly when bit 2 of the enable is set.
   * - ``solve_failed_event_wins``
     - apb
     - A write of 1 to bit 2 whose access phase falls on the ``pclk`` edge at which a failed-solve record arrives leaves the bit set.
   * - ``solve_failed_presetn``
     - reset_apb
     - After a failed-solve record has set it, ``presetn`` in an access phase of APB traffic, while a flat frame runs its passes, clears it.
   * - ``solve_failed_rst_n``
     - reset_core
     - After a failed-solve record has set it, ``rst_n`` in the pixels of a flat frame leaves it set.

The edge at which a record arrives in the register bank cannot be seen in advance at the ports, so the apb run measures it. With ``INT_ENABLE`` at ``FRAME_DONE`` alone, ``irq`` rises on the edge at which the record arrives, on release 1.1 as well. Each try offers a failing flat frame from a ``pclk`` edge, so that the record arrives at the same edge count in every try. The first try only measures that count. Each later try writes 1 to bit 2 back to back, an access phase on every second edge, from 6 edges before the measured edge to 6 after it, with the access phases on the measured edge's parity. The run allows four tries and fails when no write met the record. With the apb run's seed the record arrives at edge 3,306 in each try, and the second try meets it.

Report-only mode
~~~~~~~~~~~~~~~~

With ``+report_only_new`` the checks above print ``REPORTED`` and their name in place of the mismatch and do not fail the run, and the run ends with a count of them. The trace comparison runs the patched bench this way on release 1.1, where bit 2 reads 0. There the apb run reports 10 failures, reset_core 2 and reset_apb 1, and every run passes.

Bad inputs
~~~~~~~~~~

``make bench-faults`` (``make eco-bench-bad-input`` at release 1.2's commit) applies each patch in tests/cases/solve_failed_faults/ to a copy of the RTL, builds the bench on it and runs the runs that faults.mk names for it. A fault counts as caught only when each of its runs fails and the release 1.2 checks that failed are exactly the one named for it. A check of release 1.1 may fail as well. A patch that does not apply, a build that fails, a run that passes or a failure of another release 1.2 check fails the target. All eight faults are caught by their own check.

=================== ================================================================ ========== ===========================
fault               change to the patched register bank                              run        check that reports it
=================== ================================================================ ========== ===========================
presetn_kept        the bank reset clears bits 1:0 of ``INT_STATUS`` only            reset_apb  ``solve_failed_presetn``
irq_unmasked        ``irq`` takes bit 2 without its enable                           apb        ``solve_failed_irq_enable``
set_every_record    every record sets bit 2                                          apb        ``solve_failed_set``
clear_wins          a clear of bit 2 wins over a record in the same cycle            apb        ``solve_failed_event_wins``
rst_n_clears        bit 2 is cleared while the core side is in reset                 reset_core ``solve_failed_rst_n``
reserved_read_back  ``INT_ENABLE`` keeps bit 3                                       apb        ``reserved_bits``
enable_not_read     ``INT_ENABLE`` bit 2 reads 0, while ``irq`` still uses it        apb        ``int_enable_readback``
clear_ignored       a write of 1 to bit 2 leaves it set                              apb        ``solve_failed_w1c``
=================== ================================================================ ========== ===========================

Besides its own check, presetn_kept fails the reset value read of ``INT_STATUS`` after ``presetn``, and set_every_record fails the release 1.1 reads of ``INT_STATUS`` in the apb run. Each build takes about two minutes, so run the target with ``-j 2``.

Port traces against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-trace`` builds the patched bench twice with a port logger bound to the block, once on the patched RTL and once on the RTL of release 1.1 in rtl/, and runs the twelve runs on each, release 1.1 with ``+report_only_new``. The logger is the one of ``make port-trace``, copied with ``scan_out`` and the APB inputs added. Every line holds the outputs of one clock at one rising edge. The two traces of each run are compared line by line. ``irq`` and bit 2 of ``apb_prdata`` in the access phase of a read of 0x00C or 0x010 (with any address bits 1:0) are masked. Any other difference, or traces of different lengths, fails the target. The traces stay in build/eco/trace/patched/ and build/eco/trace/released/ (about 560 MB).

============= ========= ==================================
run           lines     lines that differ under the mask
============= ========= ==================================
workload      434,384   0
backpressure  370,678   0
apb           550,927   19
commit        206,393   0
malformed     229,841   0
conflict      126,882   0
limits        280,821   0
reset_core    216,322   3
reset_apb     277,992   2
reset_both    250,377   0
power_up_40   75,482    0
power_up_100  75,482    0
============= ========= ==================================

The three runs from random starts compare equal too, so the wider registers of release 1.2 did not move the start values that their seeds give. ``make eco-trace-bad-input`` plants changes in a copy of the apb run's release 1.2 trace. Flipping ``irq`` and bit 2 of an ``INT_STATUS`` read must pass the comparison. Bit 2 of a ``STATUS`` read, bit 3 of an ``INT_STATUS`` read, a flipped ``pix_tready`` and a lost last line must each fail it, and they do.

Results
~~~~~~~

``make eco-bench`` passes all twelve runs in about 17 s, about 6 s more than release 1.1's bench. The sign-off's function groups on the patched copy (``signoff run signoff/tateyama_emu_eco.toml --only lock,design,bench,mutants,coverage``) passed with these figures.

========================= ========================== ==================
figure                    release 1.2                bar
========================= ========================== ==================
lines                     99.895% (1902 of 1904)     90%
branches                  99.849% (662 of 663)       90%
mutants, all modules      96.7% (29 of 30)           85%
mutants, control logic    90% (18 of 20)             70%
========================= ========================== ==================

The survivors are mutants 11, 100 and 109, the same as in release 1.1 (see Mutants). The draw placed no mutant in the new logic, so the bad inputs above are the only faults that the release 1.2 checks were shown to catch.

Known weaknesses of the release 1.2 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear of bit 2 alone in the cycle in which a record without a failed solve arrives is not run, although the interface specification gives its outcome (section Where requests meet).

The write that meets the record depends on the frame's timing repeating from one try to the next. A change that moves the arrival by more than the window makes the apb run fail on its premise, not pass without the check.

``irq`` is checked one idle ``pclk`` cycle after the enable is written, so the checks do not show that it rises on the edge of the enabling write. That it falls on the edge of the clearing write is checked.

The trace comparison masks ``irq`` in every cycle, so it would not show a change of ``irq`` caused by bits 0 and 1. The checks of release 1.1 cover those.

Release 1.5 checks
------------------

The result CRC (Tateyama-EMU interface, section Result CRC) is checked by the bench of the patched copy, ``build/crc/src/tb``, which ``eco/crc.patch`` makes from the frozen bench. Its checks run only with ``+crc``, which the change's run list adds to every run, so the same bench runs unchanged on the release 1.4 RTL. ``reset_apb`` also takes ``+crc_sweep_step=2``, which sweeps ``presetn`` over every second cycle of the crossing and keeps the twelve runs under 40 seconds together. ``make crc-bench`` runs them as the change's sign-off does, and CI runs it with ``make crc-vectors-check`` and ``make crc-unit``. The patched model writes each frame's frame number and CRC to ``crc.hex`` in each case folder (``make crc-vectors``), and ``make crc-vectors-check`` replays them.

================================ ============ ==================================================================================================
check                            runs         what it holds
================================ ============ ==================================================================================================
``crc_selftest``                 every run    the bench's own CRC function gives 0xCBF43926 for ``123456789``
``crc_vectors``                  every run    ``crc.hex`` equals the bench's CRC of each frame of ``results.hex``
``crc_monitor``                  every run    the CRC of the beats seen accepted at the port equals the model's
``crc_done_set``                 every run    ``CRC_DONE`` is set when a CRC arrives
``crc_frame_register``           every run    ``CRC_FRAME`` after each arrival equals the frame's number
``crc_value_register``           every run    ``CRC_VALUE`` after it equals the frame's CRC
``crc_every_frame``              every run    every finished CRC is read or cut by a reset, none replaced unread
``crc_done_status``              every run    bit 3 in every ``INT_STATUS`` read of the frozen checks
``crc_enable_readback`` and 11   apb          enable, reset values, responses of reads and writes at 0x130 and 0x134, bits 31:4, ``irq``,
more                                          W1C, the snapshot, the latest copy, and three requests that meet on one edge
``crc_done_early``               backpressure ``CRC_DONE`` stays clear while the last beat waits, with stalls in the map and at every record beat
``crc_cut_stream``               reset_core   ``rst_n`` in the map and on the waiting last beat sets no ``CRC_DONE``
``crc_presetn_drop`` and 2 more  reset_apb    ``presetn`` at each cycle after the last beat, recovery, and a read in the first cycle after it
``crc_core_reset`` and 3 more    reset_both   each reset alone and both at 40 ns from a random start, a CRC in flight arriving whole or not at all
``crc_waiting``                  malformed    at a ``pclk`` of 20 us, below the interface's range, a waiting CRC crosses next or is dropped by the next frame's first beat
================================ ============ ==================================================================================================

The unit bench of the CRC unit (``make crc-unit``, ``tests/units/result_crc_tb.sv``) runs ``result_crc`` alone against a cycle model of it for four seeds. Its reference CRC gives 0xCBF43926 for ``123456789``, and a frame of 9,605 counting beats gives 0x548FC1CF, the value that Python's ``zlib.crc32`` gives for the same bytes. It checks, under named checks, a known frame, the three cycles to ``ready``, random stalls of ``res_tvalid`` and ``res_tready``, back-to-back frames, ``rst`` in the middle of a frame, a fall of the peer's ready and a newer CRC that replaces a waiting one. Frames of the unit bench are at least five beats long, since the frame count is still settling before that, which the unit's own assertion reports. ``make crc-unit-bad-input`` shows three faults of the unit (a stall counted as a beat, the peer's ready ignored, the frame count kept through ``rst``) each reported by its own check.

``make crc-bench-bad-input`` applies each of 16 faults under ``tests/cases/crc_faults/`` to a copy of the patched RTL, builds the patched bench on it and runs the runs that must catch it: the value (wrong initial remainder, no complement, bytes in the wrong order, a stall counted as a beat, the frame count kept through ``rst_n``, the unit on a gated clock), the register bank (``CRC_DONE`` not W1C, a clear that beats the event, ``presetn`` keeping the copy, no snapshot, ``CRC_VALUE`` reading the latest copy, an error on reads of 0x130, ``irq`` without bit 3 or with it unmasked, the enable not written) and the crossing (a CRC in flight kept through ``rst_n``). Each must fail its runs under the check named for it, and the runs must pass on the unbroken copy first. The sign-off's draw of mutants put six in the new logic (signoff-13), and all six were caught.

``make crc-trace`` runs the patched bench with ``+crc`` on the patched RTL, logs every output port and the APB inputs at every ``clk`` and ``pclk`` edge, and records every input port, clocks and resets included, at the end of each time step in which one changes (``tests/units/crc_input_record.sv``). A replay top (``tests/units/crc_replay_tb.sv``) then drives the patched RTL and release 1.4's RTL from that record alone, so that both designs see one stimulus, also where the bench times an access from a CRC's arrival. The replay on the patched RTL must give the bench run's trace line for line, which shows that the record holds the whole stimulus. The replay on the base is compared with that trace under exactly the masks of design review W5: bit 3 of ``apb_prdata`` on reads of 0x00C and 0x010, ``apb_prdata`` and ``apb_pslverr`` on reads of 0x130 and 0x134, and ``irq`` while the patched design's ``INT_ENABLE`` bit 3 is 1. The three builds keep equal registers apart, so that a run from a random start gives each register the same start value in all three. All 12 runs compare equal, in about 6 minutes, and the comparison is one of the result CRC layout's own checks. ``make crc-trace-bad-input`` shows four changes under the masks passing it, five outside them (``res_tvalid`` a ``clk`` edge late, ``irq`` flipped with enable bit 3 low, ``INT_STATUS`` bit 2, ``STATUS`` bit 3, a cut trace) failing it, and three faults of an input record (a ``clk`` edge dropped, the record cut in half, a step that does not parse) each making the replay differ from the bench run or stop.

Known weaknesses of the release 1.5 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace comparison drives the base from the patched run's inputs, so the base never answers the bench itself: where the bench would react to an output that differs under the masks, the base is compared only along the path that the patched run took. The traces read the ports at clock edges and miss what changes between them. The replay changes the clocks of a time step before every other input, which gave the bench's trace line for line in all 12 runs; a bench that changed an input in the time step of a clock edge that samples it, before that edge, would replay differently, and the line-for-line check would then fail rather than pass. The comparison's builds keep equal registers apart, so their random starts are not those of the sign-off's bench builds. CI does not run the comparison; the own checks of ``make signoff`` do.

The bench reads each CRC within 4 ``clk`` and 4 ``pclk`` cycles of its last beat, a tighter bound than the specification's 6 ``clk`` cycles, and the RTL meets it. A CRC in flight at ``presetn`` was dropped in every run (32 of 32 in ``reset_apb``), so the whole-or-none check has seen only one of its outcomes there. Frames without a model CRC (flat frames, the failed-solve frames and ``reset_core``'s shape frame) are checked against the monitor's CRC of the accepted beats alone. The trace runs use the run list's options with ``+crc``, so ``reset_apb`` sweeps every ``clk`` cycle there, where the change's run list takes every second.
