Tateyama-EMU release 1.0
========================

Release 1.0 hands the block to chip integration as one flat hard macro in ASAP7, signed off at 1.41 GHz (709 ps) on ``clk`` and 100 MHz on ``pclk``. The README names the release commit. A clean checkout of it rebuilds everything below with ``make release``: the synthesized netlist, every layout stage to a filled GDS, the hand-off views, the whole sign-off under the release bars and every own check. Nothing outside the checkout is read but the installed tools and the kit.

Contents
--------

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
--------

The release run, release-1, is ``make release`` in a fresh clone of the release commit with an empty build folder. It runs the installed ``signoff`` command with ``--release``, under which no item may stay open, in both modes at SS, TT and FF, and then every own check. runs/signoff.rst (section release-1) gives its verdict and the command's check lines. A release run can't write runs/signoff.csv, so the file holds the figures of signoff-6, and the release run's ``record`` group holds its own figures to them.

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

The accumulator slack of each of the 27 loops at SS is in runs/reports/accumulator_slack.txt, and the clock insertion delays in runs/reports/clock_tree.txt, both from the release run.

Open points
-----------

These stay open in release 1.0. None is a miss against a limit of the specification, and ``signoff/pending`` is empty.

- Estimates. The SRAM has typical-only timing and power views. Every path through an SRAM is timed on them with a 10% derate, and the power, the IR drop and the SRAM clock leads rest on them too.
- Hold buffers. The layout holds 6,868 hold buffers, repaired at FF with a 10 ps margin. The margin is kept because flat timing at the top reads a block's hold a few ps worse than the block alone.
- Depth bound. A depth word is written back at cycle 26 after its read, the last cycle that the specification allows, so this bound has no margin. An RTL assertion checks it in every RTL run.
- Cell count. The 121,737 synthesized cells are 43% above the planned 85,000, within the size check's limit of 1.5 times.
- Global route. It ends with 69 gcell edges over the router's adjusted capacity after repair, none short of tracks. Detailed routing is clean.
- Mutants. Of the 50 mutants that the sign-off draws, 11, 98, 106, 109 and 112 survive. Mutant 16 is caught only from chosen random start states (40 and 100), which a renamed register or another netlist writer can lose. Mutant 112 is seen only by the divider unit run, not by the bench. Mutants 11, 98, 106 and 109 cannot change the ports in legal use, and an RTL assertion guards the step each argument rests on. The verification guide (Mutants, Known weaknesses) gives the details.
- Coverage. Two points that no legal input at one lane reaches (the partial group of ``depth_store`` and a default arm of ``ldl_solver``) are counted as reached because the ``power_up`` runs start from random states.
- DRC. The deck reads a draw of 190 of the die's 950 windows a run. Each draw passed. The draw of signoff-6, which the release run repeats, and seven more on the same layout (seeds 2 to 8) read 499 of the 950 windows together (52.5% of the die). Of the 451 windows left unread, 350 lie mostly over the SRAMs, which the deck reads as black boxes at their LEF pins, and 101 over cells (runs/signoff.rst, section DRC windows). The draws favour windows dense with cells, so further draws add fewer new windows each time.
- LVS. The kit has no LVS deck. The sign-off's LVS holds each cell's layout to its library's and traces the GDS's metal and vias to every pin, with the SRAM a black box at its LEF pins. No device is extracted.
- Timing models. They leave out the path exceptions with ``-through`` or ``-to`` (the bounded crossing paths), so they can be tighter than the block's own timing there. There is one SPEF, since the kit's extraction rules hold one model.
- Scan. The chains are checked by an own shift simulation through every chain (``make scan-flush``), not by the sign-off, and no test patterns are delivered.
