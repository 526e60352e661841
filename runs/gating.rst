Clock gates, scan order and hold margin
=======================================

These runs built release 1.1's layout: the RTL with ten new clock gates (Tateyama-EMU plan, section Clocking), the scan chains stitched again after the clock tree, and a hold margin of 5 ps (Tateyama-EMU flow, sections Scan order and Hold margin). Outline, pins, power grid, M7 reservation, SRAM rows and routing targets are those of release 1.0.

Scan order and hold margin
--------------------------

The release-1 power table and the hold buffer count started this work. A count of release 1.0's final database by class (``flow/hold_buffers.tcl``) found 3,988 of its 6,868 hold buffers between one flop's QN and the next flop's SI, on links between flops under different leaves of the tree. Trial layouts of the release 1.0 RTL with the chains stitched again after the tree, repaired to margins of 3, 4 and 5 ps, gave the per-endpoint drift and the gap to the sign-off's timing in doc/flow.rst. The worst gap from the flow's routed hold slack to the sign-off's was 3.4, 4.2 and 4.8 ps, always on one scan link whose clock paths split near the root. The release 1.0 RTL with margin 5 ps then had 1,364 hold buffers (2 on scan links), and the sign-off's ``slack`` group passed with setup +13.2 ps and hold +4.7 ps.

gate-1: the gated RTL at placement and after the tree
-----------------------------------------------------

The first placement of the gated RTL (commit 22d5d5f) met setup (+16.9 ps on the placement estimate). The placement picture shows the same bands as release 1.0, and the global route ended with 32 to 43 gcell edges over the adjusted capacity, none short of tracks. The placer put each new gate beside its group: every gate lies within 5 um of the centroid of the registers below it, except the frame write gate and the solver's (30 and 24 um), whose groups spread over the four bank pairs and the west end of the band. The clock report on the tree before repair showed the new enables short at SS, because the tree builder hangs each gate just below the root::

    u_ingest.u_pyramid_gate.u_cell                       clk       -42.5
    u_stream.u_fifo_gate.u_cell                          clk        18.7
    u_solver.u_solver_gate.u_cell                        clk        56.0

The pyramid enable ran from ``in_valid`` through two repeaters that serve its 53 loads and a weak OR3 into a long wire (139 ps slew at ENA). The setup repair after the tree resized and buffered these paths, and every gate enable then had 72.4 ps or more at SS, above the plan's floor of 50 ps, so no enable term needed a register of its own.

The same run first routed without the layout hook that keeps hold repair to the margin. Global route then repaired 26 failing ends and padded 4,159 more that already met the margin, mostly on the SRAM read data into ``current_raw`` and ``previous_raw``, and the layout ended with 6,188 hold buffers. With the hook (19182f1) the repair touches only ends short of the margin.

gate-2: the gated layout signed off without its record
------------------------------------------------------

The layout of 6956c1f (synth.v eafe84b3, final.def 9735da90) went through ``make signoff``. The command ended ``SIGNOFF FAIL tateyama_emu (not signed off): 28 passed; failed: rebuilt, record``. Both failures were expected of a new layout: the committed views and runs/signoff.csv still held release 1.0's. Every own check passed, and the goals group passed 3 of 3 (frame latency, die area and the new power goal). The views were committed next (035d3c9), and the record run (signoff-7, runs/signoff.rst) followed.

=============================================== ===================== =====================
figure                                          release-1 (6d41294)   gate-2 (6956c1f)
=============================================== ===================== =====================
power at the workload, estimate                 155.3 mW              133.3 mW
of it: SRAMs                                    87.2 mW               87.2 mW
of it: flip-flops                               37.7 mW               20.9 mW
of it: clock tree buffers                       16.0 mW               10.9 mW
hold buffers                                    6,868                 1,563
of them on scan links (flop to SI)              3,988                 4
core cells at the end, without fill, decap      141,778               136,944
and taps
synthesized cells                               121,737               122,113
SLVT share                                      7.9%                  9.2%
setup, worst (func, SS)                         +9.0 ps               +13.3 ps
hold, worst                                     +8.3 ps (FF)          +4.3 ps (SS)
static IR drop, VDD and VSS                     2.29%, 1.24%          1.57%, 1.02%
clock insertion at the registers, SS, mean of   393.7 ps              401.1 ps
the clock report (``make clock-report``)       
clock latency at SS, the sign-off's             not recorded          409.8 ps
``clock_latency_ns``
frame latency                                   125,497 cycles        125,497 cycles
=============================================== ===================== =====================

The flip-flop and tree rows come from the power group's per-instance table (build/signoff/tateyama_emu/power/instances.tsv), split as for release-1. The saving came close to the plan's estimate: 16.8 mW at the flip-flops and 5.1 mW in the tree, against 16.9 and 5.7 mW. The worst hold end is now an SRAM read into ``u_frame_store.current_raw[664]`` at SS (``rd_out[152]``), at +4.3 ps against the 5 ps margin of the flow. The release 1.0 layout's worst hold was a scan link at FF.

Not checked in these runs: the DRC draws beyond the sign-off's own (one draw), and ``make drc-windows``.
