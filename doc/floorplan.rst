Tateyama-EMU floorplan and clocking
===================================

Tateyama-EMU is one flat block with 13 SRAMs of 33.25 x 84 um. Eight frame banks and five depth banks feed a band of lanes, accumulators and the solver. The floorplan puts the SRAMs in a north and a south row along the core edges, with the datapath in the band between them and the stream and APB logic by their pins. This page derives the outline, the macro rows, the pins, the power grid, the M7 reservation, the scan chains and the clock targets. The scripts in ``flow/`` follow it, and ``make check-floorplan`` holds the placed design to it.

Outline
-------

The outline is a rectangle 1.5 times as wide as it is tall, in which the synthesized cells with scan and the SRAMs fill 62% of the core. The floorplan stage derives it from the netlist each time it runs and prints the arithmetic:

1. Add up the area of the synthesized cells. Each ``DFFHQNx<n>`` counts as the ``SDFHx<n>`` that replaces it, which is 0.073 um2 larger.
2. Add the SRAMs, 13 x 33.25 x 84 = 36,309 um2.
3. Divide by 0.62 for the core area A.
4. The core height is the square root of A / 1.5. It is rounded to 2k rows of 0.27 um, and the width is 15k sites of 0.054 um, so that the core is exactly 1.5 times as wide as it is tall.
5. The die adds 2.16 um at the top and bottom and 3.24 um at the sides. The die keeps the core's ratio, and 2.16 um is a whole number of rows and of M4 tracks.

The outline is frozen with the RTL (``frozen_core_rows`` in ``flow/settings.tcl``). For the frozen RTL at ``LANES`` = 1 (121,737 cells, 21,991 registers) the stage printed:

======================================== ===========================================
quantity                                 value
======================================== ===========================================
standard cells                           17,225.7 um2
growth of the scan flops                 1,602.9 um2
SRAMs                                    36,309.0 um2
core needed, (sum) / 0.62                88,931.5 um2
core height, sqrt(88,931.5 / 1.5)        243.49 um, rounded to 902 rows: 243.54 um
core                                     365.31 x 243.54 um, at 61.97%
die                                      371.79 x 247.86 um
======================================== ===========================================

The die is 371.79 um wide and 247.86 um tall. The first synthesis at two lanes (152,872 cells) had asked for a core of 379.08 x 252.72 um. One lane is the legal value nearest the planned 85,000 cells.

Rounding k moves the utilization by 0.2 points at most.

Macro rows
----------

The SRAMs stand upright in two rows, flush with the north and south core edges, so that the band between the rows is free for the datapath. The pins of an SRAM are all on its left edge on M4, so the SRAMs stand in pairs whose pin edges face a vertical channel: the west SRAM of a pair is mirrored (MY) and the east one is not (R0). Pairs stand back to back, 4 um apart, which leaves no row between them. No SRAM is turned by 90 degrees, because its M4 pins would then leave against M4's horizontal direction.

======================== ======================================================================
row                      SRAMs from west to east
======================== ======================================================================
north                    frame group 0 banks 0 and 1, banks 2 and 3, depth banks 0 and 1, depth bank 2
south                    frame group 1 banks 0 and 1, banks 2 and 3, depth banks 3 and 4
======================== ======================================================================

The frame banks take the west part of both rows, above and below the samplers, with group 1 directly under group 0. The depth banks take the east part, above and below the warp and depth update. Depth bank 2 stands alone at the north-east corner with its channel to the west, which leaves the south-east corner free for the result stream. The rows end at the east core edge. A row holds 7 x 33.25 + 2 x 4 = 240.75 um of SRAMs and gaps and four channels (three in the south row, whose last pair stands under the north row's). The channels take what the core width leaves beyond a 40 um west strip for ingest and the APB bank, at least 15 um and at most 30 um each. For the frozen core that is (365.31 - 240.75 - 40) / 4 = 21.14 um, rounded down to 21.11 um on the site grid, and the west strip is 40.10 um wide. The middle band between the rows is about 75.5 um tall. The channels hold the first sampler and write-buffer stages, next to the SRAM pins, and room for the hold buffers of the SRAM inputs.

The rows are cut 2 um around each SRAM, so no cell lies within 2 um of one. Each SRAM is snapped to the M4 pitch so that its pins lie on tracks.

Pins
----

The pins are placed by query on the port names, on M4 at the west and east edges and on M5 at the south edge:

=================================== ===============================================================
ports                               place
=================================== ===============================================================
``pix_*``                           west edge, upper half, next to ingest; ``pix_tdata`` in order
``apb_*``, ``irq``, ``pclk``,       west edge, lower half, next to the APB bank
``presetn``
``res_*``                           east edge, below the north row; ``res_tdata`` in order
``clk``, ``rst_n``                  middle of the south edge
``scan_in[15]``, ``scan_out[15]``   west end of the south edge, under the APB bank
other ``scan_*``                    spread along the south edge, with ``scan_en`` east of ``clk``
=================================== ===============================================================

Power grid
----------

The grid is built by the power stage from the following layers. Its M9 straps are the block's supply pins.

======= ========== ========== ========================================================
layer   width      pitch      use
======= ========== ========== ========================================================
M1, M2  0.018 um   0.54 um    rails on the cell rows
M5      0.12 um    5.4 um     straps over the rows, joined to the rails
M6      0.288 um   5.4 um     straps over the whole core, SRAMs included
M7      0.544 um   21.504 um  straps between the reserved stripes
M8      1.6 um     21.6 um    mesh
M9      1.6 um     21.6 um    mesh and supply pins
======= ========== ========== ========================================================

Each SRAM's M4 supply pins run across it every 0.384 um. M5 straps of 0.12 um at a 2.7 um pitch cross them over each SRAM, with vias down to the pins and up to the M6 straps. The V6 cuts are spaced at 0.078 um and the V8 cuts at 0.114 um, because the default via arrays break the V6 spacing rule and the GDS wire check on V8.

M7 reservation
--------------

A third of the M7 tracks stay free of the block's wires for the top's routes. The power stage lays routing blockages on M7 over the full height of the die, each 14 tracks wide (0.9 um) and repeated every 42 tracks (2.688 um), so the free tracks are spread evenly over the block. A blockage covers its tracks from wire edge to wire edge, so the tracks beside it stay usable. On the frozen outline 1,945 of the 5,809 M7 tracks (33.5%) stay free, in 139 stripes. The last stripe stops at the die's last track, so the share holds at any width. On the signed-off layout (signoff-4) 3,128 tracks (53.8%) carry none of the block's wires. The M7 supply straps stand in the middle of the 28 tracks between two blockages, VDD every eighth period and VSS four periods later, so no supply wire crosses a reserved stripe. The views stage drops the blockages before it writes the block's abstract, so that the top sees the stripes as free tracks (doc/flow.rst, section Hand-off views).

Scan
----

After the floorplan every ``DFFHQNx<n>`` is replaced by ``SDFHx<n>`` of the same drive. SDFH has only a QN output, like DFFHQN, and holds QN = !D while SE is low, so the function is unchanged. The two flops of each ``reset_sync`` have an asynchronous clear, have no scan twin, and stay out of the chains.

After global placement the flops are stitched into 16 chains. Chains 0 to 14 hold the clk flops and chain 15 the pclk flops, as the constraints time their ports. Within a clock the flops are ordered along 10 um vertical strips, up one strip and down the next, and the order is cut into chains of equal length. The clk chains are matched west to east with their scan inputs on the south edge, and each chain starts at the end nearer its scan input. A flop whose D input is reached from the other clock (a synchronizer's first stage, or a register of held data) never ends a chain. SDFH has only QN, so the shifted data inverts at every flop. This order serves placement alone. Once the clock tree is built the chains are stitched again with the same ports, lengths and end rule, neighbours sharing a clock net wherever they can, so that a link rarely crosses two leaves of the tree (Tateyama-EMU flow, section Scan order). On the frozen RTL the 15 clk chains hold 1,395 or 1,396 flops each and the pclk chain 1,055, so a full shift takes 1,396 cycles. ``make scan-flush`` shifts a pattern through each chain of the final netlist.

``scan_en`` gets a buffer tree by location: each buffer drives at most 32 enable pins of a cluster that is halved along its longer side, and the clusters' buffers form the next levels up to the port.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a late change of the logic can be made in metal and vias alone (Tateyama-EMU layout flow, section Functional ECO). The spares stage places them after global placement and before the chains are stitched.

What a group holds
~~~~~~~~~~~~~~~~~~

A group holds what a small fix of this block needs: a new register bit with its clear and enable, an address decode, a qualifier on a handshake, an inversion or a parity term. The mix was checked against the first such change, the failed-solve interrupt of release 1.2, which takes 32 gates and two flops.

=================== ===== ==========================================================================
cell                count use
=================== ===== ==========================================================================
``SDFHx1``          2     a new register bit of the group's clock, stitched into that clock's chains
``INVx2``           2     inversions, and the true value of a register read from its QN
``NAND2x1``         2     decode and gating
``NOR2x1``          2     decode and gating, a qualifier from two QN outputs
``AND2x2``          2     enables and strobes
``OR2x2``           1     a term added to an existing output, such as a read data bit
``AO21x1``          1     a next state with a set, where an event beats a clear
``OA21x2``          1     a qualified or-term
``AO22x1``          1     a two-way mux, such as a register's hold or load
``XOR2x1``          1     parity, compare or an inverted sense
``BUFx4``           1     the long wire between a group and the logic it serves
``TIELOx1``         1     ties every gate input of the group
``TIEHIx1``         1     ties the flops' D inputs
=================== ===== ==========================================================================

The 18 cells sit side by side in one row, about 8 um long. Every input is tied, and every output that is not on a scan chain is open. The gates and ties are dont_touch and fixed, so that repair, the clock tree and fill leave them alone. The flops are fixed but not dont_touch, because the clock tree builder stops at a dont_touch flop, so repair and the scan order stage may resize or relink them. The spare report and the spare check are therefore written from the final database.

Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~

The groups stand on a grid of 40 x 35.1 um (130 rows) over the core, and on a grid of half that pitch over the regions where changes are likely: the register bank and its crossings (``u_regs``), the pass control (``u_control``), the record and result stream (``u_stream``), ingest with its port stages (``u_ingest``) and the solver (``u_solver``). A region is the box from the 10th to the 90th percentile of its cells after global placement. A site over an SRAM moves up to 20 um to the nearest free row span, into a channel or along an edge. Groups inside the box of the ``pclk`` flops get ``pclk`` flops, and the others ``clk`` flops.

A group gets its flops only where a free-running register of its clock lies within 10 um, so that a new register has neighbours on the same tree. The clock tree is built without the spare flops, and each then joins the leaf of its nearest free-running register, at most 16 um away. As sinks of the tree builder the spare flops changed its clustering: on the first trials the register tree came out 16 to 18 ps deeper and the hold buffers rose from 1,563 to between 2,118 and 4,339, most of them on the SRAM read data (runs/spares.rst). A fix of a gated register takes a spare flop with a hold multiplexer on its group's enable, built from spare gates, since a spare flop is clocked in every cycle.

Inside the box of the ``pclk`` flops, which also covers part of the pass control and the solver, every group's flops are ``pclk`` flops. A ``clk`` register there is served by a spare flop of a group next to the box, up to about 50 um away. A trial that chose each group's flop clocks from the free-running registers near it gave 3,002 hold buffers on the rebuilt layout, so the box stays.

The base layout holds 118 groups, 60 of them with flops, in 210.6 um2. That is 1.0% of the standard-cell area (about 20,400 um2 on release 1.1's final layout) and 0.24 points of core utilization. The tied gates only leak. The 120 spare flops are clocked in every cycle like any free-running register, which costs power on the clock pins and in the leaves (doc/release.rst gives the measured figure).

Reach
~~~~~

A spare gate adds a gate level, about 18 ps at SS, and the wire out to its group and back. An x1 gate at SS adds about 5.1 ps for each fF, and a signal wire holds about 0.17 fF per um, so a group d um away costs about 18 + 2 x 0.87 d ps, and more where the gate drives other loads. The reach of a region is the distance at which one spare gate still fits in the slack that most of its paths have on release 1.1's sign-off (signoff-7, func mode, SS):

========= ==================================================== =============================== =====
region    paths                                                a spare gate at the reach costs reach
========= ==================================================== =============================== =====
registers APB read path: 979 ps less the 5% late derate.       18 + 2 x 0.87 x 25 = 62 ps      25 um
          The sign-off reads 203 ps of slack, derate included.
          pclk register paths have 10 ns
control   42 of 620 endpoints under 200 ps of slack            62 ps                           25 um
stream    151 of 5,714 endpoints under 100 ps of slack         18 + 2 x 0.87 x 30 = 70 ps      30 um
other     lanes, stores, accumulators, ingest, solver          18 + 2 x 0.87 x 50 = 105 ps     50 um
========= ==================================================== =============================== =====

At the 1.5 GHz grade the stream's reach is 35 um, derived again from the slack of the final 667 ps layout (Tateyama-EMU plan, section Timing); the other regions keep theirs.

No spare gate can go on a ``clk`` path with less than about 30 ps of slack, one gate level and the shortest wire. On release 1.1's sign-off these are 344 endpoints: 339 in the lane's warp and product stages, 4 in the solver and 1 in the stream. A fix there needs a new placement, or must take logic off the path. ``make check-spares`` holds every standard cell of the final layout within its region's reach of a group's centre (``spare_reach`` in ``flow/settings.tcl``).

Chains and checks
~~~~~~~~~~~~~~~~~

The spare flops are stitched like any other flop of their clock, so the chain lengths grow by the spare flops of that clock and stay balanced. A change may bring data from the other clock into a spare flop's D input or into ``irq``'s, and a metal-only change can't restitch, so no chain ends on a spare flop or on ``irq`` (``chain_end_barred``). The chain check judges that rule, and counts the spare flops with the other scan flops.

``make spare-report`` writes ``reports/spares.txt``: each spare cell with its cell, place, group, clock, chain place and state. ``make check-spares`` judges the final database: the group count and contents, the reach, the ties and open outputs, the fixed places against the spares stage, dont_touch, and the chain places. ``make check-spares-bad-input`` shows it failing on a copy with one group removed, a gate input untied, a gate moved and a spare flop at a chain end. On a changed layout, ``SPARES_USED`` names the spares the change took, which are then exempt from the tie rules.

Clock targets
-------------

The port registers stay on the balanced tree, within 30 ps of the mean arrival, and sit near their pins, because the port budgets count from the mean clock arrival.

The SRAM clock pins arrive early, so that the 3,471 SRAM input pins (50 ps hold at every corner) meet hold by skew rather than by buffers. At FF the lead must exceed the SRAM hold plus the 8 ps hold uncertainty, and the clock report holds it to 1.1 x 50 + 8 = 63 ps there. The lead is built from buffer and wire delay, which at FF is about half its SS value on these paths. Every ps of lead beyond the need costs hold on the SRAM read data, which carries most of the hold buffers. Up to release 1.1 the clock tree stage aimed at 155 ps at SS on its own estimate, and whole delay buffers of about 17 ps overshot it, so release 1.1 had 75.6 ps at FF against 63 ps. From release 1.2 it aims at 145 ps and reaches the target with the slower buffer sizes where a whole buffer would overshoot. Release 1.1's layout (signoff-7) had 156.3 to 174.6 ps at SS and 75.6 to 94.0 ps at FF after routing, release 1.2's base (signoff-8) has 141.2 to 157.4 ps at SS and 71.8 to 88.0 ps at FF.

Each SRAM's clock comes from its own clock gate in ``sram_256x256``, upsized to ``ICGx5`` because an SRAM clock pin loads it with 25 fF. The gates leave the register tree before it is built. Once it is, the clock port drives a branch of its own: a root buffer, a trunk buffer for each SRAM row and a buffer for each pair of gates, three levels against the register tree's nine. Buffers are then put in ahead of the register tree's root, one at a time, until every SRAM leads the mean register arrival by the target. The registers share these buffers, so they add no skew between registers, and the ports follow them because their budgets count from the mean.

The lead helps the SRAM read path. The SRAM address, data and enable pins and the enables of the SRAM clock gates pay for it, so every one of them is driven by a register beside its banks: the bank controls and the write data of both stores are registered per bank or per bank pair.

Square derivative
-----------------

A second flight SoC takes the block in a square slot, with its scaler to the north and the DMA's port to the south. The derivative lays out the same synthesized netlist in that slot (``make final OUTLINE=square``, sign-off configuration ``tateyama_emu_square``). The RTL, ports, clocks, modes, budgets, corners, layers, the M7 third and the test scheme are those of release 1.3. The pixel stream, APB, ``pclk``, ``presetn`` and ``irq`` move to the north edge and the result stream to the south edge, and the SRAMs are arranged anew. The settings below are in ``flow/square/``, and release 1.3's stay in ``flow/wide/`` as released.

What the new edges move
~~~~~~~~~~~~~~~~~~~~~~~

The classes of paths that the new pin edges and SRAM places move were measured first on release 1.3's final layout (run measure-2, ``make move-classes``, runs/reports/move_classes_1_3.txt). Times are at SS at 667 ps with the routed wires. Wire is the nets' own RC delay on the worst path, and a wire's load shows in its driver's delay, so distance costs time mostly through the cells.

========================================= ====== ======= ====== ======== =============
class                                     ends   slack   wire   direct   median
                                                 (ps)    (ps)   (um)     (um)
========================================= ====== ======= ====== ======== =============
pixel inputs to ingest, ``pix_tready``    69     +41.2   10.3   125.6    12.1
ingest to the frame banks                 3,233  +44.2   6.2    79.4     27.6
frame and depth banks to the lanes        2,653  +16.2   3.4    12.0     112.6
lanes to the accumulators and solver      2,031  +81.9   5.0    34.3     4.8
depth update and record to the packer     2,402  +31.6   2.2    6.4      112.0
packer to the result outputs              67     +101.6  3.6    30.1     26.3
``res_tready`` to its registers           134    +23.7   4.6    23.5     27.8
APB bank, crossings and ``irq`` (pclk)    1,261  +392.7  0.6    4.1      166.5
========================================= ====== ======= ====== ======== =============

Two classes bind. The bank-to-lane reads have 16 ps, so the frame banks must stay beside the samplers, and ``res_tready`` has 24 ps with its 134 registers 28 um from the pin. Every other class has 30 ps or more, about 35 um of extra wire at an x1 gate's 0.87 ps/um, and the APB side has nanoseconds.

The port budgets inside the block, net of the 21 ps setup uncertainty, the external delay, about 77 ps of clock to output at SS and the capture flop's setup, are these:

======================= ============== =============================================
port                    external delay budget inside the block
======================= ============== =============================================
``res_*`` outputs       355 ps         667 - 21 - 355 - 77 = 214 ps, less the derate
``res_tready``          355 ps         667 - 21 - 355 = 291 ps, less setup
``pix_*`` inputs        285 ps         667 - 21 - 285 = 361 ps, less setup
``pix_tready``          285 ps         667 - 21 - 285 - 77 = 284 ps
APB, ``irq``            4.5 ns         over 5 ns
======================= ============== =============================================

Outline
~~~~~~~

The die is the widest square under the specification's area of 92,152 um2, which is 303.56 um a side. With the release's margins (2.16 um at top and bottom, 3.24 um at the sides), a square die needs a core 2.16 um taller than wide. 1,108 rows of 0.27 um give a core 299.16 um tall and 5,500 sites of 0.054 um one 297.00 um wide, so the die is 303.48 x 303.48 um (92,100 um2), square to the nanometre. The floorplan stage prints the derivation for the square aspect beside the frozen rows and sites (``frozen_core_rows``, ``frozen_core_sites``):

======================================== ===========================================
quantity                                 value
======================================== ===========================================
standard cells, scan growth, SRAMs       17,237.1 + 1,603.4 + 36,309.0 um2
core needed, (sum) / 0.62                88,950.8 um2
side, sqrt(88,950.8)                     298.25 um, rounded to 1,105 rows: 298.35 um
frozen core                              297.00 x 299.16 um (1,108 rows), at 62.07%
die                                      303.48 x 303.48 um
======================================== ===========================================

The frozen core is 0.13% smaller than release 1.3's, so the starting utilization rises from 61.99% to 62.07%.

SRAM arrangement
~~~~~~~~~~~~~~~~

A column of upright SRAMs holds three (252 um of 299.16 um), and a row of seven needs 7 x 33.25 + 2 x 4 = 240.75 um and four channels, which leaves 14.04 um a channel on the site grid. Two arrangements that hold all 13 were laid out to placement with the same netlist and settings (runs/square.rst, runs rows-1 and columns-1):

rows
  A north row of seven below a 24 um strip for ingest and the pixel and APB port stages, and a south row of six flush with the south core edge. Pairs face their pins across 14.04 um channels and stand back to back 4 um apart, as in release 1.3. The north row holds frame group 0, depth banks 0 and 1, and depth bank 2 alone at the east end. The south row holds frame group 1 and depth banks 3 and 4, and leaves its east end (47.4 um) to the result packer by the south pins. The band between the rows is 107 um tall.

columns
  Five columns below the north strip: frame group 0 banks 0 to 2 and group 1 banks 0 to 2 facing across a 14 um channel at the west edge, frame banks 3 of both groups facing east, and depth banks 0 to 2 and 3 to 4 in the east, the short columns leaving the south-east corner to the packer. The lanes sit in a 98.8 um band between the frame and depth columns, and the inner channels open only at their ends.

=================================== ============== ==============
at placement, ideal clocks, SS      rows           columns
=================================== ============== ==============
worst setup slack                   -25.8 ps       -68.3 ps
total negative slack                -5,114 ps      -23,918 ps
ends under 30 ps                    1,489          1,598
lane warp, worst                    -25.8 ps       -68.3 ps
accumulator loops, worst            -0.3 ps        -31.2 ps
solver, worst                       -11.5 ps       -38.9 ps
``res_tready``, worst               +7.6 ps        -10.0 ps
=================================== ============== ==============

The rows are kept. Their lanes sit in one band between the frame and depth banks, as in release 1.3, so the bank-to-lane reads stay short, while the columns split the datapath into a narrow band whose west half is an SRAM back and whose inner channels carry the frame reads 126 um to their ends. The columns also leave no room by the SRAM pins for the channel stages and the hold buffers of the inner banks.

The band between the rows is 32 um taller than release 1.3's and 28 um narrower, and at release 1.3's placement density of 0.6 the lanes spread over it: the lane classes lost 13 to 16 ps against release 1.3 at placement. At a density of 0.7 the band holds the lanes as compactly as release 1.3 did (lane warp -12.7 ps against -12.4 ps at placement, run rows-2), and the global route's wire length fell from 1,584,501 to 1,497,608 um.

The result packer is held to the south row's free east end, by its pins, during global placement (``placement_regions``). Left to itself it sat 150 um north of its pins, where its inputs from the lanes and the register bank pulled it, and the result paths then spent their budgets on wire: ``res_tready`` missed by 2.4 ps and the outputs kept 7.1 ps after routing (run rows-2). The region is removed before legalization, since the legalizer keeps every cell outside a group out of its region: kept, it pushed the port buffers 50 um from their pins and the clock buffers of the FIFO's gated branch out of the corner, and the tree came out with 92 ps of skew and 140 ps of slew at the FIFO's registers (run rows-6).

Pins
~~~~

=================================== ===============================================================
ports                               place
=================================== ===============================================================
``pix_*``                           north edge, west half, over ingest and the frame banks;
                                    ``pix_tdata`` in order
``apb_*``, ``irq``, ``pclk``,       north edge, east half; ``apb_pwdata`` and ``apb_prdata`` in order
``presetn``
``scan_in[15]``, ``scan_out[15]``   north edge with the APB pins, since chain 15 holds the register
                                    bank's ``pclk`` flops
``res_*``                           south edge at the south row's free east end; ``res_tdata`` in order
``clk``, ``rst_n``                  middle of the west edge, between the rows
other ``scan_*``                    south edge west of the result pins, with ``scan_en``
=================================== ===============================================================

``clk`` enters the west edge in the middle of the band between the rows, where the register tree's root is reached without crossing an SRAM. The middle of the south edge lies under frame bank 3 of group 1, whose body would push the root's wire round it. The scan pins stay on the south edge, so that the clk chains are matched west to east with their scan inputs as in release 1.3. Most of them stand under the south row, so their port buffers and the chain ends lie up to 400 um of wire away. Shift runs at 100 MHz, but the functional mode keeps the scan ports' 280 ps budget, and ``make move-classes`` measures the scan outputs there (class 12).

The register bank is not held to the north strip: the placer puts it in the band below the north row, where its configuration fans out to the lanes and the pass control, and its APB paths have nanoseconds to reach the north pins (class 8). The reset synchronizer of ``clk`` closes both ``pix_tready`` on the north edge and ``res_tvalid`` in the south-east corner, about 300 um apart, and sits between them; ``make move-classes`` measures both paths (class 12).

Power grid and M7
~~~~~~~~~~~~~~~~~

The grid keeps release 1.3's layers, widths and pitches (``mesh_pitch`` and ``mesh_offset`` per outline): the M8 and M9 mesh at 21.6 um gives 14 straps of each a layer over the 303.48 um die, against 17 in release 1.3's width, for 13 SRAMs at 6.4 mW and about the same logic. The sign-off's ``ir`` group judges the drop at the specification's 6.4 mW a SRAM. The M7 stripes keep 14 of every 42 tracks: 1,582 of the 4,742 M7 tracks of the square die lie under 113 blockages (33.4%).

Scan chains
~~~~~~~~~~~

The chains are stitched by location as in release 1.3: 15 clk chains ordered along 10 um strips and matched west to east with their scan inputs on the south edge, and the pclk chain from its pins on the north edge. The first layout has 1,404 flops in each clk chain and 1,073 in the pclk chain. The ``scan_en`` tree takes clusters of at most 24 enable pins (``scan_enable_fanout``, 32 in the wide outline), because placement repair merged clusters of 32 into a net of 65 loads on one square layout, over the 64 that the floorplan check allows.

Clock tree
~~~~~~~~~~

The SRAM branch is built as in release 1.3, with a trunk for each row and a buffer for each close group of gates. The target stays 145 ps of lead at SS (``sram_clock_lead``), and the clock report holds the lead to 63 ps at FF. The first layout reached 146.3 to 171.4 ps at SS before routing. The skew bound stays 25 ps and the hold margin 5 ps. ``make hold-gap`` measures the flow's hold slack against the sign-off's on the final layout, and the square outline's own margin is raised if the gap reaches it.

Spare cells
~~~~~~~~~~~

The grid keeps release 1.3's pitch of 40 x 35.1 um and group contents, and is centred on the square core: 8 columns from 11.74 um and 9 rows from 11.34 um, so that the outer sites stand 8.5 and 9.2 um from the core edges against 20 and 17.55 um on release 1.3's grid. Along the north and south edges a row of sites at half the pitch stands a quarter pitch inside the core, over the span of that edge's pins, where the port stages sit. The regions' boxes run from the 2nd to the 98th percentile of their cells, which brings outlying cells of small regions within reach.

The reach of each region is set here, before the final layout, by release 1.2's rule of 18 ps for a gate level and 0.87 ps/um each way, from the slack of the routed square layouts rows-1 and rows-2, which had the packer far from its pins and so the least slack on its paths:

========= ======================================================== =====
region    slack on the first square layout                         reach
========= ======================================================== =====
registers pclk paths of 10 ns, and the APB read path as in 1.3     25 um
control   addresses into the banks, +32.6 ps at worst              25 um
stream    FIFO and record paths; port stages -2.4 to +17.9 ps      30 um
other     lanes, stores, accumulators, ingest, solver              50 um
========= ======================================================== =====

The stream keeps release 1.2's 30 um. Its port stages on ``res_tready`` and the result outputs had less slack than one spare gate costs at any distance on those layouts. With the packer by its pins, the final layout gives ``res_tready`` about +20 ps and the outputs over +100 ps (runs/square.rst). A cell that lies beyond its region's reach less 5 um at the spares stage gets a group of its own there (``spare_fill_margin``), so that the moves of later stages leave it within reach, and ``make check-spares`` lists any cell that still lies beyond.

On the released square layout the stage had 166 sites: 72 on the grid, 84 at half pitch over the regions (solver 40, ingest 16, control 10, stream 10, registers 8) and 10 along the pin edges (8 north, 2 south). It placed 146 of them and skipped 20, 14 on the grid and 6 over ingest, each with no free row span within 20 um because it lies over an SRAM row. One cell of the pass control then got a group of its own, so the layout holds 147 groups, 67 with flops, in 256.7 um2 (1.3% of the standard-cell area).
