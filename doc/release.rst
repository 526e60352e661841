Tateyama-EMU releases
=====================

Tateyama-EMU is handed to chip integration as one flat hard macro in ASAP7. Release 1.5 (commit 61cbcb3) adds the result CRC to the square layout as a change of its released database, under ``signoff/tateyama_emu_square_crc.toml``, beside both layouts of release 1.4. Release 1.4 (commit 90c36b4) adds the square derivative, the same block at the same grade in a square die under ``signoff/tateyama_emu_square.toml``, beside release 1.3's layout. Release 1.3 (commit d09a733) is the 1.5 GHz speed grade, signed off with ``clk`` at 667 ps and ``pclk`` at 100 MHz under ``signoff/tateyama_emu_1500.toml``, with release 1.2's function in the RTL. Release 1.2 (commit d4231f3) is the 1.41 GHz grade, signed off at 709 ps; release 1.1 (commit e7b1cd8) and release 1.0 (commit 6d41294) came before it. An older release's own checkout no longer passes the sign-off's ``lock`` group, which compares it with the limits and testbench locked today.

Release 1.5
-----------

Release 1.5 adds a CRC-32 of each frame's result stream, readable over APB, for the second flight SoC, which checks every result map that its DMA writes (Tateyama-EMU interface, section Result CRC). That SoC integrates the square layout, so the change is made on release 1.4's square database: the RTL, model and bench changes are one patch, ``eco/crc.patch``, applied to a copy of the sources, and a scripted stage adds the change's cells to a copy of the square's final layout with every cell of it in place (Tateyama-EMU layout flow, section Result CRC ECO). Release 1.3's wide layout and release 1.4's square layout stay as released, and the main line still builds both final DEFs byte for byte.

What changed
~~~~~~~~~~~~

- ``CRC_FRAME`` (0x130), ``CRC_VALUE`` (0x134) and ``CRC_DONE`` (bit 3 of ``INT_STATUS`` and ``INT_ENABLE``) in the configuration ``tateyama_emu_square_crc`` only. The other two configurations read them as before.
- ``OUTLINE=square_crc`` builds the change from the square's final database: the patched copy's synthesis and cones, the cells placed by their connections behind taps of the base nets they read, the new flops on copies of free-running leaves and branches and spread over the chains, the changed nets routed and repaired alone. Its own checks are those of the square layout on the changed database, the clock leaves of the new flops, the clock arrival of every base register against release 1.4's, the proof in two steps against the patched RTL, and, since 2cab2b6, the trace comparison of the patched RTL's ports with the base's under one recorded stimulus.
- The clock report reads every pin of both trees at SS and FF in both modes on all three layouts and states the root's slew. The square's packer region is derived from the south row by query, with the same result.
- CI's square lane holds the square layout to release 1.4's DEFs and runs the change through its ``frozen``, ``slack`` and ``routing`` groups. CI passed in 27.0 minutes in a fresh clone (ci-3).

The base and the change
~~~~~~~~~~~~~~~~~~~~~~~

The square layout's figures are those of signoff-12 (runs/square.rst), the change's those of signoff-13, its record run, and of its own checks (runs/crc.rst).

================================ ======================== ============================ ===================
figure                           square (signoff-12)      result CRC (signoff-13)      target of 1.5
================================ ======================== ============================ ===================
configuration                    tateyama_emu_square      tateyama_emu_square_crc      SIGNOFF PASS with
                                                                                       ``frozen``
die, pins, placement and tree    --                       release 1.4's, kept by       unchanged
                                                          ``frozen``
cells added, removed, resized,   --                       2,082, 0, 0, 0               stated
moved
nets rerouted                    --                       4,133                        stated
new flops and chains             --                       340 flops, longest chain     <= 1,430
                                                          1,418
setup, every corner and mode     +12.2 ps (func, SS)      +12.4 ps (func, SS)          >= 0
hold, every corner and mode      +4.5 ps (FF)             +4.3 ps (FF)                 >= 0
accumulator loops, one cycle     +35.1 ps                 +35.0 ps                     >= 0
frame latency                    125,497 cycles           125,497 cycles               unchanged
SLVT share                       21.7%                    21.4%                        <= 25%
power at the workload (estimate) 142.05 mW                142.90 mW                    <= 150 mW
static IR drop (estimate)        1.14%, 1.16%             1.14%, 1.16%                 <= 3% a rail
hold buffers                     1,137                    1,161                        <= 2,000
clock slew at the registers, SS  40.1 ps                  48.6 ps                      <= 66.7 ps
``clk`` root slew, SS            129.3 ps                 129.3 ps                     stated
``pclk`` insertion, SS mean      199.8 ps                 204.5 ps (new flops to       --
and max                          and 205.7 ps             252.5 ps)
signal wire                      1,282,290 um             1,324,975 um (+3.3%)         stated
DRC, LVS                         clean on five draws,     clean on one draw, 193 of    clean
                                 46.5% of the die read;   961 windows (20.1%) read;
                                 LVS traced               LVS traced
================================ ======================== ============================ ===================

Sign-off
~~~~~~~~

signoff-13 is ``make signoff-outline OUTLINE=square_crc SIGNOFF_FLAGS=--record`` on the change's layout (final DEF 0742ad74), whose figures are in ``signoff.csv`` (runs/signoff.rst). The release run release-6 is ``make release`` in a fresh clone of 61cbcb3, the release commit: ``SIGNOFF PASS tateyama_emu_1500: 30 passed``, ``SIGNOFF PASS tateyama_emu_square: 30 passed`` and ``SIGNOFF PASS tateyama_emu_square_crc: 31 passed`` under the release bars, every own check of the three layouts passed, the same final DEFs (1205bb58, 07d390e6 and 0742ad74), 114.5 minutes (runs/signoff.rst). The unit bench, the trace comparison and the bench's bad inputs of the change landed after the release commit on the same patch (895eea4): ``make crc-unit`` passes, ``make crc-trace`` equals the base in 12 of 12 runs, with both designs driven by the patched bench run's recorded inputs, and has joined the change's own checks (runs/crc.rst, crc-11), and ``make crc-bench-bad-input`` catches 16 of 16 faults.

Open points
~~~~~~~~~~~

- The ``clk`` port's net reaches the SRAM branch's root buffer with 129.3 ps of slew at SS on both square layouts and 131.7 ps on the wide one, twice the registers' 66.7 ps (design review W6, Q8). The fix, a clock entry buffer by the ``clk`` pin, changes the base layers and waits for the next layout of the base, which lays out both outlines again.
- The 101 new ``pclk`` flops arrive up to 46.8 ps after the latest ``pclk`` register of the square layout at SS (39.5 ps at FF). They lie between the CRC unit and the APB pins, away from the ``pclk`` tree's branches, and no arrangement of the leaf copies tried brought them within the 25 ps skew bound (runs/crc.rst, crc-6 to crc-9). ``pclk`` runs at 10 ns and their paths are timed and repaired for hold; ``make crc-check-clock-shift`` states their arrival and bounds only the ``clk`` flops'.
- The base's clock pins move by up to 8.2 ps at SS and 4.6 ps at FF under the change, from the branch copies' loads on four nets of the tree; the own check allows 10 ps, and the sign-off times every path.
- The accepted-beat register takes ``res_tready`` as the change asks, behind seven hold buffers (its minimum input delay is 0), with 1.6 ps of setup in the flow's own timing and a pass in the sign-off's at every corner (design review X1).
- The proof against the patched RTL is made in two steps (the layout's netlist against the changed netlist, and the patched synthesis against the patched RTL); a direct proof had only the base synthesis's hints and left the lanes' products undecided after an hour. The sign-off's ``rtl`` group compares the layout's netlist with the patched RTL and settles the same products by random runs (design review X5).
- The router rerouted 4,133 nets, more than the 2,231 that the change touched, since it moves neighbours of the nets it routes.
- The bench reads each CRC within 4 ``clk`` and 4 ``pclk`` cycles of its last beat, a tighter bound than the 6 ``clk`` cycles of the specification, and the RTL meets it. A CRC arriving after ``presetn`` was never seen, since the RTL drops every one in flight there (doc/verification.rst).
- The specification's rules for a CRC in flight at a reset and for a waiting CRC were rewritten after the review to what the RTL does (design review X8, X9).

Release 1.4
-----------

Release 1.4 adds the square derivative of release 1.3 for a second flight SoC, whose slot is square, with the scaler to the north and the DMA's port to the south. It lays out release 1.3's RTL and synthesized netlist, unchanged, in a square die under its own configuration, ``signoff/tateyama_emu_square.toml``, and keeps release 1.3's layout building byte for byte on the main line under ``signoff/tateyama_emu_1500.toml``. Both layouts carry the macro name ``tateyama_emu``, since each SoC takes one of them. The floorplan is in doc/floorplan.rst (Square derivative) and the flow's changes in doc/flow.rst (Two outlines).

What changed
~~~~~~~~~~~~

- ``OUTLINE`` chooses the layout: ``wide`` (release 1.3's) or ``square``. Both read one synthesized netlist, and each has its own build folder, checks, views and sign-off configuration. Every setting that a layout may tune is kept in ``flow/wide/`` or ``flow/square/``, release 1.3's as released. ``make signoff``, ``make release`` and ``make flow`` build both.
- The square die is 303.48 x 303.48 um (92,100 um2), with the pixel stream, APB, ``pclk``, ``presetn`` and ``irq`` on the north edge, the result stream on the south edge at the south row's free east end, ``clk`` and ``rst_n`` on the west edge between the SRAM rows, and the scan pins on the south edge (``scan_in[15]`` and ``scan_out[15]`` north). The SRAMs stand in a north row of seven below a 24 um strip and a south row of six, with 14.04 um channels.
- The square layout's own settings, each from a run (runs/square.rst): placement density 0.7, the result packer held by its pins during global placement, scan flops that repair may size, SLVT given back after the tree and at global route, a ``scan_en`` tree of clusters of 24, and a spare grid centred on the core with half-pitch sites along the pin edges and a group for any cell beyond its region's reach.
- Shared by both outlines, with release 1.3's layout unchanged: a spare flop never hangs on a clock gate's input net, and the spares stage names every site it skips.
- New own checks: the floorplan check's square targets with eight faults (``check-floorplan-bad-input``), the clock report's spare flop item (``clock-report-spare-bad-input``), ``make check-digests`` on release 1.3's placed and final DEF, ``make square-goals-bad-input``, ``make move-classes`` (path classes that the floorplan moves), and the register bank's unit bench on ``SOLVE_FAILED`` (``make apb-bench-bad-input``).
- CI runs the function groups once, the square layout to its ``routing`` and ``slack`` groups, and release 1.3's layout to its final database, which must equal release 1.3's.

The two outlines
~~~~~~~~~~~~~~~~

Release 1.3's figures are those of signoff-10 (runs/signoff.rst), the square's those of signoff-12, the record run of the square layout, and of its own checks (runs/square.rst).

================================ ======================== ======================== ===================
figure                           release 1.3 (signoff-10) square (signoff-12)      target of 1.4
================================ ======================== ======================== ===================
configuration                    tateyama_emu_1500        tateyama_emu_square      SIGNOFF PASS both,
                                                                                   release bars
die                              371.79 x 247.86 um,      303.48 x 303.48 um,      square within a
                                 92,151.9 um2             92,100.1 um2             row, <= 92,152 um2
pins                             pixel, APB, ``irq``      pixel, APB, ``pclk``,
                                 west; result east        ``presetn``, ``irq``
                                                          north; result south
SRAMs                            rows of 7 and 6, 21.11   rows of 7 and 6, 14.04
                                 um channels, 40 um west  um channels, 24 um north
                                 strip                    strip
``clk`` period                   667 ps                   667 ps                   667 ps
setup, every corner and mode     +6.9 ps (func, SS)       +12.2 ps (func, SS)      >= 0
hold, every corner and mode      +3.6 ps (func, FF)       +4.5 ps (FF)             >= 0
accumulator loops, one cycle     +30.7 ps                 +35.1 ps                 >= 0
frame latency                    125,497 cycles           125,497 cycles           <= 141,000 cycles
SLVT share                       15.7%                    21.7%                    <= 25%
power at the workload (estimate) 141.1 mW                 142.05 mW                <= 150 mW
static IR drop (estimate)        1.58%, 1.24%             1.14%, 1.16%             <= 3% per rail
hold buffers                     972                      1,137                    <= 2,000
clock slew at the registers, SS  45.1 ps                  40.1 ps                  <= 66.7 ps
clock insertion, SS mean of the  390.2 ps                 405.1 ps                 --
registers (clock report)
SRAM lead, SS and FF             140.2 to 154.4 ps,       148.3 to 175.8 ps,       >= 63 ps at FF
                                 71.0 to 85.7 ps          75.5 to 99.7 ps
M7 free of the block's wires     51.6%                    55.3%                    a third
spare cells                      115 groups, 1.0%         147 groups, 256.7 um2    1% to 2%
                                                          (1.3%)
signal wire                      1,258,597 um             1,282,290 um (+1.9%)     stated
synthesized cells                122,126                  122,126                  --
coverage, lines and branches     99.89%, 99.85%           99.89%, 99.85%           >= 90%
mutants, all and control         96.7%, 90%               96.7%, 90%               85%, 70%
================================ ======================== ======================== ===================

The square layout's wire runs north to south where release 1.3's ran west to east along its rows, and its vertical layers carry 108,284 um more (runs/square.rst, Wire length).

Sign-off
~~~~~~~~

signoff-12 is ``make signoff-outline OUTLINE=square SIGNOFF_FLAGS=--record`` on the square layout: ``SIGNOFF PASS tateyama_emu_square: 29 passed``, goals 7 of 7, and every own check passed (runs/square.rst). The release run release-5 is ``make release`` in a fresh clone of 90c36b4, the release commit: ``SIGNOFF PASS tateyama_emu_1500: 30 passed`` and ``SIGNOFF PASS tateyama_emu_square: 30 passed`` under the release bars, ``record`` 16 of 16 against signoff-10 and 17 of 17 against signoff-12, every own check of both layouts passed, the same final DEFs (1205bb58 and 07d390e6), 60.0 minutes. The DRC deck read the square layout in signoff-12's draw and four more (seeds 2 to 5), 46.5% of the die, and every draw passed (runs/signoff.rst, DRC windows).

Open points
~~~~~~~~~~~

- CI with both layouts took 33.3 minutes on f0bdcf9 (ci-1), over the specification's aim of 30. The wide layout now runs beside the square one and the square lane leaves out its early sign-off, and CI of the release commit passed in 23.8 minutes (ci-2). The sign-off's layout groups on the square layout take about 18 minutes of it, so the margin to the aim is small.
- ``res_tready`` keeps +12.9 ps into the square's output stage on the flow's extraction, against +23.7 ps on release 1.3's: the output stage's clock arrives about 55 ps before the mean that the input delay counts from. No spare gate fits on these paths at any distance.
- The square layout's SRAM lead is 75.5 to 99.7 ps at FF against the 63 ps needed, more than release 1.3's, which costs hold on the SRAM read data; it has 1,137 hold buffers.
- The clock report reads slew at the register pins only. The ``clk`` port's net reaches the SRAM branch's root buffer with 123 to 131 ps of slew at SS, as in release 1.3 (review finding Q8).
- The clk scan pins stand under the south row of SRAMs, with chain ends up to 400 um of wire away; the scan outputs keep +72.6 ps in the functional mode (Q9).
- The reset synchronizer of ``clk`` closes ``pix_tready`` and ``res_tvalid`` from between the two edges; no placement rule holds it, and the paths keep +49.1 ps on the final layout (Q2).
- The square layout's repair settings (placement density 0.7, sized scan flops, SLVT given back, ``scan_en`` clusters of 24, spare fill) are not applied to release 1.3's layout, which stays as released.
- The DRC map places 3 of the 965 windows of the square's draws on a neighbouring cell, by the rule in ``flow/drc_windows.py``; release 1.3's map was made before that rule.
- signoff-11's own checks ran while the next layout was built in the same folder, and are not a record; signoff-12's are.
- The register bank bench's same-edge check reads every second edge, so a one-edge slip of ``SOLVE_FAILED`` is caught in about 84% of its tries in one run.
- The open points of release 1.3 stand, but for the register bank bench's masked bit and the stream's widened reach, which release 1.4 settles for the square layout (U2, U3); release 1.3's own layout keeps its 35 um stream reach.

Release 1.3
-----------

Release 1.3 closes the block at the 1.5 GHz grade, ``clk`` at 667 ps at SS, 0.63 V, 100 C, with the OCV, uncertainties, corners, modes, outline, pins and layers of release 1.2, from the RTL up (Tateyama-EMU plan, section Timing). It is a new base layer: release 1.2's ``SOLVE_FAILED`` change is folded into rtl/, model/ and tb/, and the bench is release 1.2's, locked. No RTL change was needed for timing, so every unit keeps its cycle timing and the outputs equal those of the fold commit at every edge (``make port-trace``).

What changed
~~~~~~~~~~~~

- The RTL, model and bench of release 1.2's change, applied without edits; release 1.2's patches, mapping script, change configuration and routing stages stay at d4231f3 (Tateyama-EMU layout flow, section Functional ECO).
- ``constraints/period.sdc``: ``clk`` at 667 ps; the crossing and ``rst_n`` bounds follow it, and the ``clk`` scan ports keep the configuration's 280 ps. design.json and the bench targets run at 0.667 ns, and the unit benches at 667 ps.
- The flow runs at 667 ps from synthesis on. The global-route and routed repairs end with an SLVT pass on the paths that still fail, as the placement and clock-tree repairs did (runs/timing_1500.rst).
- The stream's spare reach is 35 um, derived from the 667 ps layout's slack; 115 spare groups were placed (118 in release 1.2).
- New own checks: ``make check-slvt`` (the SLVT share of the final layout), the clock report's gate enable floor of 50 ps at SS, ``make port-trace-shift-bad-input``, ``make bench-faults`` and ``make vectors-check-bad-input`` (the failed-solve bad inputs on the RTL), ``make equiv-copy-bad-input``, ``make slack-classes``. The clock slew limit is a tenth of the period, 66.7 ps.
- The hand-off views are of the 667 ps layout; their models give the new clock-to-output and setup figures.

Before and after
~~~~~~~~~~~~~~~~

Release 1.3's figures are those of signoff-10, the record run of grade-3, and of its own checks (runs/signoff.rst).

================================ ======================== ======================== ===================
figure                           release 1.2 (signoff-9)  release 1.3 (signoff-10) target of 1.3
================================ ======================== ======================== ===================
``clk`` period                   709 ps                   667 ps                   667 ps
sign-off                         SIGNOFF PASS, 30 groups  SIGNOFF PASS, 29 groups, SIGNOFF PASS,
                                 (with frozen)            tateyama_emu_1500        release bars
function                         1.1's plus SOLVE_FAILED  1.2's, from rtl/; bench  the locked bench at
                                 (ECO)                    16 of 16 at 667 ps       667 ps
setup, every corner and mode     +14.2 ps (func, SS)      +6.9 ps (func, SS)       >= 0
hold, every corner and mode      +1.9 ps (FF)             +3.6 ps (func, FF)       >= 0
accumulator loops, one cycle,    +45.8 ps                 +30.7 ps                 >= 0
no exception
depth read to write-back         26 cycles                26 cycles, asserted      <= 26 cycles
frame latency                    125,497 cycles (89.0 us) 125,497 cycles (83.7 us) <= 141,000 cycles
SLVT share                       8.5%                     15.7%                    <= 25%
power at the workload (estimate) 132.5 mW                 141.1 mW                 <= 150 mW
static IR drop (estimate)        1.57%, 0.92%             1.58%, 1.24%, at 6.4 mW  <= 3% per rail
                                                          a SRAM
hold buffers                     1,068                    972                      <= 2,000
clock slew at the registers, SS  within 70.9 ps           45.1 ps, within 66.7 ps  <= 66.7 ps
clock insertion at the           394.7 ps                 390.2 ps                 --
registers, SS mean
SRAM lead, SS and FF             141.2 to 157.4 ps,       140.2 to 154.4 ps,       >= 63 ps at FF
                                 71.8 to 88.0 ps          71.0 to 85.7 ps
outline, pins, layers, M7 third  met                      met; 51.6% of M7 free    1.2's frozen outline
spare cells                      118 groups, 1.0%         115 groups, 210.0 um2    1% to 2%
                                                          (1.0%)
cells at the end, without fill,  138,096                  139,387 placed           --
decap and taps
coverage, lines and branches     99.89%, 99.85%           99.89%, 99.85%           >= 90%
mutants, all and control         96.7%, 90%               96.7%, 90%               85%, 70%
================================ ======================== ======================== ===================

Sign-off
~~~~~~~~

signoff-10 is ``make signoff SIGNOFF_FLAGS=--record`` on grade-3: ``SIGNOFF PASS tateyama_emu_1500: 29 passed``, goals 3 of 3, and every own check passed after the stream's spare reach was derived again (runs/signoff.rst). The release run release-4 is ``make release`` in a fresh clone of d09a733, the release commit: ``SIGNOFF PASS tateyama_emu_1500: 30 passed`` under the release bars, ``record`` 16 of 16 against signoff-10, every own check passed, the same final DEF (1205bb58), 37.9 minutes. The DRC deck read the layout in signoff-10's draw and four more (seeds 2 to 5), 46.0% of the die, and every draw passed; the rest lies mostly over the SRAMs, which the deck takes as black boxes (runs/signoff.rst, DRC windows).

Open points
~~~~~~~~~~~

- The fold commit (77e335f) does not close at 709 ps. Its CI passed every function group and layout check but the sign-off's ``slack`` group (-47.6 ps at SS): the folded RTL synthesized at 709 ps builds another datapath (120,586 cells), and that commit's flow lost SLVT in the clock-tree repair (runs/timing_1500.rst, fold-709). Release 1.2 at d4231f3 is the 1.41 GHz grade; no layout of the folded RTL at 709 ps is signed off.
- Hold margin. The flow-to-sign-off hold gap on this layout is 4.9 ps at worst against the 5 ps margin; the sign-off's hold is +3.6 ps.
- Hold buffers vary with the repair's choices: a trial that traded more area for slack ended with 2,247 (grade-2). The count is recorded by class, load and unit in every run.
- The register bank's unit bench reads ``INT_STATUS`` bit 2 masked; ``SOLVE_FAILED`` is checked by the block's bench alone.
- The stream's spare reach was widened to 35 um after the check failed on the final layout; the cells beyond 30 um are on port paths where no spare gate fits at any distance.
- The ordered-stream port trace comparison that an added stage would need was not built, since no stage was added.
- The open points of release 1.2 below stand, except those of the change's own flow, which stay with d4231f3.

Release 1.2
-----------

Release 1.2 adds one function, the ``SOLVE_FAILED`` interrupt (interface specification, section Registers), as a change in metal only on spare cells that release 1.2's base layout carries. The RTL, the testbench and the model of release 1.1 are unchanged in rtl/, tb/ and model/. The change lives in eco/ as patches to a copy of them and as the mapping onto the spares, and it has a sign-off configuration of its own. ``make release`` builds the base and the change from a clean checkout and signs off both. The hand-off is the changed layout.

What changed
~~~~~~~~~~~~

- Spare cells: 118 groups in 210.6 um2, 60 of them with two scan flops of their clock (Tateyama-EMU floorplan and clocking, section Spare cells). They are fixed, tied and checked on the final database by ``make check-spares``.
- The SRAM lead target drops from 155 to 145 ps at SS, reached with slower buffer sizes where a whole delay buffer would overshoot. The clock tree is built without the spare flops, which then join their nearest free-running register's leaf (runs/spares.rst).
- ``INT_STATUS`` and ``INT_ENABLE`` bit 2 ``SOLVE_FAILED``, in 32 spare gates and two spare flops, with 68 nets rerouted alone while every other wire stood (Tateyama-EMU layout flow, section Functional ECO, and runs/eco.rst).
- The clock report holds the clock slew at the registers to 70.9 ps.
- New checks: ``make check-spares``, ``make eco-bench`` and ``eco-bench-bad-input``, ``make eco-trace``, ``make eco-check-rerouted``, ``make eco-check-clock``, ``make eco-equiv`` with their bad inputs, and ``make hold-gap``.

The timing models change on the paths of ``apb_prdata`` and ``irq`` (interface specification, section Integration notes). The pins, the outline and the limits are release 1.1's.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2's figures are those of signoff-9, the record run of the changed layout, and of signoff-8 for the base, and the release run release-3 repeated them (runs/signoff.rst).

================================ ======================= ======================== ======================== ===================
figure                           release 1.1             release 1.2 base         release 1.2              target of 1.2
================================ ======================= ======================== ======================== ===================
sign-off                         SIGNOFF PASS, 29 groups SIGNOFF PASS, 29 groups  SIGNOFF PASS, 30 groups, SIGNOFF PASS,
                                                                                  with frozen              release bars
function                         1.0's, cycle for cycle  1.1's (rtl/ unchanged;   1.1's plus SOLVE_FAILED; nothing else
                                                         equiv, rtl, gatesim)     no other output differs
cells added, removed, moved      --                      --                       0, 0, 0, 0               0
or resized by the change
nets rerouted by the change      --                      --                       68, the touched nets     the touched nets
power at the workload (estimate) 133.3 mW                132.5 mW                 132.5 mW                 <= 140 mW
hold buffers                     1,563                   1,068                    1,068                    <= 2,000; none
                                                                                                           added by the change
spare cells                      none                    118 groups, 2,006 cells, 34 in use in 12 groups,  1% to 2%
                                                         210.6 um2 (1.0%)         the rest tied
cells at the end, without fill,  136,944                 138,096                  138,096
decap and taps
registers                        21,997                  21,997                   21,999
setup at 709 ps, every corner    +13.3 ps (func, SS)     +14.2 ps (func, SS)      +14.2 ps (func, SS)      >= 0
and mode
hold, every corner and mode      +4.3 ps (SS)            +1.9 ps (FF)             +1.9 ps (FF)             >= 0
accumulator loops at SS, no      +46.2 ps                +45.8 ps                 +45.8 ps                 one cycle
exception
SLVT share                       9.2%                    8.5%                     8.5%                     <= 25%
M7 tracks free of the block's    53.6%                   54.5%                    54.5%                    one third
wires
static IR drop, VDD and VSS      1.57%, 1.02%            1.57%, 0.92%             1.57%, 0.92%             <= 3%
(estimate)
clock insertion at the           401.1 ps                394.7 ps                 394.7 ps (within 0.2 ps
registers, SS mean (clock                                                         of the base at every
report)                                                                           corner)
frame latency                    125,497 cycles          125,497 cycles           125,497 cycles           <= 141,000
coverage, lines and branches     99.89%, 99.85%          99.89%, 99.85%           99.89%, 99.85% of the    >= 90%
                                                                                  patched copy
mutants, all and control         96.7%, 90%              96.7%, 90%               96.7%, 90% of the        85%, 70%
                                                                                  patched copy
goals                            3 of 3                  3 of 3                   9 of 9
================================ ======================= ======================== ======================== ===================

Sign-off
~~~~~~~~

signoff-8 is ``make signoff-run SIGNOFF_FLAGS=--record`` on the base layout: ``SIGNOFF PASS tateyama_emu: 29 passed``, goals 3 of 3. signoff-9 is ``make eco-signoff-run SIGNOFF_FLAGS=--record`` on the changed layout: ``SIGNOFF PASS tateyama_emu_eco: 30 passed``, with ``frozen`` (11 of 11: no cell added, removed, moved or resized, 68 nets rerouted, the base layers, ports, pins, outline and clock tree unchanged, M8, M9, V7 and V8 untouched) and goals 9 of 9. Every own check of both layouts passed after them (runs/reports/signoff_8.txt and signoff_9.txt). Both wrote their figures to runs/signoff.csv. The release run, release-3, is ``make release`` in a fresh clone of the release commit d4231f3 with an empty build folder: both configurations ended in ``SIGNOFF PASS`` under the release bars (30 and 31 groups, ``record`` 16 of 16 each) after 57.0 minutes, every own check of both layouts passed, and both layouts came out byte for byte those of signoff-8 and signoff-9 (runs/signoff.rst, section release-3).

Open points
~~~~~~~~~~~

These stay open in release 1.2. None is a miss against a limit of the specification or a target of the release, and ``signoff/pending`` is empty.

- Hold buffers. The count moves by hundreds between layouts that differ by a few cells: the six base layouts with spares ended between 1,068 and 4,339 (runs/spares.rst), and only the released one meets 2,000. A later change of the base can miss the bound again.
- Hold margin. The 5 ps margin covers the measured gap of the 1.2 base, 4.5 ps, by 0.5 ps. The worst hold end is now a warp product at FF, at +1.9 ps on the sign-off.
- The change's reference netlist is the base's synthesized netlist with the change made by the same script, not a new synthesis of the patched RTL. A synthesis of the patched copy rebuilt the datapath, and against it the sign-off's ``equiv`` left 22 registers of the warp's products undecided. The changed netlist is held to the patched RTL by the sign-off's ``rtl`` group, whose points in the changed logic are all proved, and whose 1,560 undecided datapath points rest on random runs as the base's 1,552 do.
- Spare flops. Inside the box of the ``pclk`` flops every spare flop is a ``pclk`` flop, so a ``clk`` register there is served from a group beside the box, up to about 50 um away. The lanes and the gated register groups have no spare flops of their own: a fix there needs a hold multiplexer on the group's enable (review findings E4 and E5).
- The bench's same-cycle check rests on the record's arrival edge repeating between tries, a clear of bit 2 with a good record in the same cycle is not run, and ``irq`` is masked in every cycle of the trace comparison (Tateyama-EMU verification, section Release 1.2 checks).
- Mutants of the patched copy are the sign-off's draw: 29 of 30 and 18 of 20, with no mutant in the new logic. The eight bad inputs of ``make eco-bench-bad-input`` stand for it there.
- The open points of release 1.1 below stand, except the remaining hold buffers.

Release 1.1
-----------

Release 1.1 has the function of release 1.0, cycle for cycle, in the same frozen outline, pins and limits, at lower power and with fewer cells. A clean checkout of the release commit rebuilds everything with ``make release``, as for 1.0.

What changed
~~~~~~~~~~~~

- Ten clock gates on the register groups that work in only part of a frame: the ingest pyramid, the frame write copies, the solver, the result FIFO, packer, record and record arithmetic, and the register bank's held words on ``clk`` (Tateyama-EMU plan, section Clocking). Each enable is the OR of every condition that changes a flop of its group, and each gate has an RTL hold assertion. The port stages of ingest and of the result stream stay on the free clock.
- The scan chains are stitched again after the clock tree, so that neighbours share a clock net, with the ports, lengths and end rule of 1.0. ``make check-chains`` holds the final database to them.
- Hold is repaired to a margin of 5 ps, derived from the measured drift and the gap to the sign-off (Tateyama-EMU flow, section Hold margin), in place of 10 ps, and the routed ECO repairs up to the margin. ``make final`` counts the hold buffers by class.
- The power target of at most 140 mW at the workload is a goal of the project's configuration.
- New checks: ``make gates-bad-input``, ``make port-trace``, ``make gate-duty``, ``make unit-malformed-clear`` and the ``solver_idle_clear`` unit run (Tateyama-EMU verification).

The interface, the registers, the timing models' pins and the integration notes' port budgets are unchanged. The clock insertion delays and the power changed (interface specification, section Integration notes).

Before and after
~~~~~~~~~~~~~~~~

Release 1.1's figures are those of signoff-7, the record run of the release layout, and the release run release-2 repeated each of them (runs/signoff.rst).

=========================================== ===================== ===================== ===================
figure                                      release 1.0           release 1.1           target of 1.1
=========================================== ===================== ===================== ===================
power at the workload (estimate)            155.3 mW              133.3 mW              <= 140 mW
of it: SRAMs                                87.2 mW               87.2 mW
hold buffers                                6,868                 1,563                 <= 2,000
cells at the end, without fill, decap and   141,778               136,944               fewer
taps
synthesized cells                           121,737               122,113
registers                                   21,991                21,997
clock gates                                 14                    24
frame latency, outputs                      125,497 cycles,       125,497 cycles,       unchanged
                                            bit-exact             bit-exact, every
                                                                  output equal at every
                                                                  edge in nine runs
setup at 709 ps, every corner and mode      +9.0 ps (func, SS)    +13.3 ps (func, SS)   >= 0
hold, every corner and mode                 +8.3 ps (FF)          +4.3 ps (SS)          >= 0
accumulator loops at SS, no exception       +44.2 ps              +46.2 ps              one cycle
SLVT share                                  7.9%                  9.2%                  <= 25%
static IR drop, VDD and VSS (estimate)      2.29%, 1.24%          1.57%, 1.02%          <= 3%
clock insertion at the registers, SS mean   393.7 ps              401.1 ps
(clock report)
coverage, lines and branches                99.77%, 99.69%        99.89%, 99.85%        >= 90%
mutants, all and control                    96.7%, 80%            96.7%, 90%            85%, 70%
goals                                       2 of 2                3 of 3
=========================================== ===================== ===================== ===================

Sign-off
~~~~~~~~

The release run, release-2, is ``make release`` in a fresh clone of the release commit e7b1cd8 with an empty build folder. It ended in ``SIGNOFF PASS tateyama_emu: 30 passed; not applicable: frozen, antenna, levels, faults`` under the release bars after 40.7 minutes, and every own check passed, the final chain check and the hold buffer count among them. Its ``record`` group passed 16 of 16 against signoff-7's figures in runs/signoff.csv, and ``rebuilt`` 3 of 3 against the committed views. Its synthesized netlist (md5 eafe84b3) and final DEF (md5 9735da90) are byte for byte those of signoff-7 (runs/signoff.rst, section release-2).

Each of the 27 accumulator loops must close in one ``clk`` cycle with no timing exception. Their setup slack at SS on the release run's final layout, with the routed parasitics and propagated clocks, is below, worst first, as in runs/reports/accumulator_slack.txt (``make accumulator-slack``), from which this table was converted.

================= ========== ============ ================================== =================================
loop              slack (ps) arrival (ps) from                               to
================= ========== ============ ================================== =================================
u_accum.g_acc[7]  46.2       1043.3       ``u_accum.acc[360]$_DFFE_PP_/QN``  ``u_accum.acc[380]$_DFFE_PP_/D``
u_accum.g_acc[9]  46.7       1040.0       ``u_accum.acc[458]$_DFFE_PP_/QN``  ``u_accum.acc[477]$_DFFE_PP_/D``
u_accum.g_acc[10] 48.1       1030.6       ``u_accum.acc[505]$_DFFE_PP_/QN``  ``u_accum.acc[527]$_DFFE_PP_/D``
u_accum.g_acc[14] 51.4       1028.0       ``u_accum.acc[697]$_DFFE_PP_/QN``  ``u_accum.acc[717]$_DFFE_PP_/D``
u_accum.g_acc[12] 53.9       1027.3       ``u_accum.acc[601]$_DFFE_PP_/QN``  ``u_accum.acc[623]$_DFFE_PP_/D``
u_accum.g_acc[18] 54.0       1024.1       ``u_accum.acc[889]$_DFFE_PP_/QN``  ``u_accum.acc[910]$_DFFE_PP_/D``
u_accum.g_acc[2]  54.3       1031.2       ``u_accum.acc[122]$_DFFE_PP_/QN``  ``u_accum.acc[140]$_DFFE_PP_/D``
u_accum.g_acc[6]  55.2       1024.9       ``u_accum.acc[315]$_DFFE_PP_/QN``  ``u_accum.acc[333]$_DFFE_PP_/D``
u_accum.g_acc[11] 56.9       1019.0       ``u_accum.acc[528]$_DFF_P_/QN``    ``u_accum.acc[572]$_DFFE_PP_/D``
u_accum.g_acc[3]  58.0       1014.4       ``u_accum.acc[170]$_DFFE_PP_/QN``  ``u_accum.acc[189]$_DFFE_PP_/D``
u_accum.g_acc[21] 59.8       1007.8       ``u_accum.acc[1032]$_DFFE_PP_/QN`` ``u_accum.acc[1054]$_DFFE_PP_/D``
u_accum.g_acc[1]  60.0       1013.4       ``u_accum.acc[72]$_DFFE_PP_/QN``   ``u_accum.acc[94]$_DFFE_PP_/D``
u_accum.g_acc[15] 60.2       1027.3       ``u_accum.acc[745]$_DFFE_PP_/QN``  ``u_accum.acc[763]$_DFFE_PP_/D``
u_accum.g_acc[8]  60.3       1023.3       ``u_accum.acc[408]$_DFFE_PP_/QN``  ``u_accum.acc[431]$_DFFE_PP_/D``
u_accum.g_acc[5]  61.7       1019.4       ``u_accum.acc[265]$_DFFE_PP_/QN``  ``u_accum.acc[286]$_DFFE_PP_/D``
u_accum.g_acc[16] 63.0       1020.3       ``u_accum.acc[792]$_DFFE_PP_/QN``  ``u_accum.acc[814]$_DFFE_PP_/D``
u_accum.g_acc[26] 64.1       1022.0       ``u_accum.acc[1272]$_DFFE_PP_/QN`` ``u_accum.acc[1292]$_DFFE_PP_/D``
u_accum.g_acc[22] 64.6       1021.2       ``u_accum.acc[1080]$_DFFE_PP_/QN`` ``u_accum.acc[1103]$_DFFE_PP_/D``
u_accum.g_acc[0]  65.6       1020.6       ``u_accum.acc[25]$_DFFE_PP_/QN``   ``u_accum.acc[44]$_DFFE_PP_/D``
u_accum.g_acc[4]  66.1       1011.5       ``u_accum.acc[217]$_DFFE_PP_/QN``  ``u_accum.acc[236]$_DFFE_PP_/D``
u_accum.g_acc[25] 66.5       1010.0       ``u_accum.acc[1226]$_DFFE_PP_/QN`` ``u_accum.acc[1246]$_DFFE_PP_/D``
u_accum.g_acc[20] 66.7       1018.4       ``u_accum.acc[984]$_DFFE_PP_/QN``  ``u_accum.acc[1007]$_DFFE_PP_/D``
u_accum.g_acc[13] 67.8       1011.0       ``u_accum.acc[649]$_DFFE_PP_/QN``  ``u_accum.acc[669]$_DFFE_PP_/D``
u_accum.g_acc[19] 69.1       1016.8       ``u_accum.acc[936]$_DFFE_PP_/QN``  ``u_accum.acc[956]$_DFFE_PP_/D``
u_accum.g_acc[24] 71.0       1014.1       ``u_accum.acc[1178]$_DFFE_PP_/QN`` ``u_accum.acc[1198]$_DFFE_PP_/D``
u_accum.g_acc[23] 75.5       1009.2       ``u_accum.acc[1130]$_DFFE_PP_/QN`` ``u_accum.acc[1151]$_DFFE_PP_/D``
u_accum.g_acc[17] 75.7       1003.9       ``u_accum.acc[841]$_DFFE_PP_/QN``  ``u_accum.acc[861]$_DFFE_PP_/D``
================= ========== ============ ================================== =================================


Open points
~~~~~~~~~~~

These stay open in release 1.1. None is a miss against a limit of the specification or a target of the release, and ``signoff/pending`` is empty.

- Estimates. The SRAM has typical-only timing and power views. Every path through an SRAM is timed on them with a 10% derate, and the power, the IR drop and the SRAM clock leads rest on them too. The SRAMs take 87.2 of the 133.3 mW.
- Hold margin. The 5 ps margin covers the largest measured gap from the flow's routed hold to the sign-off's (4.8 ps) by 0.2 ps. The worst hold end of the release layout is an SRAM read at SS, at +4.3 ps. Flat timing at the top can read a block's hold a few ps worse than the block alone, and the block keeps no margin for that.
- Remaining hold buffers. Most of the 1,563 delay the SRAM read data into the frame store and the pixel inputs, because the SRAM clocks lead the registers.
- Gate enables. On the release layout every new gate's enable has 80.7 ps or more of setup slack at SS (runs/reports/clock_tree.txt), against 42.5 ps short before the tree's repair. They are timed by the sign-off's gating checks.
- Hold assertions. They can fire before the first reset from some random starts, and in four-state simulation an unknown enable passes edges, so a missing reset term is seen only in two-state runs (Tateyama-EMU verification, Known weaknesses).
- Mutants. Of the 50 mutants that the sign-off draws, 11, 100 and 109 survive the sign-off's check. An RTL assertion guards the step that 11 and 100 rest on, and ``make unit-malformed-clear`` catches 109. The lane gate's reset mutant (17) is caught only from chosen random start states, and survived one run of the function groups.
- DRC. Four draws on the release layout (signoff-7's, which the release run repeats, and seeds 2 to 4) each passed and read 413 of the die's 950 windows (43.5%). Of the 537 unread, 377 lie mostly over the SRAMs and 160 over cells (runs/signoff.rst, section DRC windows). A window over cells that no draw read can still hold a violation.
- Depth bound, cell count, LVS, timing models and scan patterns stand as in release 1.0 below. The global route of the release layout ends with 32 gcell edges over the adjusted capacity after repair (43 after the first route), none short of tracks.

Release 1.0
-----------

Release 1.0 hands the block to chip integration as one flat hard macro in ASAP7, signed off at 1.41 GHz (709 ps) on ``clk`` and 100 MHz on ``pclk``. The release commit is 6d41294. A clean checkout of it rebuilds everything below with ``make release``: the synthesized netlist, every layout stage to a filled GDS, the hand-off views, the whole sign-off under the release bars and every own check. Nothing outside the checkout is read but the installed tools and the kit.

Contents
~~~~~~~~

================================ ==========================================================================
item                             release 1.0
================================ ==========================================================================
outline                          die 371.79 x 247.86 um (92,152 um2), core 365.31 x 243.54 um, 1.5:1
configuration                    ``LANES`` = 1, thirteen ``fakeram7_256x256`` SRAMs (eight frame banks,
                                 five depth banks)
cells                            121,737 synthesized, with scan; 141,778 at the end with the clock
                                 tree, hold and port buffers, without fill, decap and taps;
                                 11,245 of them (7.9%) SLVT
scan                             16 chains, 15 on ``clk`` and one on ``pclk``
================================ ==========================================================================

The hand-off views are written by ``make views`` from the final database, each timing model in a session with only its corner loaded (doc/flow.rst, section Hand-off views):

=========================== ===================================================================
view                        what it is
=========================== ===================================================================
``tateyama_emu.gds``        the merged GDS: the routed and filled layout with the cells' layouts;
                            the SRAM cell is empty, for the SRAM's own layout at the top
``tateyama_emu.lef``        LEF abstract, committed in ``views/``: pins on M4 and M5, VDD and
                            VSS on the M9 straps, M7 open outside the block's own metal
``tateyama_emu.v``          the final netlist, proved equal to the RTL
``tateyama_emu_ss.lib``     timing model of the func mode at SS, committed in ``views/``
``tateyama_emu_ff.lib``     the same at FF, committed in ``views/``
``tateyama_emu.spef``       parasitics of the routed wires
``tateyama_emu_func.sdc``   the func mode's constraints as timed
``tateyama_emu_shift.sdc``  the shift mode's constraints as timed
=========================== ===================================================================

The sign-off's ``rebuilt`` group compares the committed LEF and both models with the ones the release run built, and ``make check-views`` holds the views to the layout and to each other. What the top level needs beyond the views is in the integration notes of the interface specification (section Integration notes).

Sign-off
~~~~~~~~

The release run, release-1, is ``make release`` in a fresh clone of the release commit with an empty build folder. It runs the installed ``signoff`` command with ``--release``, under which no item may stay open, in both modes at SS, TT and FF, and then every own check. runs/signoff.rst (section release-1) gives its verdict and the command's check lines. A release run can't write runs/signoff.csv, so the file holds the figures of signoff-6, and the release run's ``record`` group holds its own figures to them.

The release run ended in ``SIGNOFF PASS tateyama_emu: 30 passed; not applicable: frozen, antenna, levels, faults`` after 30.4 minutes, and every own check passed. Its 14 recorded figures equal signoff-6's, and its synthesized netlist and final DEF are byte for byte those of signoff-3 to signoff-6.

=================================== ===================== =======================================
target                              specification         release-1
=================================== ===================== =======================================
setup at 709 ps, every corner       >= 0                  +9.0 ps (func, SS)
hold, every corner and mode         >= 0                  +8.3 ps (FF)
frame latency                       <= 141,000 cycles     125,497 cycles
die area                            <= 92,152 um2         92,151.9 um2
SLVT share                          <= 25% of cells       7.9%
static IR drop (estimate)           <= 3% per rail        2.29% on VDD, 1.24% on VSS
power at the workload (estimate)    --                    155.3 mW, 87.2 mW of it the SRAMs
free M7 tracks                      one third             53.8% free of wires, 53.1% open in the LEF
accumulator loop at SS              one cycle             +44.2 ps worst of 27 loops
SRAM clock lead at FF (estimate)    > hold + 8 ps         70.6 to 88.1 ps against 63 ps
coverage                            >= 90%                99.77% lines, 99.69% branches
mutants                             85% all, 70% control  96.7% all, 80% control
equivalence with the RTL            proved                proved (sign-off equiv, ``make equiv``)
=================================== ===================== =======================================

The clock insertion delays are in runs/reports/clock_tree.txt and the integration notes. Each of the 27 accumulator loops must close in one ``clk`` cycle with no timing exception. Their setup slack at SS on the release run's final layout, with the routed parasitics and propagated clocks, is below, worst first, as in runs/reports/accumulator_slack.txt (``make accumulator-slack``). The path shown is each loop's worst, from one register of the accumulator to another of the same accumulator.

================= ========== ============ ================================== =================================
loop              slack (ps) arrival (ps) from                               to
================= ========== ============ ================================== =================================
u_accum.g_acc[8]  44.2       1039.8       ``u_accum.acc[408]$_DFFE_PP_/QN``  ``u_accum.acc[431]$_DFFE_PP_/D``
u_accum.g_acc[14] 48.7       1016.9       ``u_accum.acc[696]$_DFFE_PP_/QN``  ``u_accum.acc[718]$_DFFE_PP_/D``
u_accum.g_acc[20] 49.1       1013.5       ``u_accum.acc[960]$_DFF_P_/QN``    ``u_accum.acc[1006]$_DFFE_PP_/D``
u_accum.g_acc[11] 54.4       1011.1       ``u_accum.acc[552]$_DFFE_PP_/QN``  ``u_accum.acc[575]$_DFFE_PP_/D``
u_accum.g_acc[9]  54.7       1020.7       ``u_accum.acc[456]$_DFFE_PP_/QN``  ``u_accum.acc[479]$_DFFE_PP_/D``
u_accum.g_acc[4]  55.4       1021.3       ``u_accum.acc[220]$_DFFE_PP_/QN``  ``u_accum.acc[236]$_DFFE_PP_/D``
u_accum.g_acc[3]  56.2       1027.9       ``u_accum.acc[168]$_DFFE_PP_/QN``  ``u_accum.acc[188]$_DFFE_PP_/D``
u_accum.g_acc[22] 56.8       996.6        ``u_accum.acc[1082]$_DFFE_PP_/QN`` ``u_accum.acc[1102]$_DFFE_PP_/D``
u_accum.g_acc[16] 57.2       1020.0       ``u_accum.acc[794]$_DFFE_PP_/QN``  ``u_accum.acc[813]$_DFFE_PP_/D``
u_accum.g_acc[7]  58.5       1018.9       ``u_accum.acc[360]$_DFFE_PP_/QN``  ``u_accum.acc[381]$_DFFE_PP_/D``
u_accum.g_acc[19] 58.6       1016.8       ``u_accum.acc[936]$_DFFE_PP_/QN``  ``u_accum.acc[958]$_DFFE_PP_/D``
u_accum.g_acc[6]  58.7       1020.1       ``u_accum.acc[312]$_DFFE_PP_/QN``  ``u_accum.acc[332]$_DFFE_PP_/D``
u_accum.g_acc[1]  58.8       1013.2       ``u_accum.acc[75]$_DFFE_PP_/QN``   ``u_accum.acc[94]$_DFFE_PP_/D``
u_accum.g_acc[18] 59.4       1008.8       ``u_accum.acc[888]$_DFFE_PP_/QN``  ``u_accum.acc[910]$_DFFE_PP_/D``
u_accum.g_acc[2]  61.8       1007.8       ``u_accum.acc[120]$_DFFE_PP_/QN``  ``u_accum.acc[139]$_DFFE_PP_/D``
u_accum.g_acc[21] 63.8       1010.8       ``u_accum.acc[1033]$_DFFE_PP_/QN`` ``u_accum.acc[1054]$_DFFE_PP_/D``
u_accum.g_acc[10] 64.0       1014.5       ``u_accum.acc[506]$_DFFE_PP_/QN``  ``u_accum.acc[525]$_DFFE_PP_/D``
u_accum.g_acc[15] 66.9       1002.8       ``u_accum.acc[745]$_DFFE_PP_/QN``  ``u_accum.acc[767]$_DFFE_PP_/D``
u_accum.g_acc[25] 67.2       1002.6       ``u_accum.acc[1224]$_DFFE_PP_/QN`` ``u_accum.acc[1247]$_DFFE_PP_/D``
u_accum.g_acc[12] 67.6       1006.4       ``u_accum.acc[601]$_DFFE_PP_/QN``  ``u_accum.acc[622]$_DFFE_PP_/D``
u_accum.g_acc[13] 68.0       1017.1       ``u_accum.acc[648]$_DFFE_PP_/QN``  ``u_accum.acc[669]$_DFFE_PP_/D``
u_accum.g_acc[17] 70.2       1014.1       ``u_accum.acc[842]$_DFFE_PP_/QN``  ``u_accum.acc[863]$_DFFE_PP_/D``
u_accum.g_acc[5]  70.7       1004.2       ``u_accum.acc[264]$_DFFE_PP_/QN``  ``u_accum.acc[286]$_DFFE_PP_/D``
u_accum.g_acc[0]  71.5       1014.1       ``u_accum.acc[24]$_DFFE_PP_/QN``   ``u_accum.acc[47]$_DFFE_PP_/D``
u_accum.g_acc[26] 71.7       997.7        ``u_accum.acc[1272]$_DFFE_PP_/QN`` ``u_accum.acc[1294]$_DFFE_PP_/D``
u_accum.g_acc[24] 74.2       1002.5       ``u_accum.acc[1176]$_DFFE_PP_/QN`` ``u_accum.acc[1196]$_DFFE_PP_/D``
u_accum.g_acc[23] 96.4       987.9        ``u_accum.acc[1128]$_DFFE_PP_/QN`` ``u_accum.acc[1151]$_DFFE_PP_/D``
================= ========== ============ ================================== =================================


Open points
~~~~~~~~~~~

These stayed open in release 1.0. None is a miss against a limit of the specification, and ``signoff/pending`` is empty.

- Estimates. The SRAM has typical-only timing and power views. Every path through an SRAM is timed on them with a 10% derate, and the power, the IR drop and the SRAM clock leads rest on them too.
- Hold buffers. The layout holds 6,868 hold buffers, repaired at FF with a 10 ps margin. The margin is kept because flat timing at the top reads a block's hold a few ps worse than the block alone.
- Depth bound. A depth word is written back at cycle 26 after its read, the last cycle that the specification allows, so this bound has no margin. An RTL assertion checks it in every RTL run.
- Cell count. The 121,737 synthesized cells are 43% above the planned 85,000, within the size check's limit of 1.5 times.
- Global route. It ends with 69 gcell edges over the router's adjusted capacity after repair, none short of tracks. Detailed routing is clean.
- Mutants. Of the 50 mutants that the sign-off draws, 11, 98, 106, 109 and 112 survive. Mutant 16 is caught only from chosen random start states (40 and 100), which a renamed register or another netlist writer can lose. Mutant 112 is seen only by the divider unit run, not by the bench. Mutants 11, 98, 106 and 109 cannot change the ports in legal use, and an RTL assertion guards the step each argument rests on. The verification guide (Mutants, Known weaknesses) gives the details.
- Coverage. Two points that no legal input at one lane reaches (the partial group of ``depth_store`` and a default arm of ``ldl_solver``) are counted as reached because the ``power_up`` runs start from random states.
- DRC. The deck reads a draw of 190 of the die's 950 windows a run. Each draw passed. The release run's draw, which is signoff-6's, and eleven more on the same layout (seeds 2 to 12) read 546 of the 950 windows together (57.5% of the die). Of the 404 windows left unread, 319 lie mostly over the SRAMs, which the deck reads as black boxes at their LEF pins, and 85 over cells (runs/signoff.rst, section DRC windows). A window over cells that no draw read can still hold a violation. The draws favour windows dense with cells, so further draws add fewer new windows each time.
- LVS. The kit has no LVS deck. The sign-off's LVS holds each cell's layout to its library's and traces the GDS's metal and vias to every pin, with the SRAM a black box at its LEF pins. No device is extracted.
- Timing models. They leave out the path exceptions with ``-through`` or ``-to`` (the bounded crossing paths), so they can be tighter than the block's own timing there. There is one SPEF, since the kit's extraction rules hold one model.
- Scan. The chains are checked by an own shift simulation through every chain (``make scan-flush``), not by the sign-off, and no test patterns are delivered.
