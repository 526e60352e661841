Spare cells in the base layout
==============================

Release 1.2 adds 118 spare groups to the base layers (Tateyama-EMU floorplan and clocking, section Spare cells). The RTL is release 1.1's, so the base had to meet every figure of release 1.1 with the spares in place, and the first layouts with spares did not: the hold buffers, 1,563 on release 1.1, rose to between 2,118 and 4,339.

Six layouts were run, each from synthesis with the flow of the working tree on top of 5fa6cd4. Setup is the flow's routed worst slack at SS after the ``eco`` stage, and the hold buffers are those of ``reports/hold_buffers.txt``:

======= ================================ =================================== ================ =============== ========== ============
run     spare flops                      clock tree                          SRAM lead target lead at SS (ps) setup (ps) hold buffers
======= ================================ =================================== ================ =============== ========== ============
spare-1 236, every group                 sinks of the tree                   155              167.7 to 195.4  +9.2       4,339
spare-2 236, every group                 hung on the nearest leaf            155              161.0 to 188.8  +8.6       3,205
spare-3 120, near free-running registers sinks of the tree                   155              157.1 to 184.7  +10.2      2,118
spare-4 120, near free-running registers hung on the nearest register's leaf 155, trimmed     161.0 to 188.8  +10.0      2,886
spare-5 120, near free-running registers hung on the nearest register's leaf 145, trimmed     150.8 to 178.6  +10.1      1,068
spare-6 124, clocks chosen per site      hung on the nearest register's leaf 145, trimmed     148.9 to 176.3  +2.9       3,002
======= ================================ =================================== ================ =============== ========== ============

The spare flops first went into the clock tree as sinks. Groups far from any register got leaves of their own, and the register tree came out 16 ps deeper (355.4 to 365.7 ps against 338.8 to 350.4 ps at the tree stage), so the SRAMs led the registers by 7 ps more. Most of the added buffers delay the SRAM read data into the frame store (986 nets out of an SRAM with a hold buffer, 276 on release 1.1). Hanging the flops on the nearest leaf after the tree is built (spare-2) gave back release 1.1's tree, but flops up to 125 um from their leaf slowed the leaves of the accumulators and the frame store, whose ends then took 574 and 3,490 buffer pins. Keeping the flops within 10 um of a free-running register of their clock (spare-3) moved the tree less, but it still came out 18 ps deeper.

From spare-4 on, the tree is built without the spare flops, and each joins the leaf of its nearest free-running register, at most 16 um away. The clock report of spare-5 then showed that the hold on the SRAM read data follows the SRAM lead at FF, which the tree stage reached by whole delay buffers of about 17 ps: release 1.1's lead overshot the 155 ps target by 6 ps at SS, spare-1's by 13 ps. The target drops to 145 ps, which leaves 16 ps over the 63 ps needed at FF on release 1.1's ratio of FF to SS lead, and the stage now takes the slower buffer sizes where a whole buffer would overshoot. spare-5 has 1,068 hold buffers, 544 of them behind the frame store's read multiplexers and 128 straight out of an SRAM.

spare-6 answered a review finding (doc/design_review.rst, E4): each group took the clocks of the free-running registers near it, one flop of each clock where both stood, instead of ``pclk`` inside the box of the ``pclk`` flops. Its 124 flops moved the placement enough to give a different tree (357.3 to 366.2 ps at the tree stage), a solver whose ends took 1,029 buffer pins, and 3,002 hold buffers. The box stays, and the finding stays open.

The hold buffer count moves by hundreds between layouts that differ only in a few cells, and the 2,000 bound is met by spare-5 alone. spare-5 is the layout of 1bb0373, rebuilt byte for byte by a second ``make final`` (the same ``final.def``), and the base that release 1.2 signs off.
