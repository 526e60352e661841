Design review
=============

This table holds the findings of the plan's design review, R1 to R10, and cases S1 to S3 from a second reading of the plan. Each finding is a concrete case that breaks the plan. Each row gives the failing case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test=`` value (doc/verification.rst), own make targets by their name.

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
