Design review
=============

This table holds the findings of the plan's design review, R1 to R10, cases S1 to S3 from a second reading of the plan, and G1 to G11 from the review of release 1.1's clock gating plan (Tateyama-EMU plan, section Clocking). G1 to G5 came from reading the gating plan against the RTL, and G6 to G11 from a reviewer who had no part in the plan. H1 to H7 are the cases that a review of release 1.2's spare cell and ECO plans found before the work began (Tateyama-EMU floorplan and clocking, section Spare cells, and Tateyama-EMU layout flow, section Functional ECO), and E1 to E12 the findings of a reviewer with no part in those plans, who read them against the specification and timed the first mapping of the change. J1 to J6 are the cases that a review of the 1.5 GHz grade's plan found before the work began (Tateyama-EMU plan, section Timing, and Tateyama-EMU layout flow, section The 1.5 GHz grade), K1 to K10 the findings of a reviewer with no part in those plans, who read them against the specification, the RTL and the measurements of release 1.2's layout at 667 ps, and L1 to L3 the points left from release 1.2's review. P1 to P5 are the cases that a review of the square derivative's plan found before the work began (Tateyama-EMU floorplan and clocking, section Square derivative, and Tateyama-EMU layout flow, section Two outlines), Q1 to Q10 the findings of a reviewer with no part in those plans, who read them against the specification, the flow and trial layouts of the square outline, and U1 to U4 the points left from release 1.3's review. W1 to W6 are the cases that a review of release 1.5's plan found before the work began (Tateyama-EMU interface, section Result CRC, and Tateyama-EMU layout flow, section Result CRC ECO), and X1 to X14 the findings of a reviewer with no part in those plans, who read them against the specification, the patched RTL, the ECO scripts and the first trial layouts of the change. Each finding is a concrete case that breaks the plan. Each row gives the failing case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test=`` value (doc/verification.rst), own make targets by their name. The ``eco-*`` targets of H1 to H7 and E1 to E12 are those of release 1.2's commit, d4231f3, where the change's files stay; on the main line the change is in the RTL, and ``make bench-faults`` runs the bad inputs of ``make eco-bench-bad-input``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Final pass at two lanes: credits run out after four pairs of a depth word, ``res_tready`` stops, and the word's last pairs enter late, so its write-back misses the 26-cycle bound (224 cycles after a 200-cycle stop) and a read and a write meet on one bank. At three lanes the stream's two pixels a cycle stretched a word to 27 to 30 cycles.
     - serious
     - A depth word is read only when credits for all its beats are reserved, and its windows then issue without a break. The FIFO holds the credit round trip plus one word. The final pass issues at most two windows a cycle at any lane count.
     - ``make bench-lanes LANES=2`` and ``LANES=3``, which run ``backpressure`` (random ``res_tready`` stops), ``conflict`` and ``workload`` at two and three lanes with the RTL's bound and bank assertions active. The signed-off bench runs at one lane, where the case cannot occur.
   * - R2
     - Software commits a set and then writes the next threshold while the core waits up to a frame to copy it. The core copies a mix of old and new values, and a second commit while the request is high signals nothing.
     - serious
     - The commit loads a committed copy held until the core acknowledges. The core copies it within a few cycles. ``CTRL.BUSY`` reads 1 until the acknowledge, and a commit while busy ends with ``apb_pslverr``.
     - ``apb`` (commit while busy), ``commit`` (writes and commits during frames, results against the model)
   * - R3
     - ``pix_tready`` rose in the first cycle after ``rst_n``, before the configuration had crossed again, and a frame offered then ran on reset values.
     - serious
     - After ``rst_n`` the core requests the committed set again, and ``pix_tready`` stays low until it holds it.
     - ``reset_core`` (a frame offered in the first cycle after release, checked against the model)
   * - R4
     - At one lane, with word j of a row in bank x/32, words 2m and 2m+1 shared a bank, and a write at cycle 24 met the next word's second read.
     - moderate
     - Word j lies in bank j mod 5 at address 2y + j div 5, and the second read falls in the cycle the ninth window enters.
     - every run of the signed-off bench, which runs at one lane with the bank and bound assertions active
   * - R5
     - ``rst_n`` falls just after an edge, and through a synchronous reset path ``pix_tready`` falls two or three edges later, so a beat is taken in reset and lost. The same held for ``res_tvalid`` and ``apb_pready``.
     - moderate
     - ``reset_sync`` asserts asynchronously and closes the handshake outputs at once. Its flops alone have an asynchronous clear and stay out of the chains.
     - ``reset_core``, ``reset_apb`` (a transfer offered in each cycle around the assertion)
   * - R6
     - An early SRAM clock helps the read path, not the SRAM input paths. A 50 ps offset at SS is about 29 ps at FF, below the 50 ps SRAM hold plus 8 ps uncertainty.
     - moderate
     - The lead is set at FF above hold plus uncertainty: the SRAM gates hang on a clock branch of their own, and the register tree is delayed until every SRAM leads by at least 155 ps at SS, which gives 70.6 to 88.1 ps at FF on the signed-off layout (signoff-4). Every SRAM input and clock-gate enable comes straight from a register beside its banks, budgeted for the lead at SS. No hold buffer drives an SRAM pin.
     - ``make clock-report`` (the SRAM lead at SS, TT and FF against 63 ps, and the clock-gate enable slack), and hold slack at FF in the sign-off run (runs/signoff.rst)
   * - R7
     - Sixteen chains of 800 flops cannot hold the roughly 12,000 registers.
     - moderate
     - Sixteen chains with lengths set from the first synthesis, balanced within each clock domain.
     - ``make check-floorplan`` (chain count, lengths and domains) and ``make scan-flush`` on the final netlist
   * - R8
     - The result outputs were timed from an ideal clock at the pin and found 75 ps short.
     - not a fault
     - The sign-off counts port budgets from the mean clock arrival at the registers, so insertion delay cancels. The port registers stay on the balanced tree next to their pins.
     - sign-off ``sdc``, ``clocks`` and ``slack`` on the routed layout (runs/signoff.rst)
   * - R9
     - The unit estimates add to 97k cells, not 94k.
     - minor
     - Corrected. The first synthesis replaced the estimates and set ``LANES``.
     - first synthesis run record in runs/
   * - R10
     - The orientation rule was wider than its reason: only 90-degree rotations turn the M4 pins.
     - minor
     - R0, MY, MX and R180 are allowed.
     - ``make check-floorplan`` (macro orientation)
   * - S1
     - At power-up a lane's valid flops hold ones while ``pass_control`` holds a state that closes the lane's clock gate. The valid flops reset synchronously and never see an edge, and the stale valids later move on as extra sums or beats.
     - serious
     - Each lane's clock gate is forced open while that lane's reset is asserted. The minimum reset length counts those edges.
     - ``reset_both`` from random start 1191 and ``power_up`` from random starts 40 and 100, each of which leaves the lane gate's countdown at zero so only the gate's reset term clears the lane. ``power_up`` fails on stray result beats after the power-on reset. Starts 1191 and 40 reach the case in the RTL, and start 100 in the flat netlist of the mutants check. Each catch depends on its start state (Tateyama-EMU verification, Known weaknesses).
   * - S2
     - Software reads three motion words of frame N, frame N+1's record then arrives, and the other words come from N+1.
     - moderate
     - A read of ``REC_FRAME`` copies the whole latest record into a snapshot, which the other record addresses return.
     - ``apb`` (a record arriving between the reads of one snapshot)
   * - S3
     - A write waits in its access phase while ``presetn`` is released. ``apb_pready`` opens on the synchronizer's output one edge before the bank's own reset register releases, and the write is acknowledged and lost.
     - moderate
     - ``apb_pready`` is the AND of the synchronizer output and the bank's released reset register.
     - ``reset_apb`` (an access held across the release)
   * - G1
     - A gate on the whole of ingest, enabled by its state or valid bits, closes after the last word of a frame is written. ``pix_tready`` is then never loaded again when ``accept`` rises, so the next frame is never taken, and after a reset none is. Putting the port in the enable misses setup by about 90 ps at SS.
     - serious
     - The port stage of ingest (``pix_tready``, the input registers, ``in_valid``, beat, line, state and the frame pulses) stays on the free clock, and the gate sits behind it.
     - ``workload`` and ``reset_core``, which stream several frames and offer one in the first cycle after each reset, and ``make port-trace`` (every output equal to release 1.0's at every edge)
   * - G2
     - Frame A is good and leaves ``theta`` nonzero, frame B is malformed, and at the end of frame C's ingest ``motion_clear`` pulses while the solver is idle. With the solver's gate enabled only by its own work, ``theta`` and ``tw`` keep A's motion. The same holds for ``total`` in the result stream, the handshake halves on one reset alone, and pulse flops such as ``record_valid`` and ``frame_done``.
     - serious
     - Each enable is the OR of every condition that can change a flop of its group, including clears from other units, the reset and the cycle that ends a pulse. Each gate has a hold assertion.
     - the hold assertions, active in every bench run, ``make gates-bad-input`` (cases ``solver_clear`` in ``malformed``, ``stream_record``, ``stream_fifo``, ``regs_config``), and the unit run ``solver_idle_clear`` of ``make unit-solver`` (a solve, idle cycles, then ``motion_clear`` alone)
   * - G3
     - The floorplan check reads placed.def, before the clock tree. Chains stitched again after it would pass a check made on the chains they replaced, and the scan flush does not fail on unbalanced lengths or on a chain that ends on a flop fed from the other clock.
     - serious
     - The chain check also runs on the final database.
     - ``make check-chains`` in ``make signoff``'s own checks and in CI, seen to fail by ``make check-chains-bad-input``
   * - G4
     - Dropping the hold margin to zero would let the routed ECO stop at 0 ps in the flow's timer, and the sign-off reads 0.2 to 0.4 ps less.
     - minor
     - The margin is derived from the measured drift from placement to routing and the gap to the sign-off's timer (Tateyama-EMU flow, section Hold margin).
     - hold slack of the release run (runs/signoff.rst)
   * - G5
     - Most of the register bank's power is in its ``clk`` flops, so gating ``pclk`` saves about 0.13 mW.
     - minor
     - The held registers on ``clk`` are gated with their load strobes. The synchronizers and handshake flops stay on the free clock, since the crossings group's synchronizer scheme admits no gate.
     - sign-off ``crossings``, ``apb`` and ``commit``, and ``make gates-bad-input`` cases ``regs_config``, ``regs_record`` and ``regs_malformed``
   * - G6
     - The plan's enable budget of about 400 ps was optimistic. The tree builder hangs a gate just below the root, so its clock pin is reached about 190 ps before the registers at SS, the scan flop's clock-to-output is 77 ps, and the lane's seven-bit countdown test already takes 195 ps of the remaining 340 ps. Terms from other units (``record_valid``, ``wr_valid``, ``start``, ``motion_clear``) travel far.
     - serious
     - The budget now counts from the measured lane path. Each enable is an OR of flops and short terms, and the gate enable table of the clock report is read after the tree. A term that leaves less than 50 ps at SS is registered beside its gate.
     - ``make clock-report`` (clock gate enable slack at SS, TT and FF) and the sign-off's gating checks in ``slack``
   * - G7
     - ``in_data`` follows ``pix_tdata`` in every cycle, also while ``pix_tready`` is low, and ``r1_data`` copied it in every cycle. A beat offered before the port opens changes ``r1_data`` under a closed gate.
     - serious
     - ``r1_data`` loads only on ``in_valid``, and ``in_valid`` restarts the pyramid's countdown.
     - ``limits``, ``commit`` and ``malformed`` with ``a_pyramid_hold`` active, and ``make gates-bad-input`` case ``ingest_valid``
   * - G8
     - ``round_value`` in the solver changes one edge after ``motion_clear``, when the solver is idle and ``motion_clear`` is low again.
     - minor
     - Every term of the solver's enable (work, ``motion_clear``, reset) restarts its settling countdown.
     - ``malformed`` and ``apb`` with ``a_solver_hold`` active
   * - G9
     - ``malformed_pending`` is a counter that adds every ``malformed`` pulse and clears while ``pclk_ready`` is low, not a register loaded by a strobe. Gated with the strobes, it would lose pulses. A reset term on a held word without a reset only keeps its multiplexer.
     - minor
     - Each held word has its own gate: ``core_config`` with its capture and the reset of ``config_valid``, ``record_held`` with its load alone, and the malformed count with ``malformed``, its send, the reset and ``!pclk_ready``. ``core_config`` keeps its load condition, so the crossing stays qualified in logic.
     - ``malformed`` and ``apb``, and ``make gates-bad-input`` case ``regs_malformed``. No bench run drops ``pclk_ready`` with a count pending, so the ``!pclk_ready`` term has no bad-input case (Tateyama-EMU verification, Known weaknesses).
   * - G10
     - In four-state simulation the locked clock gate model passes edges on an unknown enable, so a hold assertion sees nothing wrong with a missing reset term there, and a comparison with ``==`` fails on registers that stay unknown until their first load.
     - minor
     - The hold assertions compare with ``===`` and stay live through each reset. The reset terms are shown in two-state runs.
     - ``make gates-bad-input`` cases ``ingest_reset`` and ``regs_config`` (reset term dropped, ``reset_core``), ``make reset-check``. No check requires an enable to be known after reset (Known weaknesses).
   * - G11
     - The bench checks data and order, and measures latency only in the workload run, so nothing shows that the outputs are unchanged cycle for cycle.
     - minor
     - A trace of every output at every edge is compared with release 1.0's for each bench run from a known start.
     - ``make port-trace`` (nine runs) and ``make port-trace-bad-input``
   * - H1
     - Spare flops that are clocked and stitched can't also be dont_touch: a dont_touch flop stops the tree builder, so the clock stage fails on the first layout with spares. Left free, repair and the scan order stage may resize or relink them, so a spare report written at placement goes stale.
     - serious
     - Gates and ties are dont_touch and fixed, flops fixed but free. The spare report and the spare check are written from the final database, after the scan order stage.
     - ``make check-spares`` on ``final.odb`` (and on the changed layout with ``SPARES_USED``), ``make check-spares-bad-input`` (a group removed, a gate input untied, a gate moved, a spare flop at a chain end: four failures)
   * - H2
     - An incremental route on the routed database moves neighbouring nets and the clock trunks, whatever their wire type, so the rerouted nets exceed the touched ones, and a moved ``clk`` trunk shifts subtrees against +4.3 ps of hold and +13.3 ps of setup with no cell allowed to repair it.
     - serious
     - The touched nets are routed alone, in a session from a DEF in which every other net is special wiring, and their wiring is spliced into the changed DEF.
     - ``make eco-check-rerouted`` (the nets whose wiring differs from the base's are exactly the touched nets of ``reports/eco.txt``) and its bad input, the change's sign-off goal ``nets_rerouted``, and ``make eco-check-clock`` (the change's clock report equals the base's at SS, TT and FF within 0.5 ps, and fails on arrivals moved by 1 ps)
   * - H3
     - In the released RTL ``INT_STATUS`` is two bits wide, so bit 2 reads 0 and ``irq`` ignores it. Half of the new checks pass there, and the others fail only because the bit never sets.
     - serious
     - Each new check has a bad input of its own, a variant of the patched RTL in which exactly that behaviour is wrong, and must be the check that fails.
     - ``make eco-bench-bad-input`` (doc/verification.rst, section Release 1.2 checks)
   * - H4
     - ``make port-trace`` compares one digest per run. For the base, rtl/ is unchanged, so it passes by construction and can't see the spares. For the change, the new checks change each run's stimulus, so a digest can't show that only ``apb_prdata`` bit 2 and ``irq`` differ.
     - serious
     - The base's function rests on the sign-off's equiv, rtl and gatesim of its netlist. The change keeps each run's trace and compares it line by line, with ``apb_prdata`` bit 2 on reads of 0x00C and 0x010 and ``irq`` masked, against the released RTL under the same patched stimulus.
     - ``make eco-trace`` and ``make eco-trace-bad-input`` (an unmasked difference fails it)
   * - H5
     - Setting the bit on the same edge as ``FRAME_DONE`` takes ``record_held.flags[1]``, a ``clk`` register, into the D cones of a spare flop and of ``irq``. A chain ending on either then fails the crossings rule, and the change may not restitch.
     - minor
     - No chain ends on a spare flop or on ``irq`` (``chain_end_barred``, in the stitching and the scan order stage).
     - ``make check-chains`` on the base and the changed layout (the chain-end item), and the change's sign-off ``crossings``
   * - H6
     - The plan bounded the distance to a spare group by the 709 ps period and a 1 ns APB window. The worst ``clk`` slack is +13.3 ps, less than one more gate level at SS, and the APB window is 979 ps less the 5% derate.
     - minor
     - The reach is derived per region from the slack there, and the ``clk`` paths that can take no spare gate are named (floorplan, section Spare cells).
     - The reach table, ``make check-spares`` (reach item), and the change's sign-off ``slack``
   * - H7
     - The sign-off reads DEFs, not the layout tool's databases, so a ``[frozen]`` start that names a database can't run, and the reset check reads rtl/, which would check the unpatched bank twice.
     - minor
     - The ``[frozen]`` start is the base's ``final.def``. The reset check and the equivalence proof of the change run on the patched copy.
     - The change's sign-off ``frozen``, ``make eco-reset-check`` and ``make eco-equiv``
   * - E1
     - The first mapping took every spare nearest the ``INT_STATUS`` registers, so the OR on read data bit 2 stood about 115 um east of the old driver and 180 um from the port buffer. The read path to ``apb_prdata[2]`` then missed setup by about 199 ps on the placement estimate.
     - serious
     - Each gate takes the spare nearest the middle of its drivers and of the pin it is put in front of. The OR on bit 2 now stands between the read mux and the port buffer at the west edge.
     - The change's sign-off ``slack`` (func and shift, SS, TT and FF), and the APB read slack before and after in runs/eco.rst
   * - E2
     - Tapping the ten address bits, ``psel``, ``penable``, ``pwrite`` and ``pwdata[2]`` behind their port buffers drew those nets across the die to the register bank, which slowed every other read bit by 70 to 95 ps on the placement estimate.
     - serious
     - With the placement rule of E1 the decode gates stand beside the port buffers at the west edge, so the tapped nets grow by a few um, and only the decoded selects cross to the registers.
     - The change's sign-off ``slack``, and the APB read slack before and after in runs/eco.rst
   * - E3
     - ``record_held[241]`` now reaches a flop without an enable and ``irq``'s D input through an AND term, where the crossings rule may want a select or enable driven by the synchronized request.
     - serious until run
     - None needed: the crossings check of the changed netlist passes (the record crossing's qualifier, the synchronized request, is in the term).
     - The change's sign-off ``crossings``
   * - E4
     - Spare flops take ``pclk`` inside the box of all ``pclk`` flops, which also covers part of the pass control, the solver and the ``clk`` half of the register bank. A ``clk`` fix there finds its nearest ``clk`` spare flop up to about 50 um away, beyond the 25 um reach.
     - minor
     - Not changed. A trial that chose each group's flop clocks from the free-running registers near it moved the clock tree and the hold repair, and came out with 3,002 hold buffers against 1,068 (runs/spares.rst). A ``clk`` register in the box is served by a flop of a group next to the box, with its D and Q wires, whose reach the plan gives.
     - Listed in the plan (floorplan, section Spare cells) and in release 1.2's open points. No check measures the distance from a register to the nearest spare flop of its clock.
   * - E5
     - Spare flops stand only near free-running registers, so the lanes and the gated register groups have none of their own. A fix of a gated register that took a free-running spare flop would load in every cycle while the gate is closed.
     - minor
     - The plan states the rule: a gated register's fix takes a spare flop with a hold multiplexer on the group's enable, built from spare gates.
     - Not covered by a run. The equivalence proof of such a change would catch a missing multiplexer.
   * - E6
     - The reach arithmetic stated 203 ps of slack as 930 less 775 ps, which is 155 ps, and the spare check tells a cell's region by its name, so the read path's cells outside ``u_regs`` fall under the 50 um reach.
     - minor
     - The text now takes the 203 ps from the sign-off's report, in which the derate is already applied. The region by name is kept: a fix on the read path takes the group nearest its cells, not the region's.
     - The reach table; ``make check-spares``
   * - E7
     - The hold DEF drops the clock nets' non-default rule, whose spacing is twice the layer's, so new wires could be routed at the default spacing beside clock wires and change their coupling.
     - minor
     - The held shapes of a net with a rule grow by the rule's spacing less the layer's, so new wires keep the rule's distance.
     - ``make eco-check-clock``
   * - E8
     - The change's stages never failed: the router ran with congestion allowed and only printed its markers, the final stage printed its DRC count, and vias that the router made would be missing from the changed DEF.
     - minor
     - The routing and final stages stop on any DRC marker or antenna violation, and the splice carries the router's vias into the DEF.
     - The change's sign-off ``routing``, ``antenna`` and ``drc``. No bad input blocks a touched net.
   * - E9
     - The netlist copy for the proof tied every output of a removed spare to 0, but ties and tied gates drive 1 in the layout, and nothing checked that removed cells fed only scan inputs.
     - minor
     - Tie cells stay in the copy, and the copy stops if a removed cell drives anything but a scan input.
     - ``make eco-equiv`` and ``make equiv``
   * - E10
     - ``layers`` in the ``[frozen]`` table lists layers that must stay unchanged, so listing M1 to M7 forbade the change, and an exact count of rerouted nets in the goals breaks with any new base.
     - minor
     - ``layers`` names M8, M9, V7 and V8, which the change may not touch. The goal's count is the touched nets of the change's report, and ``make eco-check-rerouted`` holds the names.
     - The change's sign-off ``frozen`` and ``goals``
   * - E11
     - The base's configuration named committed views in ``views/base/``, which did not exist.
     - minor
     - The base's views are committed in ``views/base/`` and the change's, the release's hand-off, in ``views/``.
     - Both sign-offs' ``rebuilt``
   * - E12
     - The plan's spare figures were computed, not measured, and the chain lengths and power predate the spares.
     - minor
     - The figures are taken from the layout that the release run rebuilds.
     - The spare report, both sign-offs' ``power``, and the chain report
   * - J1
     - Figures that the period sets stay at 709 ps outside the plan's list: the scan ports at 40% of 667 ps (266.8 ps) fall under the configuration's ``scan_*`` budget of 280 ps, which has no modes, so the sign-off's sdc group fails on 30 ports; the views check holds ``clk`` at 709 ps; a ``+period_ns`` beside a design.json at 0.709 runs the bench at 667 ps while the design check wants 709 ps.
     - serious
     - The plan lists every figure the period sets, from a search of the repository. ``constraints/period.sdc`` gives 667 ps and the crossing and ``rst_n`` bounds follow it; the ``clk`` scan ports keep 280 ps; design.json and ``TB_PERIOD_NS`` are 0.667; the views check reads the periods from ``constraints/``; the clock report's slew limit is a tenth of the SDC's period.
     - The sign-off's ``design`` and ``sdc`` groups at 667 ps (signoff-10), ``make check-views`` and ``make check-views-bad-input`` (five faults, a func SDC at 709 ps among them)
   * - J2
     - Folding the patches breaks CI on that commit: ``eco-source`` applies the patches a second time and patch fails, and the touched-net checks read lists that only the mapping script writes.
     - serious
     - The fold commit takes the patches, mapping, configuration, make rules and CI steps out of the main line; the method stays at d4231f3, and the failed-solve bad inputs become ``make bench-faults`` on the RTL.
     - CI of the fold commit (77e335f) in a fresh clone: lock, design, bench, mutants, coverage, the floorplan and chain checks, spares, hold buffers and the equivalence proof passed, and the sign-off's ``slack`` group failed at 709 ps (-47.6 ps, runs/timing_1500.rst, run fold-709): the folded RTL resynthesized at 709 ps builds another datapath, which that layout did not close. Listed in Known weaknesses.
   * - J3
     - ``make port-trace`` compares one digest a run with release 1.0's at 709 ps, so any shift fails it, and references at 709 ps differ in every run with APB traffic.
     - serious
     - The references are taken from the fold commit with the bench at 667 ps. No unit's cycle timing changed at the grade, so every output is compared at every edge; the ordered-stream comparison for an added stage was not needed and not built.
     - ``make port-trace`` (9 of 9 runs equal), ``make port-trace-bad-input`` (swapped digests) and ``make port-trace-shift-bad-input`` (the conflict run with ``res_tvalid`` one edge late fails)
   * - J4
     - The SRAM lead's FF minimum (63 ps) is a hold figure; scaled with the period it would pass leads that miss hold at the SRAM inputs.
     - serious
     - The FF minimum stays at 63 ps and the SS target at 145 ps, from the measured balance of reads (+215.9 ps) and writes (+89.4 ps) at 667 ps on release 1.2's layout.
     - The clock report's lead table (grade-3: SS 140.2 to 154.4 ps, FF 71.0 to 85.7 ps) and the hold buffers by load (none on SRAM inputs)
   * - J5
     - The plan's test would have asked for a 48-bit parallel-prefix adder in place of the carry select, for a loop with slack in hand.
     - serious
     - The loops are changed only if a run at 667 ps needs it, then with prefix detects for the +1 and -1 values and the select kept. No run needed it.
     - ``make accumulator-slack`` on the final layout at 667 ps (worst +30.7 ps, accumulator 3, on grade-3)
   * - J6
     - The port budgets inside the block were the period less the outside delay, without uncertainty, clock to output and setup.
     - minor
     - The plan states them net: 214 ps less the derate for the result outputs, 291 ps less setup for ``res_tready``, 361 ps less setup for the pixel inputs, 284 ps for ``pix_tready``.
     - The sign-off's ``slack`` group's port paths at 667 ps (signoff-10)
   * - K1
     - A register stage between the products and the lane sums fixes nothing: at one lane only a sign extension and the zero of an invalid lane lie there, and the failing ends are inside ``lane_terms`` and at the product registers.
     - serious
     - The fallback is stages taken from the three delay stages after ``lane_terms`` (no cycle added), the C-only products formed there, and the zeroing moved to the lane sum. Not needed: sizing and SLVT closed the class.
     - ``make slack-classes`` on the final layout (no lane terms or products end under 0 ps)
   * - K2
     - Whole classes were taken as on the depth bound, but 271 of the 355 warp ends do not depend on ``rho``, ``a_product_1`` needs neither ``rho`` nor the residual, and the time-to-contact stages are off the write-back.
     - serious
     - The plan names the no-cycle fallbacks: the position-only warp front a cycle earlier, ``a`` in the delay stages, a time-to-contact stage allowed. Not needed.
     - ``make slack-classes`` on the final layout, the depth-bound assertions in every bench run, ``make port-trace``
   * - K3
     - The solver's fallback, a stage inside the divider, cannot be built: the failing ends are its two-step recurrence, and a multiplier stage would overflow ``SETTLE_CYCLES``.
     - serious
     - Radix 4 with parallel compares against d, 2d and 3d keeps the cycle count; one step a cycle is the last resort. Not needed.
     - ``make slack-classes`` on the final layout (solver ends met)
   * - K4
     - J3 was not in the plan, and the bad input only swaps digests, which does not show that a one-cycle shift is caught.
     - serious
     - The plan's period table names the port trace reference; the reference moved to the fold commit at 667 ps.
     - ``make port-trace``, ``make port-trace-bad-input`` and ``make port-trace-shift-bad-input``
   * - K5
     - The 25% SLVT ceiling was judged on the placed design only, while three later repairs swap more cells.
     - serious
     - ``make check-slvt`` judges the final database, with the share by unit.
     - ``make check-slvt`` (grade-3: 15.7%) and ``make check-slvt-bad-input`` (a copy swapped past 26%)
   * - K6
     - The search missed the unit benches' half periods (354 and 355 ps), the 1.41 GHz texts, the skew bound and the 141,000 cycles at 667 ps (94.0 us).
     - serious
     - The unit benches take their half periods from ``CLK_PERIOD`` = 667; the texts, bound and time are in the plan's table. On the folded RTL the register bank bench failed on SOLVE_FAILED, and now reads INT_STATUS bit 2 masked.
     - ``make units`` (the unit benches at 667 ps)
   * - K7
     - Two gate enables are under the plan's own 50 ps floor on release 1.2's layout at 667 ps (``in_valid`` into the pyramid gate +21.7 ps, the solver's state +39.2 ps), and the floor was only printed.
     - serious
     - The clock report fails an enable under 50 ps at SS; a copy of the register beside its gate is the fix if repair leaves one under it.
     - The clock report at SS on the final layout, and ``make layout-checks-bad-input`` (all 24 enables fail with ``clk`` at 300 ps)
   * - K8
     - The plan named release 1.1's worst accumulator loop; on release 1.2's layout at 667 ps the worst is accumulator 13, and the low carry paths are close, which the prefix detects would not help.
     - minor
     - The plan names the measured loops and a faster low add as the fallback for a low-carry miss.
     - ``make accumulator-slack`` on the final layout
   * - K9
     - The spare comparison took two layouts, and the FF leads carry up to 25 ps more than hold needs on some banks' read data.
     - minor
     - The comparison is on one layout (506 ends under 30 ps at 709 ps, 1,692 at 667 ps); trimming the FF spread is named as the next step if the read data takes hold buffers.
     - The clock report's FF lead table and the hold buffers by load
   * - K10
     - The scan outputs are the next tightest port paths in ``func`` and were not listed.
     - minor
     - Listed in the plan; no change, since they keep slack.
     - The sign-off's ``sdc`` and ``slack`` groups (signoff-10)
   * - L1
     - The hold buffer count varied from 1,068 to 4,339 on near-identical layouts of release 1.2.
     - serious
     - Runs record the count by class, load and unit; a trial that traded more area for slack (grade-2) added 1,497 buffers at global route and was dropped.
     - runs/timing_1500.rst (grade-1 975, grade-2 2,247, grade-3 972) and ``make check-hold-buffers``
   * - L2
     - Release 1.2's layouts were read by the DRC deck only in the sign-off's default draw of 190 windows.
     - minor
     - Further draws on the released 1.3 layout, with the share of the die read.
     - ``make drc-windows`` over signoff-10's draw and seeds 2 to 5: 437 of 950 windows (46.0% of the die) read, every draw passed (runs/signoff.rst)
   * - L3
     - The README called the 1.2 change's equivalence reference its synthesized netlist, while the mapping script made it.
     - minor
     - The 1.2 wording follows doc/release.rst; the 1.3 netlist is proved against its own synthesis and RTL.
     - README and ``make equiv`` on the 1.3 layout
   * - P1
     - Neither arrangement first named holds all 13 SRAMs. A core at most 299.24 um tall takes three upright SRAMs in a column (252 um), and a row of seven with 15 um channels needs 300.75 um against 297 um.
     - serious
     - A column holds three and a row of seven leaves 14.04 um channels. The plan weighs rows of seven and six below a 24 um north strip against five columns of three, three, two, three and two, with channels and strips set per outline.
     - ``make check-floorplan OUTLINE=square`` on each candidate's placement (rows-1 and columns-1), and the comparison in runs/square.rst: rows -25.8 ps against columns -68.3 ps at placement
   * - P2
     - Settings shared by both outlines move release 1.3's layout: a raised hold margin, another SRAM lead target or repair setting reruns its repairs and changes its 972 hold buffers, final DEF and views.
     - serious
     - Every tunable setting is in ``flow/wide/`` or ``flow/square/``, release 1.3's as released; the layout hooks keep the repair options by outline; an RTL change starts a new base for both.
     - ``make final OUTLINE=wide`` giving final DEF 1205bb58 after each change to the shared scripts (runs/square.rst, wide-check)
   * - P3
     - The draft limits differed from the 1.5 GHz grade's only in comments, so release 1.3's 371.79 x 247.86 um layout passed them, for example if the outline variable fell back to its default.
     - moderate
     - The locked limits bound width and height to 303.56 um and their difference to 0.27 um.
     - The sign-off's ``goals`` group on the square layout, and ``make square-goals-bad-input``, in which the square configuration fails its goals on release 1.3's layout (width 371.79 um, sides 123.93 um apart)
   * - P4
     - Release 1.3's spare grid, started from the core's south-west corner, leaves its last column 37 um from a 297 um core's east edge, and a cell at an edge up to 54.55 um from a group against reaches of 35 and 50 um.
     - moderate
     - The square grid is centred on its core with half-pitch sites along the pin edges, its reach is set before the final layout, and a cell beyond its region's reach less 5 um at the spares stage gets a group of its own. Release 1.3's grid stays as released.
     - ``make check-spares OUTLINE=square`` on the final layout: every region within its reach (control 16.1 of 25 um, stream 21.5 of 30 um)
   * - P5
     - CI with a second full layout would take about 60 minutes against the specification's aim of 30.
     - moderate
     - CI runs the function groups once, the square layout through the ``slack`` and ``routing`` groups and the wide one through placement and its early sign-off, each at 8 threads.
     - A timed CI run in a fresh clone, recorded in the README
   * - Q1
     - ``make equiv OUTLINE=square`` looked for the synthesis stages in the square's layout folder, which has none, so CI and the square's own checks stopped there and the square netlist had no own equivalence proof.
     - serious
     - The proof takes the stages from the one synthesis folder, and each outline keeps its own job folder.
     - ``make equiv OUTLINE=square`` and ``make equiv-bad-input OUTLINE=square`` on the final square layout
   * - Q2
     - The reset synchronizer closes ``pix_tready`` on the north edge and ``res_tvalid`` in the south-east corner, about 300 um apart; the plan's classes did not measure it (+12.3 ps on one trial layout, against +70.2 ps on release 1.3's).
     - moderate
     - ``make move-classes`` gains class 12, the reset synchronizer to the handshake outputs and the scan outputs, and the plan names it. No placement rule for it: the path keeps over +30 ps on the final layout.
     - ``make move-classes OUTLINE=square`` on the final layout, and the sign-off's ``slack`` group
   * - Q3
     - The clock-tree stage hung spare flops on the clock net of their nearest register, clock gates included, so a spare flop could sit on a gate's input net 88 to 194 ps ahead of the register mean, and the checks passed it.
     - moderate
     - Clock gates are no choice for a spare flop's leaf. The clock report fails at SS on a spare flop clocked outside its clock's register spread.
     - ``make clock-report OUTLINE=square`` and ``make clock-report-spare-bad-input`` (a spare flop moved onto a lane gate's input net), and ``make final OUTLINE=wide`` still giving 1205bb58
   * - Q4
     - CI stopped release 1.3's layout at placement and compared no digest, while commits edit the shared stage scripts, so a change from the clock tree on could move release 1.3's final DEF with CI passing.
     - moderate
     - CI builds release 1.3's layout to its final database and holds its placed and final DEF to committed digests (``make check-digests``).
     - ``make check-digests OUTLINE=wide`` and ``make check-digests-bad-input``; a trial at a placement density of 0.61 failed the check (runs/square.rst)
   * - Q5
     - The square targets of the floorplan check passed ``clk`` on the south edge under a frame bank, result pins under the frame banks, a pixel pin among the APB pins, and a north row flush with the core's edge.
     - moderate
     - The check holds the square layout to its rows, the 24 um north strip, ``clk`` and ``rst_n`` in the middle third of the band between the rows on the west edge, the result pins at the south row's free east end, and the pixel and APB pins to their halves of the north edge.
     - ``make check-floorplan-bad-input OUTLINE=square``, with those four faults beside the outline, pin, orientation and keep-out faults
   * - Q6
     - The ``scan_en`` tree met its bound of 64 loads a net only by chance: placement repair merged clusters of 32 into a net of 65 loads on one square layout.
     - moderate
     - The square outline builds the tree from clusters of 24.
     - ``make check-floorplan OUTLINE=square`` and ``make check-chains OUTLINE=square`` on the final layout
   * - Q7
     - CI of the square layout ran neither the SLVT check nor the clock report, while trial layouts broke the quarter of SLVT (25.9 to 29.6%) and one clock gate enable fell under the 50 ps floor.
     - moderate
     - ``ci-square`` runs ``check-slvt`` and ``clock-report``.
     - The timed CI run
   * - Q8
     - The clock report reads slew only at register pins; the ``clk`` port net reaches the SRAM branch's root buffer with 123 to 131 ps of slew at SS, as in release 1.3.
     - minor
     - None in this release: the sign-off's ``clocks`` and ``electrical`` groups pass, and the registers see at most the reported slew. Listed as an open point.
     - The sign-off's ``clocks`` and ``electrical`` groups
   * - Q9
     - The clk scan pins stand under the south row of SRAMs, so their port buffers and chain ends lie up to 400 um of wire away, and the functional mode keeps their 280 ps budget (+19.8 ps on a trial layout).
     - minor
     - None: the scan outputs keep over +70 ps on the final layout. ``make move-classes`` measures them (class 12).
     - ``make move-classes OUTLINE=square`` and the sign-off's ``slack`` group
   * - Q10
     - The plan's text disagreed with the records: the spare reach cited a layout that was not kept, the register bank was said to sit in the north strip, and the south edge's middle was said to lie under a depth bank.
     - minor
     - The text follows the measurements and the records are committed.
     - doc/floorplan.rst (Square derivative) and runs/square.rst
   * - U1
     - The README's first paragraph still gave the block at 1.41 GHz, and its list of documents named doc/release.rst as releases 1.2, 1.1 and 1.0.
     - minor
     - The README opens with release 1.4, both configurations and their clocks.
     - README
   * - U2
     - The register bank's unit bench read ``INT_STATUS`` bit 2 masked, so ``SOLVE_FAILED`` was checked by the block's bench alone.
     - moderate
     - The unit bench sends failed-solve records through the record crossing and checks the status bit, its edge, its enable, its clear and ``irq`` under ten named checks, with the mask removed.
     - ``make io-apb`` (seeds 1 to 4) and ``make apb-bench-bad-input``: 12 of 12 variants of the register bank each caught by their own check
   * - U3
     - The stream's spare reach was widened from 30 to 35 um after its check failed on release 1.3's final layout.
     - moderate
     - In the square outline each reach is set by the plan from the first routed layout's slack, before the final layout, and the stream keeps 30 um. Cells beyond a reach get a group of their own at the spares stage, and the stage names every site it skips and every group it adds.
     - ``make check-spares OUTLINE=square`` and the spares stage's log (runs/square.rst)
   * - U4
     - The hold margin of 5 ps covered release 1.3's flow-to-sign-off gap of 4.9 ps by 0.1 ps.
     - moderate
     - The gap is measured on the square layout; its own margin is raised only if the gap reaches it, and release 1.3's stays.
     - ``make hold-gap OUTLINE=square`` after the square's record run (runs/square.rst)
   * - W1
     - ``apb_prdata`` is combinational from the read select. Copying only registers' fan-in cones leaves the new read cases out, so a read of 0x130 returns 0, and copying the port's whole cone replaces a read mux of several hundred gates.
     - serious
     - The new registers sit in a module of their own (``crc_registers``, kept whole in synthesis), whose three outputs are the new read data, a read of 0x130 or 0x134 and the new ``irq`` term. The ECO copies their cones and adds each at the last stage: an ``OR2`` in front of each ``apb_prdata`` pin buffer and before ``irq``'s D input, and an inverter and ``AND2`` in front of ``apb_pslverr``'s. ``flow/eco_cones.py`` stops if a term reaches more than one output or new logic reaches a base cell other than through a term.
     - the patched bench's reads and writes of 0x130, 0x134 and bits 3 (``make crc-bench``), the sign-off's ``equiv`` and ``rtl`` groups on the ECO netlist, ``make crc-equiv``
   * - W2
     - The ``frozen`` table named only resized and moved cells, while the ECO removes fill, adds sinks and leaf buffers to the tree and reroutes the nets that gain loads.
     - serious
     - ``keep`` holds ports, pins, pin order, outline, placement and clock tree. ``except`` names the tree's added classes by the change's own names (``clkbuf_crc_*``, ``clknet_crc_*`` and the new flops), with a reason. The fill taken out and put back is not reported as a placement change.
     - the ``frozen`` group of ``tateyama_emu_square_crc`` and its figures (runs/crc.rst)
   * - W3
     - The result FIFO, packer and record sit behind clock gates. A CRC flop on one of their leaves would miss the beats sent while the gate is closed, and the scan flush would not see it.
     - moderate
     - New ``clk`` flops hang only on copies of free-running register leaves. The accepted-beat flop hangs on ``u_stream.out_valid``'s leaf by the ``res_tready`` pin buffer.
     - ``make crc-check-clock-leaves`` and its bad input (a new flop moved to a FIFO leaf), the patched bench's DMA stalls during the record beats, the sign-off's port skew item
   * - W4
     - The ECO adds about 250 flops, not 100, so one chain taking them grows 7%, and 100 sinks fill several leaves.
     - moderate
     - 340 flops from the synthesis of the patched copy (doc/flow.rst, section Result CRC ECO). Each chain takes what brings its clock's chains to one length or the next: longest 1,418 against 1,430. The flops go on 22 new leaves of at most 16 flops.
     - ``make check-chains OUTLINE=square_crc``, ``make scan-flush OUTLINE=square_crc``, the clock report
   * - W5
     - ``CRC_DONE`` sets bit 3 after every frame, so reads of ``INT_STATUS`` and ``INT_ENABLE``, reads of 0x130 and 0x134 and ``irq`` differ from the base.
     - minor
     - The trace comparison masks exactly those: bit 3 of ``apb_prdata`` on reads of 0x00C and 0x010, ``apb_prdata`` and ``apb_pslverr`` on reads of 0x130 and 0x134, and ``irq`` while ``INT_ENABLE`` bit 3 is 1, and compares every other output at every edge.
     - ``make crc-trace``, one of the result CRC layout's own checks: both designs replay the patched bench run's recorded inputs, and all 12 runs are equal under the masks (runs/crc.rst, crc-11). ``make crc-trace-bad-input``
   * - W6
     - The ``clk`` port net reaches the SRAM branch's root buffer with 123 to 131 ps of slew at SS, and the clock report reads only the registers.
     - minor
     - The clock report reads every pin of both trees at SS and FF in both modes on all three layouts and states the root's figure. The fix, a clock entry buffer by the ``clk`` pin, waits for the next layout of the base (doc/release.rst, section 1.5, open points).
     - ``make clock-report`` for each outline and ``make clock-report-slew-bad-input``
   * - X1
     - The accepted-beat flop takes ``res_tready`` with a minimum input delay of 0 from an early port leaf, so hold repair puts seven buffers ahead of it and leaves a few ps of setup in the flow's session.
     - serious
     - Kept as the specification of the change asks: a port register by the pin buffer, on the port stage's leaf, behind a tap so that ``res_tready``'s net gains one short branch. A beat derived two cycles late from the output stage's registers would take no load from ``res_tready`` and was weighed, but it is not the registered port that the change specifies. The sign-off times the path at each corner alone.
     - the sign-off's ``slack`` group at SS and FF in both modes (runs/crc.rst), ``make crc-check-clock-leaves``
   * - X2
     - Leaf copies hung on the base branches loaded one branch from 9 to 21 leaves and a ``pclk`` branch from 5 to 14, moving every base register below them, and the new ``pclk`` flops arrived far after the base's.
     - serious
     - On ``clk`` the leaf copies hang on a copy of their branch's buffer beside it, so each base net of the tree gains one load. ``make crc-check-clock-shift`` compares every base clock pin's arrival with release 1.4's at SS and FF and holds the new flops to their clock's base spread and the 25 ps skew bound.
     - ``make crc-check-clock-shift`` and its bad input, the clock report, the sign-off's ``clocks`` group
   * - X3
     - The routing stage reroutes every base net that gained a load (resets, scan enables, result port registers, APB inputs, clock nets), and repair may buffer them and re-drive their base loads.
     - moderate
     - Each base net that the change reads gains one tap beside its driver, which drives the change's loads. Repair holds every base cell and net and buffers new nets only. The routing stage notes the net of every base pin on a changed net before repair and stops if one moved; it stopped once on a trial before the taps, with 14 base pins re-driven. The base nets with a new tap are still rerouted whole, since the router takes a net as a whole.
     - the route stage's check (runs/crc.rst), the sign-off's ``slack`` group at each corner
   * - X4
     - The scan runs were ordered by distance alone, so neighbouring flops in a run sat on different leaves, and the worst shift hold was on such a link.
     - moderate
     - Each run is ordered leaf by leaf, nearest first from the flop it goes in front of.
     - the hold buffer report by class and the sign-off's shift mode hold
   * - X5
     - The sign-off's ``files.synth`` is the base netlist with the same change file applied as the layout, so a cone-copy error would be in both, and the direct proof against the patched RTL had no verdict after ten minutes.
     - moderate
     - ``make crc-equiv`` proves the layout's netlist equal to the changed netlist (``synth_crc.v``), and a separate synthesis of the patched copy equal to the patched RTL. Nothing formal ties the changed netlist to the patched RTL: the sign-off's ``rtl`` group compares them, with 1,595 of 70,739 compare points (the lanes' products) resting on random cycles. A direct proof against the patched RTL had no verdict after an hour. runs/crc.rst gives the outcomes and times.
     - ``make crc-equiv``, the sign-off's ``rtl`` group, and ``make crc-cones-bad-input`` for the cone copy's three stops
   * - X6
     - The ``frozen`` table had no ``except`` list, and the fill names of touched gaps fall outside the change's own names.
     - moderate
     - The first ``frozen`` run reported only the clock tree, with the new buffers and flops under the change's own names. The fill is put back by the final stage under its old names where gaps are unchanged, and the group does not report fill.
     - the ``frozen`` group (runs/crc.rst)
   * - X7
     - ``make check-floorplan OUTLINE=square_crc`` read the routed DEF, which the check refuses, and sized the base's netlist.
     - moderate
     - The check reads a copy of the ECO's routed database without its signal wires (``flow/crc_unrouted.tcl``) against the changed netlist.
     - ``make check-floorplan OUTLINE=square_crc``
   * - X8
     - The specification did not say to the cycle what a reset does to a CRC around its last beat or during its crossing.
     - moderate
     - A CRC is in flight from its last beat's acceptance until the ``pclk`` edge that loads it, and one in flight at a reset either arrives whole or not at all (Tateyama-EMU interface, section Result CRC). Software must not count on one ``CRC_DONE`` for each ``FRAME_DONE`` around a reset.
     - the patched bench's reset runs with a whole-or-none checker (``make crc-bench``)
   * - X9
     - A finished CRC that waits behind a busy crossing is dropped at the next frame's first beat, not kept until it crosses.
     - minor
     - The specification now states the rule as built, and that with ``pclk`` at 1 MHz or faster every CRC crosses.
     - the CRC unit bench's drop case (``make crc-unit``)
   * - X10
     - "The timing of every port stays as in release 1.4" is not so: ``res_tready`` and the result port registers gain a tap, every ``apb_prdata`` bit an ``OR2``.
     - moderate
     - The specification says every port keeps its budget, and the integration notes give the changed layout's figures.
     - ``make check-views OUTLINE=square_crc``, the sign-off's ``rebuilt`` group
   * - X11
     - The masks of the trace comparison must cover ``apb_pslverr`` on reads of 0x130 and 0x134, and masking ``irq`` while enable bit 3 is 1 stops checking the base interrupt then.
     - minor
     - ``apb_pslverr`` of those reads is masked with their read data. ``irq`` is masked exactly as design review W5 states, and the patched bench checks ``irq`` against the model at every edge.
     - ``make crc-trace``, ``make crc-trace-bad-input``
   * - X12
     - The patch held only RTL when the plan was reviewed, and several checks had no bad input.
     - moderate
     - The model, the bench and the unit bench were added, each new check with a bad input.
     - ``make crc-bench``, ``make crc-unit``, ``make crc-bench-bad-input`` and the bad inputs named in runs/crc.rst
   * - X13
     - ``crc_taken`` makes a one-cycle round trip from the CRC unit by the result port to the crossing by the register bank and back.
     - minor
     - Left as built: the path meets timing after repair. Registering the take would add a cycle and a case where the remainder changes under a pending take.
     - the sign-off's ``slack`` group
   * - X14
     - CI does not run the ECO, and its 30 minute aim is at risk.
     - minor
     - CI runs the ECO's stages through its ``frozen``, ``slack`` and ``routing`` groups, timed in a fresh clone (README).
     - a timed CI run (runs/crc.rst)
