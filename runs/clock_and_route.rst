Clock tree and routing runs
===========================

These runs took the placed design through the clock tree, routing and fill. Timing is the layout tool's own: SS for setup and FF for hold, 5% OCV, the 10% SRAM derate, and 21 ps (setup) and 8 ps (hold) uncertainty. The placement estimate is used up to ``cts_repair``, the global routes at ``global_route``, and the extraction of the routed wires at ``eco``. The sign-off's own figures are in ``signoff.rst``.

SRAM clock branch (cts-dev, on the place-lanes1-lvt placement)
--------------------------------------------------------------

The SRAMs must be clocked early enough to cover their 50 ps hold plus 8 ps uncertainty at FF, which is about 130 ps at SS on these paths. The first three ways of building that lead failed:

=============================================================== ============================== ==============
way                                                             SRAM lead at SS                setup after
=============================================================== ============================== ==============
gates hung on the nearest early tap of the register tree        -194 to +175 ps                -386 ps
gates climbing the branch of their nearest leaf                 -194 to +110 ps                -395 ps
a second tree builder run on a branch from the clock port       54 to 70 ps                    not repaired
own branch (root, row trunks, pair buffers) and delay buffers   146 to 175 ps (3 buffers)      -12.7 ps
ahead of the register tree's root
=============================================================== ============================== ==============

Taps on the register tree loaded its upper nets with long unbuffered wires, which slowed whole subtrees. The tree builder's own branch reached the gates only after 225 to 240 ps, with a 163 ps slew at the gates: each level drove about 100 um of wire. The ``ICGx2`` gates then took 85 ps to drive the 25 fF SRAM clock pin, so they are upsized to ``ICGx5`` (52 ps). The own branch has three buffer levels against the register tree's nine, and the buffers put in ahead of the register tree's root are shared by every register, so they move the ports' reference with them and add no skew between registers.

Write data and bank inputs (r1, then the frozen RTL)
----------------------------------------------------

With the SRAMs leading by about 150 ps, the worst paths after the tree were SRAM inputs driven from far registers:

======================================================================= ========= =========== ========
path                                                                    slack     distance    skew
======================================================================= ========= =========== ========
``u_frame_store.write_data[125]`` to frame group 0 bank 3 ``wd_in``     -76.9 ps  275 um      -216 ps
``lane[0].u_lane.u_depth_update.rho_new[15]`` to depth bank 2 ``wd_in`` -49.2 ps  246 um      -194 ps
``u_depth_store.write_bank[0]`` to depth bank 0's clock gate ``ENA``    -20.3 ps  157 um      -238 ps
======================================================================= ========= =========== ========

The frame write data now has a copy at each bank pair (commit fcc7889), and every depth bank input comes from a register beside its bank (b7d4682). The terms' rounding shift of t3 to t5 moved into a stage that only delayed them, since ``c4_2`` and ``c5_2`` missed by up to 12 ps on the routed layout of r1.

=============== ========= ========== ========== =========== ==========
run             placed    clock tree global     routed      after ECO
                                     route      (extracted)
=============== ========= ========== ========== =========== ==========
cts-dev         +6        -76.9      --         --          --
r1              +1.7      -12.7      -17.0      -16.2       -12.4
flow3           +8.9      -4.3       -7.1       -0.1        +0.2
f2              +6.2      -11.5      -21.0      -16.6       -15.9
f4              -9.6      -23.3      -26.7      -21.7       -20.7
final           +15.7     +12.4      +6.3       +6.0        +6.0
=============== ========= ========== ========== =========== ==========

Setup WNS in ps at SS. Hold after the ECO was +12.8 ps (r1), +13.8 ps (flow3) and +8.5 ps (final) at FF, against a repair margin of 10 ps. The router left no violations in any run, and global routing left 42 (r1), 59 (flow3) and 102 (final) gcell edges over the adjusted capacity, every one with free tracks. flow3 was the first whole sign-off run (``signoff.rst``).

f2 added a buffer on every port, which the sign-off's electrical check asked for, and f4 held two copies of each warp saturation flag. Neither moved the warp's stage 5 (``xx_high_4``, ``yy_high_4`` or ``xy_high_4`` to ``uf_5`` and ``vf_5``), which stayed the worst path of every run at -12 to -21 ps. That stage added the rotational flow, saturated it, added the translational flow and saturated again, two carry chains in a row. The flag copies were taken out again, and the stage now forms the whole flow in one sum of seven operands, with the saturated cases summed alongside (cdfa62b). The final run also bars ``FAx1`` (below), which synthesis had used for 5,036 adder bits.

==================================== ========= ========= ========= ==========
final run at commit 56964b1          cells     SLVT      area      hold bufs
==================================== ========= ========= ========= ==========
synthesis                            121,737   0%        53,000    --
detail place                         135,595   5.1%      56,738    0
after global route and ECO           145,889   8.8%      57,751    10,120
==================================== ========= ========= ========= ==========

Cells are core cells (taps included, fillers not), and areas are in um2. Hold buffers sit mostly on the scan inputs of the next flop in a chain (about 6,000 in flow3) and on short flop-to-flop paths. They are repaired at FF with a 10 ps margin, and the sign-off read 13 ps of hold slack on flow3, so the margin could come down and take buffers with it. That has not been tried.

FAx1 and the V1 corner rule
---------------------------

The first whole sign-off run found 2,846 ``V1.S.2`` markers (corner spacing of V1 cuts with 5 nm M2 end caps, 23 nm) in the 185 windows that its deck sampled. In 200 sampled markers, every one lay between a router via and the inner V1 of an ``FAx1`` full adder. The LEF does not state the rule, so the router cannot keep it. ``FAx1`` is now barred in synthesis and repair. Synthesis then grew from 112,260 to 121,737 cells and from 51,890 to 53,000 um2, and the frozen outline was taken from that synthesis.

Skew bounds (skewA, skewB)
--------------------------

On r1, the remaining misses were inside the lane, with 13 to 21 ps of skew between launch and capture. A tree built with ``-max_skew 15`` (skewA) and one with ``-max_skew 25 -useful_skew 20`` (skewB) came out identical to r1's (8 ps of tree skew, the same repaired slack to the picosecond), so the bound was left at 25 ps and the lane stage was fixed in the RTL instead.

What was not run
----------------

The clock report of these runs was read at SS only, except flow3's and the final run's, which ``make layout-checks`` read at all three corners. On the final run the SRAMs lead the mean register arrival by 160 to 177 ps at SS, 110 to 126 ps at TT and 81 to 98 ps at FF, against 63 ps needed at FF (``reports/clock_tree.txt``). Antenna checks found nothing because the kit's LEF has no antenna rules.
