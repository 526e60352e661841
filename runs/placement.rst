Placement runs
==============

place-lanes2-rvt (4ab0f67)
--------------------------

The first full-size synthesis at two lanes, mapped to LVT and RVT, gave 152,872 cells: about 41,000 a lane (the warp alone 17,500) and 69,000 shared. The placed worst setup slack at SS was -203 ps with -246 ns of total negative slack::

    u_lane.u_depth_update multiplier stage   -203 ps
    solver divider                           -122 ps
    frame-store read path                     -83 ps
    u_stream                                  -67 ps
    accumulators (u_accum.acc)                -34 ps

The lane stages each hold one 16x20 multiply, which takes 650 to 680 ps alone at SS in LVT and more in RVT, so the lanes cannot meet 709 ps in RVT. The cell count at two lanes is also past what the sign-off fits on this machine (about 110,000 cells on ASAP7).

Fix. ``LANES`` is set to 1, the legal value nearest 85,000 cells (108,000 against 153,000). Synthesis maps to LVT alone, since LVT is unrestricted. The repair stage repairs in LVT first, then swaps the paths that still fail to SLVT, gives spare slack back, and repairs again after legalization with SLVT barred.

place-lanes1-lvt (faf689a)
--------------------------

==================== ================ ================
figure               place-lanes2-rvt place-lanes1-lvt
==================== ================ ================
synthesized cells    152,872          107,614
WNS at SS            -203 ps          +6 ps
TNS at SS            -246 ns          0
SLVT share           0                17.7%
placed utilization   63.7%            64%
==================== ================ ================

The LVT repair alone ended at -120 ps (``u_solver.u_multiplier`` and ``u_warp.vf``). The SLVT swap took it to +10.8 ps at 25.6% SLVT, over the specification's quarter. Giving spare slack back brought the share to 20.8%, and the repair after legalization to 17.7% at +6 ps. ``make check-floorplan`` passed on this layout, with 16 chains (15 of 1,305 to 1,306 clk flops and one of 1,055 pclk flops). It failed as it should on a copy with 40,000 cells swapped to SLVT (43.5%). A trial global route used 23.6% of the routing resources, with the tightest spot at 108% and 0.5% of the die above 100%.

Not run: the clock tree, routing, extraction and the sign-off command's timing. The SRAM early clock is not built, so the frame-store read path has no offset yet. The +6 ps leaves no margin for the tree and the wires.

.. image:: placed_lanes1.png
   :width: 600

Early sign-off on place-lanes1-lvt
----------------------------------

``signoff run signoff/tateyama_emu.toml --early`` on the placed DEF ended in SIGNOFF PARTIAL: lock, placement (taps), exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21) passed, with 89,662 timed endpoints and 10 exceptions covering 2,152 endpoints. It notes that ``rst_n`` and ``presetn`` are timed by set_max_delay alone.
