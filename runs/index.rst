Runs
====

Each row is one layout run of the full-size design. Timing is the layout tool's own: the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV, the 10% SRAM derate and the specification's uncertainty, from the placement estimate up to the clock tree, the global routes at ``global_route`` and extracted wires after routing. The sign-off's own figures are in ``signoff.rst``. Overflow counts the gcell edges over the router's adjusted capacity, every one of which still had free tracks.

=================== ======= ============= ======== ========== ====== ======== ===== ============ =========== ========
run                 LANES   stage         WNS (ps) TNS (ns)   hold   overflow DRC   cells        utilization commit
=================== ======= ============= ======== ========== ====== ======== ===== ============ =========== ========
place-lanes2-rvt    2       detail place  -203     -246       --     --       --    152,872      63.7%       --
place-lanes1-lvt    1       detail place  +6       0          --     --       --    107,614      64%         faf689a
cts-dev             1       clock tree    -76.9    -3.42      --     --       --    107,614      64%         82fa7dc
r1                  1       routed, ECO   -12.4    -0.40      +12.8  42       0     110,527      64%         63788d5
flow3               1       routed, ECO   +0.2     0          +13.8  59       0     112,260      66%         b7d4682
f2                  1       routed, ECO   -15.9    -0.69      +12.8  --       0     112,260      65%         b7d4682
f4                  1       routed, ECO   -20.7    -0.48      +13.2  --       0     110,389      65%         b7d4682
final               1       routed, fill  +6.0     0          +8.5   102      0     121,737      65%         56964b1
final-2             1       routed, fill  +5.4     0          +8.1   69       0     121,737      64%         12d1e64
gate-1              1       routed, fill  +7.0     0          +4.9   --       0     122,113      64%         22d5d5f
gate-2              1       routed, fill  +9.4     0          +5.1   32       0     122,113      64%         6956c1f
spare-1             1       routed, fill  +9.2     0          +5.2   --       0     122,113      64%         5fa6cd4
spare-2             1       routed, fill  +8.6     0          +5.3   --       0     122,113      64%         5fa6cd4
spare-3             1       routed, fill  +10.2    0          +5.2   --       0     122,113      64%         5fa6cd4
spare-4             1       routed, fill  +10.0    0          +5.1   --       0     122,113      64%         5fa6cd4
spare-5             1       routed, fill  +10.1    0          +5.2   --       0     122,113      64%         1bb0373
spare-6             1       routed, fill  +2.9     0          +5.1   --       0     122,113      64%         5fa6cd4
fold-709            1       routed, fill  -52.4    --         +5.2   --       0     120,586      63%         77e335f
grade-1             1       routed, fill  -1.5     -0.002     +5.1   --       0     122,139      64%         cb82238
grade-2             1       routed, fill  -0.2     0.000      +5.2   --       0     122,139      65%         cb82238
grade-3             1       routed, fill  +3.0     0          +5.1   --       0     122,139      64%         60b875c
rows-1              1       routed, fill  -3.2     -0.031     +5.3   --       0     122,126      64%         f08787e
columns-1           1       detail place  -68.3    -23.9      --     --       --    122,126      64%         f08787e
rows-2              1       routed, fill  -5.5     -0.162     +5.5   --       0     122,126      64%         f08787e
rows-9              1       routed, fill  +2.6     0          +5.4   67       0     122,126      64%         4e9582a
rows-10             1       routed, fill  -0.4     -0.001     +5.1   67       0     122,126      64%         4e9582a
rows-14             1       routed, fill  +4.6     0          +5.3   64       0     122,126      64%         4e9582a
rows-15             1       routed, fill  +4.5     0          +5.2   --       0     122,126      64%         35dfbd5
rows-16             1       routed, fill  +3.3     0          +5.3   97       0     122,126      64%         68266c8
=================== ======= ============= ======== ========== ====== ======== ===== ============ =========== ========

Cells are the synthesized count. final-2 is the layout that signoff-3 to signoff-6 and the release run signed off, rebuilt unchanged from clean checkouts of 6a00ec9, 5e93d72, 9af3b38, 559ffb8 and 6d41294; its overflow is counted after the repair's incremental route (159 edges after the first route, none short of tracks). cts-dev, r1, f2 and f4 ran working-tree changes on top of the commit named: the new clock-tree stages (cts-dev), the frame write copies (r1), a buffer on every port (f2) and copies of the warp's saturation flags (f4), which ``clock_and_route.rst`` describes. gate-1 and gate-2 are release 1.1's layouts, with the clock gates, the scan chains stitched after the tree and the 5 ps hold margin. gate-1 ran the flow of the working tree on top of 22d5d5f, before the hold repair option of the layout hooks, and ended with 6,188 hold buffers. gate-2 is the layout that signoff-7 and the release run release-2 signed off, with 1,563 (``gating.rst``), rebuilt unchanged from a clean checkout of e7b1cd8. spare-1 to spare-6 are the layouts with release 1.2's spare cells (``spares.rst``): all but spare-5 ran working-tree changes on top of 5fa6cd4, and spare-5 is the layout of 1bb0373, which the release signs off, rebuilt unchanged by the release run release-3 from a clean checkout of d4231f3. Their hold is the flow's own after the routed repair to the 5 ps margin. fold-709 is the layout of the commit that folded release 1.2's change into the RTL, at 709 ps, built by that commit's CI; grade-1 to grade-3 are the layouts at 667 ps (``timing_1500.rst``): grade-1 at cb82238, grade-2 with working-tree changes on top of it (more area for slack in the layout hooks, and the routed ECO's SLVT pass), and grade-3 the layout of 60b875c, which signoff-10 signs off and the release run release-4 rebuilt unchanged from a clean checkout of d09a733. rows-1 to rows-16 and columns-1 are the square derivative's layouts (``square.rst``), with ``OUTLINE=square``: rows-1, columns-1 and rows-2 ran working-tree changes on top of f08787e, rows-9 to rows-13 on top of 4e9582a's parent, rows-14 is the layout of 4e9582a, rows-15 of 35dfbd5 and rows-16 of 68266c8, which signoff-12 signs off; the other square runs stopped before routing and are in ``square.rst`` only. Their overflow is counted at global route. The records of the runs that decided something are in ``placement.rst``, ``clock_and_route.rst``, ``gating.rst`` ``spares.rst``, ``eco.rst``, ``timing_1500.rst``, ``square.rst`` and ``signoff.rst``.
