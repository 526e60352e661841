Runs of the square derivative
=============================

These runs laid out the one synthesized netlist of release 1.3 (122,139 cells) in the square outline (Tateyama-EMU floorplan and clocking, section Square derivative), at ``clk`` 667 ps with scan, clock gates, spares, OCV and uncertainty in from the first run. Timing is the layout tool's own: SS for setup, FF for hold, from the placement estimate up to the clock tree, the global routes at ``global_route`` and extracted wires after routing. Classes come from ``make slack-classes`` and ``make move-classes``. Runs with a folder under ``build/runs/`` or a trial checkout ran working-tree changes on top of the commit named. Every run used 8 threads.

wide-check: release 1.3's layout after the outline split
--------------------------------------------------------

``make final OUTLINE=wide`` on f08787e, which moved release 1.3's settings into ``flow/wide/`` and its macro and pin placement into the outline's folder, rebuilt every stage from the floorplan on. The final DEF is 1205bb58, release 1.3's byte for byte. The check was repeated on the release commit (see the end of this page).

rows-1 and columns-1: the two arrangements
------------------------------------------

Both arrangements ran with release 1.3's settings otherwise (placement density 0.6, no region). At placement, with ideal clocks and the placement estimate:

=================================== ============== ==============
at placement, SS                    rows-1         columns-1
=================================== ============== ==============
worst setup slack                   -25.8 ps       -68.3 ps
total negative slack                -5,114 ps      -23,918 ps
ends under 30 ps                    1,489          1,598
lane warp                           -25.8 ps       -68.3 ps
sampler and depth multiplies        -25.4 ps       -56.6 ps
accumulator loops                   -0.3 ps        -31.2 ps
solver                              -11.5 ps       -38.9 ps
result stream                       +14.3 ps       -33.8 ps
``res_tready``                      +7.6 ps        -10.0 ps
=================================== ============== ==============

The rows were kept (Tateyama-EMU floorplan and clocking, section Square derivative): ``square/rows_placed.png`` and ``square/columns_placed.png`` show the placements. rows-1 went on to routing. It reached -47.9 ps after the clock-tree repair, -10.2 ps at global route with 25.9% SLVT, and -3.2 ps after the routed repair, with 870 hold buffers and 1,292,290 um of wire. The sign-off's ``slack`` group on it read +1.1 ps of setup and +5.7 ps of hold, but the SLVT share broke the quarter. Its lane classes were 13 to 16 ps worse than release 1.3's at placement, with the cells spread at release 1.3's density over a band between the rows that is 32 um taller. The result packer sat 162 um from its pins (``make move-classes``: outputs +17.9 ps, ``res_tready`` +12.7 ps).

Fix: a placement density of 0.7 for the square outline.

rows-2: density 0.7
-------------------

At placement the lane warp came to -12.7 ps and the total to -1,241 ps (release 1.3 at its placement: -12.4 ps and -865 ps), and the global route's estimate of wire fell from 1,584,501 to 1,497,608 um. After the clock tree, ``res_tready`` was the worst end (-27.8 ps). At global route the repairs went by that end and could not move it, so the SLVT pass changed nothing (10.9% SLVT) and left the lanes: -5.45 ps after the routed repair, ``res_tready`` -2.4 ps with its registers 145 um from the pin, the outputs +7.1 ps at 151 um. 1,242 hold buffers, 1,221,361 um of wire.

Fix: hold the result packer by its pins.

rows-3 to rows-8: the packer in a region
----------------------------------------

``u_stream`` in an inclusive region over the south row's free east end, placed at 0.7:

======== ============================================ ================= ===========================================
run      region                                       placement worst   after the tree
======== ============================================ ================= ===========================================
rows-3   240.0 to 300.24 um by 2.16 to 150 um         -27.6 ps          not run
rows-4   252.0 to 300.24 um by 2.16 to 100 um         -24.2 ps          not run
rows-5   two regions, output stage below 30 um        -135.4 ps         not run
rows-6   252.0 to 300.24 um by 2.16 to 86 um          -12.0 ps          skew 91.6 ps, 140 ps slew; global route
                                                                        -20.4 ps with 27.6% SLVT
rows-7   rows-6 at density 0.65                       -14.3 ps          skew 87.1 ps; global route -49.4 ps
rows-8   244.0 to 300.24 um by 2.16 to 130 um         -10.0 ps          skew 96.3 ps, 202 ps slew; stopped
======== ============================================ ================= ===========================================

The group stayed in the database, and the legalizer keeps every cell outside a group out of its region. The port buffer of ``res_tready`` landed 50 um west of its pin, in a depth bank's channel, and ``res_tready`` missed by 6 to 10 ps at placement. The clock tree's leaf buffers for the FIFO's gated branch (2,145 registers) stood outside the corner, and those registers saw 124 to 202 ps of slew.

Fix: the region holds the packer during global placement only, and goes before legalization.

rows-9 to rows-14: the region for global placement, and the repairs
-------------------------------------------------------------------

=================== ============================ ========== ========== ========== ========= ===== ======
run                 change on top of the last    placement  clock tree global     routed    hold  SLVT
                    kept run                                           route      repair
=================== ============================ ========== ========== ========== ========= ===== ======
rows-9              region before legalization   -15.3      -30.9      -3.1       +2.6      +5.4  25.9%
rows-10             SLVT given back after the    -15.3      -30.9      -5.0       -0.4      +5.1  24.9%
                    tree and at global route
rows-11             rows-10 at density 0.75      -13.7      -9.6       -12.1      -6.6      +5.9  29.6%
rows-12             rows-10, repair closing      +14.2      -36.1      -9.5       -4.0      +5.1  14.5%
                    every reachable end (hooks)
rows-13             rows-12, scan flops sized    +12.4      +6.2       +1.6       +4.3      +5.1  16.6%
rows-14             rows-10, scan flops sized    +16.4      -23.7      +7.7       +4.6      +5.3  18.0%
=================== ============================ ========== ========== ========== ========= ===== ======

Setup and hold in ps, the hold after the routed repair. rows-9 gave the tree back its 14.8 ps of skew, but the SLVT pass after the tree swapped 28.9% of the cells while the worst end was ``rst_n_out`` to ``res_tvalid`` (-30.9 ps), which no swap can mend. Giving SLVT back (rows-10) kept the share under a quarter but cost 3 ps. A denser placement (rows-11) crowded the global route. Closing every reachable end (rows-12) cut the SLVT to 14.5% and left one path: ``yy_high_4`` to ``vf_5`` in the warp, -4.0 ps after routing, all in SLVT except its launching flop, an ``SDFHx1_ASAP7_75t_L`` with 75.6 ps from clock to output, which the flow's barred cells kept from being sized. With the rising-edge scan flops free to be sized, 2,083 flops took a larger or SLVT size (640 of them ``SDFHx4``), and both runs met after routing. rows-14 needs no change to the layout hooks, keeps 3,700 fewer cells than rows-13 and more slack, and is kept: 1,118 hold buffers and 1,284,981 um of wire.

rows-15: a group for cells beyond their reach
---------------------------------------------

rows-14's layout (commit 4e9582a, final DEF 0d315374) failed ``make check-spares``: 14 cells of the pass control lay 26.1 to 27.6 um from a group, against the region's 25 um, after repair and legalization had moved them. The spares stage now gives a group of its own to the cell that lies farthest beyond its region's reach less 5 um, one at a time (``spare_fill_margin``). It added one group, for the pass control (147 groups, 67 with flops, 256.7 um2; 20 sites had no room), and the check passed every region, the pass control at 16.1 um at worst. The one group moved the rest of the layout: +4.5 ps setup and +5.2 ps hold after routing, 23.0% SLVT, 894 hold buffers (commit 35dfbd5, final DEF e71aa77e).

signoff-11 is ``make signoff-outline OUTLINE=square SIGNOFF_FLAGS=--record`` on this layout (working tree at 12224c3): ``SIGNOFF PASS tateyama_emu_square: 29 passed; not applicable: frozen, antenna, levels, faults, record``, goals 7 of 7, setup +9.8 ps, hold +3.7 ps, 142.1 mW, 1,278,200 um of wire, in 24.8 minutes. Its own checks are not a record: the next layout (rows-16) was rebuilt in the same build folder while they ran, and the chain check and scan flush read a mix of the two layouts' files and failed. Both passed on rows-16 alone. The review's finding Q3 also showed in them: one spare flop of this layout hung on a clock gate's input net, 92 ps ahead of the register mean, which the clock report's new spare flop item failed.

rows-16: the review's fixes
---------------------------

The layout of 68266c8 (final DEF 07d390e6), which release 1.4 signs off. From the review (doc/design_review.rst, Q3 and Q6): clock gates are no choice for a spare flop's leaf, and the ``scan_en`` tree takes clusters of 24.

=============== ========== ========= ======== ============
stage           setup (ps) hold (ps) SLVT     note
=============== ========== ========= ======== ============
placement       +12.7                8.4%
clock tree      -8.6       +5.4      8.0%
global route    +5.8       +5.2      21.7%    overflow on 97 gcell edges, 0.7% of the die over 100%
routed ECO      +3.3       +5.3      21.7%
=============== ========== ========= ======== ============

1,137 hold buffers (13 scan path, 23 scan port, 1,101 functional), 147 spare groups, 1,282,290 um of wire. ``make move-classes OUTLINE=square`` (runs/reports/move_classes_square.txt) gives, at SS on the routed wires:

========================================= ======= ======== ======== ========
class                                     ends    slack    release  median
                                                  (ps)     1.3      (um)
========================================= ======= ======== ======== ========
pixel inputs to ingest, ``pix_tready``    69      +61.7    +41.2    11.9
ingest to the frame banks                 3,233   +81.5    +44.2    33.1
frame and depth banks to the lanes        2,653   +24.2    +16.2    112.0
lanes to the accumulators and solver      2,031   +67.0    +81.9    4.8
depth update and record to the packer     2,402   +80.7    +31.6    52.0
packer to the result outputs              67      +111.6   +101.6   12.2
``res_tready`` to its registers           134     +12.9    +23.7    13.9
APB bank, crossings and ``irq`` (pclk)    1,261   +406.1   +392.7   202.0
reset synchronizer to the handshakes,     18      +49.1             214.6
scan outputs
========================================= ======= ======== ======== ========

``res_tready`` keeps the least: its 134 registers sit by the pin, but the clock reaches them about 55 ps before the mean arrival that the input delay counts from, as in release 1.3.

Wire length
~~~~~~~~~~~

The square layout has 1,282,290 um of signal wire against release 1.3's 1,258,597 um (+1.9%). The difference is all in the vertical layers: M3, M5 and M7 carry 772,013 um against 663,729 um (+108,284 um), and M2, M4 and M6 carry 510,274 um against 594,866 um (-84,592 um). The data now runs north to south: from the pixel pins on the north edge through ingest to the frame banks of both rows, and from the band between the rows down to the packer in the south-east corner, across a die 55.6 um taller, where release 1.3 ran west to east along its rows.

signoff-12: the record run
--------------------------

``make signoff-outline OUTLINE=square SIGNOFF_FLAGS=--record`` on ceccbb1 (rows-16, final DEF 07d390e6): ``SIGNOFF PASS tateyama_emu_square: 29 passed; not applicable: frozen, antenna, levels, faults, record``, then every own check of the square layout passed, in 24.8 minutes (runs/reports/signoff_12.txt). Its figures replaced signoff-11's rows in ``signoff.csv``.

=========================== =================================================================
group or check              signoff-12
=========================== =================================================================
``slack``                   setup +12.2 ps, hold +4.5 ps, 95,366 timed ends
``goals``                   7 of 7: die 303.48 x 303.48 um (92,100 um2, sides 0.00 um apart),
                            power 142.05 mW, frame latency 125,497 cycles
``ir``                      passed, 14 pin shapes a rail on M9, at 6.4 mW a SRAM
``drc``                     the deck's default window draw, clean
wire                        1,282,300 um
own checks                  floorplan, chains (15 of 1,401 or 1,402 flops, pclk 1,103),
                            routed layers and M7, clock report at SS, TT and FF (slew 40.1 ps,
                            SRAM lead 148.3 to 175.8 ps at SS and 75.5 to 99.7 ps at FF,
                            gate enables +80.3 ps at SS at worst, spare flops within the skew
                            bound), accumulator loops +35.1 ps, exceptions, 1,137 hold buffers,
                            SLVT 21.7%, spares (147 groups), views, scan flush, reset check,
                            equivalence (29 s)
``make hold-gap``           worst gap 3.7 ps against the 5 ps margin, which stays
=========================== =================================================================

DRC draws
~~~~~~~~~

Four more draws of the DRC deck's windows (``signoff run ... --only drc --seed N``, seeds 2 to 5, about 9 minutes each) passed on the same layout.

ci-1 and ci-2: CI with both layouts
-----------------------------------

ci-1 is ``.ci/run`` in a fresh clone of f0bdcf9 under /work with an empty ``HOME``, on an idle machine: exit 0 in 33.3 minutes, over the specification's aim of 30. The function groups were done after 6 minutes. The square lane took 27.1: 8.8 for the flow, its early sign-off (3.3 minutes), its checks and its equivalence proof, then 18.3 for the sign-off's layout groups, whose ``constrained`` and ``sdc`` items end last (``routing`` ended after 13.9). The wide layout followed it and added 6.1 minutes, with its placed and final DEF equal to release 1.3's.

Fix: the wide layout now runs on the function groups' cores once they are done, beside the square lane, and the square lane leaves out its early sign-off, whose ``constrained`` and ``sdc`` groups it runs again on the final layout (fa180c8, 90c36b4). ci-2 is ``.ci/run`` in a fresh clone of 90c36b4, the release commit, with an empty ``HOME``, on an idle machine: exit 0 in 23.8 minutes. The square lane's sign-off groups ended 18.1 minutes after they started (``routing`` after 13.3), and the wide layout's placed and final DEF equalled release 1.3's.
