Runs at the 1.5 GHz grade
=========================

These runs moved the block from ``clk`` at 709 ps to 667 ps (Tateyama-EMU plan, section Timing). Each gives the layout tool's own timing at SS for setup and FF for hold, the SLVT share of the core cells, the hold buffers and, where it decided something, the worst paths by class from ``make slack-classes`` (``flow/slack_classes.tcl``: every ``clk`` setup end under a limit at SS, on the routed wires as the flow extracts them). The sign-off's figures are in ``signoff.rst``. Every run used 8 threads.

measure-1: release 1.2's layout at 667 ps
-----------------------------------------

Release 1.2's changed layout, rebuilt byte for byte from a clean checkout of d4231f3 (final DEF f05d7692), timed with ``flow/slack_classes.tcl`` under its own constraints at 709 ps with a limit of 42 ps, then at 667 ps with a limit of 250 ps. 747 ``clk`` ends were under +42 ps at 709 ps, so they would fail at 667 ps as they stood: lane warp 355 (worst +9.9 ps), sampler and depth multiplies 110 (+10.7), lane terms and products 202 (+12.8), solver 60 (+14.9), frame store 15 (+30.3), result stream 2 (+30.5) and ports 3 (``res_tready``, +33.7). The accumulator loops kept +45.8 ps (+3.8 ps at 667 ps), the products into them +49.6, the clock gate enables +63.7, the SRAM reads +257.9 and writes +131.4, the resets +98.2, and no crossing was under +200 ps. The plan's table and budgets start from these figures.

fold-709: the fold commit at 709 ps
-----------------------------------

CI of the fold commit (77e335f) in a fresh clone with an empty ``HOME`` ran the flow at 709 ps on the folded RTL. Synthesis gave 120,586 cells with the synthesis estimate at -276.5 ps, the datapath that a new synthesis of release 1.2's patched copy had given before (against 122,113 cells at release 1.2's base), and the layout did not close:

=============== ========== ========= ========
stage           setup (ps) hold (ps) SLVT
=============== ========== ========= ========
placement       -7.3                 8.8%
clock tree      -70.7      +5.4      3.9%
global route    -60.0      +2.8      3.3%
routed ECO      -52.4      +5.2
=============== ========== ========= ========

The clock-tree repair's first, LVT-only pass resized SLVT cells back to LVT, and the SLVT pass after it did not win them back. The sign-off's ``slack`` group failed: -47.6 ps at SS in func (``lane[0].u_lane.u_warp.xy_product_3[15]`` to ``wx_xy_4[21]``), 673 of 47,530 endpoints; the function groups, the floorplan, chain, spare and hold buffer checks (874) and the equivalence proof passed. The same commit with the routed SLVT swap of grade-3 reached -19.9 ps after the routed ECO. Main moved to 667 ps in the next commit, whose synthesis builds a faster datapath (122,139 cells), so the 709 ps layout of the fold commit was not closed.

grade-1: the first layout at 667 ps
-----------------------------------

The flow of release 1.2 with the grade's constraints (cb82238). Synthesis: 122,139 cells, estimate -234.7 ps.

=============== ========== ========= ======== =============================================
stage           setup (ps) hold (ps) SLVT     note
=============== ========== ========= ======== =============================================
placement       -17.6                8.1%     repair stopped (RSZ-9933: further steps
                                              gained less than they cost in area)
clock tree      -6.0       +5.3      16.7%
global route    -4.6                          repair with SLVT barred
routed ECO      -1.5       +5.1      14.2%    the ECO repair changed nothing
=============== ========== ========= ======== =============================================

Under +15 ps on the final layout: lane warp 266 ends (worst -1.7 ps, ``yy_product_3`` to ``wx_yy_4``), sampler and depth 56 (+2.7), terms and products 98 (+6.0), solver 10 (+8.5); nothing else. 975 hold buffers (7 scan path, 12 scan port, 956 functional: 480 in the frame store, 313 in ingest, 129 in the lane; none on an SRAM input). Accumulator loops +31.2 ps at worst; clock slew at the registers up to 44.9 ps at SS against 66.7; SRAM leads 140.9 to 155.4 ps at SS and 72.2 to 86.5 ps at FF; gate enables +60.4 ps at SS at worst (solver gate).

Fix: the global-route and routed repairs ran with SLVT barred, so sizing alone could not reach the warp products. Both get the SLVT pass that the placement and clock-tree repairs have.

grade-2: more area for slack
----------------------------

grade-1's fix, and the layout tool's setting that lets repair trade more area for slack (ten times the default ratio, in the layout hooks), since RSZ-9933 said repair stopped with a third of the core free. Placement met (+1.9 ps, SLVT 13.8%), the clock tree too (+2.0 ps, 12.2%), but at global route the setup repair started from -45.2 ps, upsized 7,611 cells, and the hold repairs inside it and after it added 1,685 hold buffers there (worst hold -14.1 ps in the frame store before them); -8.3 ps after global route, -0.2 ps after the routed ECO, SLVT 10.9%, 2,247 hold buffers (1,718 in the frame store), over the 2,000 limit. Dropped: the area setting came out of the hooks.

grade-3: SLVT in the routed repairs
-----------------------------------

grade-1 with the SLVT pass at global route and in the routed ECO (60b875c). This is the layout that signoff-10 signs off; ``make final`` rebuilt it byte for byte in the default build folder (final DEF 1205bb58).

=============== ========== ========= ========
stage           setup (ps) hold (ps) SLVT
=============== ========== ========= ========
placement       -17.6                8.1%
clock tree      -6.0       +5.3      16.7%
global route    -0.8       +5.4      15.7%
routed ECO      +3.0       +5.1      15.7%
=============== ========== ========= ========

972 hold buffers: 7 scan path, 13 scan port, 952 functional (895 into registers, 57 into logic; 480 in the frame store, 313 in ingest, 125 in the lane, 25 in the accumulators). SLVT 15.7% of 139,106 core cells: the lane 31.7%, the solver 6.9%, the accumulators 10.3%, cells outside the units (buffers, tree, spares) 18.2%, every other unit under 3%. Utilization 64%.

Under +30 ps on the final layout (the ends that can take no spare gate), 838 ends: lane warp 355 (worst +2.9 ps), sampler and depth 114 (+4.6), terms and products 287 (+9.2), solver 56 (+13.9), ports 25 (``res_tready``, +23.7) and the result stream 1 (+23.9). The accumulator loops, the products into them, the clock gate enables, the SRAM paths, crossings and resets have more than 30 ps.
