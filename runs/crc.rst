Runs of the result CRC ECO
==========================

These runs made the result CRC (Tateyama-EMU interface, section Result CRC) as a change of release 1.4's square layout, final DEF 07d390e6 (Tateyama-EMU layout flow, section Result CRC ECO). Each started from that database. Timing is the layout tool's own after routing and extraction, in one session with SS and FF loaded, unless a line names the sign-off. Runs crc-1 to crc-4 ran the stage scripts by hand from a working tree, crc-5 ran ``make OUTLINE=square_crc final`` in the checkout, and crc-6 to crc-9 in a trial checkout with the scripts of the working tree. Every run used 8 threads.

crc-1: first cones and leaves
-----------------------------

The patched RTL folded each beat into the remainder in the cycle after it was taken, and counted frames with one 32-bit adder. The stage copied 302 flops and 1,476 logic cells, placed them by their connections (5.7 um of legalization on average, 25 um at most) and hung each group of new flops on a copy of the nearest free leaf's buffer at the group's centre. Routed, before any repair:

- setup -274.7 ps, from ``u_crc.remainder[25]`` to ``u_crc.remainder[23]``: an ``SDFHx1`` driving eight loads with 328 ps of slew, then nine gates.
- hold -67.9 ps, on new scan links.
- The leaf copies put their flops between 343 and 473 ps at SS, against 393 to 429 ps for the base registers. Copies placed at their groups' centres, far from the branch they hung on, and one beside an SRAM leaf, which runs 145 ps early.

Fix: the leaf copies sit beside the leaf they copy, on plain register leaves only, with groups of at most 12; the routed stage repairs the change alone.

crc-2: repair of the change alone
---------------------------------

Repair sized 35 cells and added 48 hold buffers, and left setup at -120.0 ps (hold +3.5 ps). The worst paths were the frame count's 32-bit increment (-120 ps, 17 gate levels) and the remainder loop (-106 ps). Synthesis of the whole patched copy misses 667 ps in the lanes and builds for what is in reach, so it built the new logic for a longer period too, and repair of the change alone cannot restructure it.

Fix in the RTL: the beat's share of the remainder, the parity of up to 64 data bits, is registered a cycle before the loop, and the frame count adds a byte a cycle with registered carries. The unit grew to 171 flops, the change to 340.

crc-3: the accepted beat
------------------------

After repair the change's own paths met, but the base's ``res_tready`` paths into the output stage read -39.3 ps, and ``res_tvalid`` from the reset synchronizer -12.2 ps. The new gate that takes ``res_tready`` had been placed toward ``u_clk_reset`` on the west edge, since it also read the synchronizer's output, and its wire loaded the pin buffer's net with 14.9 fF. Fix: the beat takes the stream's own valid, which the reset closes a cycle later, and the gate stands by the pin buffer; repair ends with an SLVT pass on the change.

crc-4: +3.3 ps
--------------

Setup +3.3 ps and hold +2.0 ps. The accepted-beat path read +1.6 ps with seven hold buffers ahead of the beat flop (``res_tready`` has a minimum input delay of 0).

crc-5: through make
-------------------

``make OUTLINE=square_crc final`` in the checkout, with the ``irq`` term carrying the bank's reset (the equivalence checker had found ``irq`` set by a ``CRC_DONE`` left from before ``presetn``). Setup +3.5 ps, hold +5.0 ps. The sign-off's layout groups (run crc_try2, ``--only`` the layout groups) passed ``slack`` at every corner and mode (+12.2 ps setup, +4.5 ps hold, the base's worst paths), ``equiv``, ``crossings``, ``structure``, ``placement``, ``routing`` and ``sdc``, and failed:

- ``frozen``: ``clock_tree``, 372 changes, all new buffers and flops (no ``except`` list yet).
- ``electrical``: a scan link from a base flop to a run 167 um away, buffered by repair to 410 ps of slew; and ``apb_pwrite``, whose pin buffer is a repair buffer that the stage did not find by name, so the new decode read the port directly.
- ``clocks``: 34 new ``pclk`` flops at 78 ps of clock slew at TT, on leaf copies far from their flops.

The design review's findings X1 to X14 (doc/design_review.rst) came from this state.

crc-6 to crc-9: taps and branch copies
--------------------------------------

Each base net that the change reads now gains a tap beside its driver, repair holds every base net, and the routing stage checks that no base pin changed net. On the first try it stopped: repair had buffered a scan link's base net and re-driven 14 base pins. With the taps it kept all 1,560.

The leaf copies hang on copies of their branch's buffer. Measured with ``make crc-check-clock-shift`` against the base at SS:

========= =============================================== ================= ================== ===================
run       clock leaves                                    base pins moved   new clk flops      new pclk flops
========= =============================================== ================= ================== ===================
crc-6     branch copies beside their branch, groups of 16 7.6 ps at most    422.9 to 448.2 ps  236.6 to 259.9 ps
crc-7     branch copies at their leaves' centre           21.6 ps at most   424.2 to 451.7 ps  243.1 to 259.2 ps
crc-8     pclk leaf copies on the base branches           18.3 ps at most   423.5 to 448.1 ps  226.7 to 252.3 ps
crc-9     four leaves to a branch copy, pclk groups of 8  12.9 ps at most   420.6 to 453.0 ps  224.2 to 263.2 ps
========= =============================================== ================= ================== ===================

The base registers span 421.4 to 457.8 ps on ``clk`` and 210.5 to 221.0 ps on ``pclk``. Two placements that pulled the CRC registers toward the record's latest copy, and the CRC unit toward the port stage, left the ``apb_prdata`` read path 48.8 ps short and the remainder loop 18 ps short, and were dropped. The new ``pclk`` flops lie between the CRC unit and the APB pins, far from the ``pclk`` tree's branches, and arrive 17 to 50 ps after the latest base ``pclk`` register at SS whatever the leaves. ``pclk`` runs at 10 ns, and the paths into and out of them are timed and repaired for hold, so their arrival is stated, not bounded. The layout keeps crc-6's tree with ``pclk`` groups of 8, one branch copy per base branch.

crc-10: the released layout
---------------------------

crc-9's stages in the checkout (``make final OUTLINE=square_crc``), final DEF 0742ad74. The spare check of the own checks found 2,486 spare cells no longer fixed: the routing stage had set every base cell back to placed after locking it, where release 1.4's layout holds 11,319 fixed cells (taps, spares, SRAMs). The stage now restores each cell's own status, and the rerun gave the same wires with 11,319 fixed cells. The layout rebuilds byte for byte from the committed files (0742ad74 twice), and the change's first layout without the fix (349f0b06) had passed every layout group of the sign-off.

========================================= ==============
crc-10, flow's timing after the stage     figure
========================================= ==============
setup, SS (the base's ``res_tready``      -1.1 ps
paths in the flow's session)
hold, FF                                  +4.7 ps
cells added by the stages                 2,050
repair buffers                            32
base pins on changed nets, re-driven      0 of 1,560
legalization of the new cells             4.9 um mean, 20.8 um at most
new leaves and branch copies              22 and 6
base clock pins moved, SS and FF          8.2 and 4.6 ps at most
========================================= ==============

The flow's session reads the base's ``res_tready`` paths 1 to 7 ps worse than the sign-off, whose input delay counts from its own extracted clock mean; the sign-off's ``slack`` group passed every corner and mode on this layout (signoff-13).

ci-3: CI with the change
------------------------

``.ci/run`` in a fresh clone of a14b6f0 under /work, with an empty ``HOME`` and build folder, on an idle machine: exit 0 in 27.0 minutes. The function groups of the square configuration passed on 7 cores and the wide layout followed them to its final database, equal to release 1.3's digests. The square lane built the square layout to its final database, equal to release 1.4's digests, then the change: its stages, its chains (1,417 and 1,418 flops, chain 15 1,204), 1,161 hold buffers, SLVT, the new clock leaves and clock arrivals, the two proofs (30 s for the patched synthesis against the patched RTL), and the sign-off's ``constrained``, ``sdc``, ``frozen``, ``macros``, ``grid``, ``routing`` and ``slack`` groups on it, ``SIGNOFF PARTIAL tateyama_emu_square_crc: 7 passed``. The ``routing`` group took 14.1 minutes of the lane.

ci-4: CI with the CRC's benches
-------------------------------

After the release, the function lane also runs ``make crc-vectors-check``, ``make crc-bench`` (the twelve runs of the patched bench) and ``make crc-unit`` (four seeds), about 3 minutes on one core in a fresh clone. ``.ci/run`` in a fresh clone of 6c7a552 under /work, with an empty ``HOME`` and build folder, on an idle machine: exit 0 in 29.2 minutes, 0.8 minutes within the aim of 30. The patched model replayed every case's CRCs, the patched bench passed 12 of 12 runs and the unit bench its four seeds. The square lane stays the longer one and ended last, with ``SIGNOFF PARTIAL tateyama_emu_square_crc: 7 passed`` (``routing`` 928 s, ``constrained`` and ``sdc`` 1,156 s into its sign-off); it took 2.2 minutes more than in ci-3, since the CRC's benches and the wide layout now share the cores with it for longer.

crc-11: the trace comparison under one stimulus
-----------------------------------------------

``make crc-trace`` and ``make crc-trace-bad-input`` in a fresh clone of 2cab2b6 under /work, from an empty build folder, after the comparison was changed to drive both designs from the patched bench run's recorded inputs (Tateyama-EMU verification, section Release 1.5 checks). Before the change, the base ran the patched bench itself, and ``apb`` and ``reset_apb`` parted at ``clk`` cycle 679,442 and 1,957,478, where the bench times an access from a CRC's arrival.

============== ========= ======================== ==============
run            lines     equal only under masks   replay steps
============== ========= ======================== ==============
workload       432,899   192                      865,637
backpressure   440,095   271                      880,028
apb            827,143   52,528                   1,653,978
commit         205,815   191                      411,556
malformed      351,641   591                      703,177
conflict       126,614   143                      253,183
limits         279,937   287                      559,772
reset_core     284,248   399                      568,401
reset_apb      2,844,325 9,468                    5,687,731
reset_both     1,116,204 29,614                   2,232,727
power_up_40    75,421    112                      150,816
power_up_100   75,421    96                       150,816
============== ========= ======================== ==============

All 12 runs replayed on the patched RTL to their bench traces line for line and compared equal on the base under the masks: exit 0 in 9.3 minutes, about 3.5 of them building the three simulations. ``make crc-trace-bad-input`` then passed the four masked plants, failed the five others, and the replay failed each of the three plants in an input record (a ``clk`` edge dropped differs at trace line 142,130, the record cut in half ends at line 142,123, a step that does not parse stops the replay): exit 0 in 41 seconds. Without a patched copy (``ECO_SRC`` at a missing folder) the target stops with ``crc-trace FAIL: no patched copy``.

A first try of the replay differed from the bench run in ``power_up_100`` from trace line 2: the simulator had merged the units' equal reset registers under a different survivor in each build (``ingest_rst`` in the bench, ``regs_rst`` in the replay), so the random start gave that register another value. The three builds now keep equal registers apart (``SIM_KEEP_REGISTERS``, tools/), and the same 12 runs then compared equal in the working tree before the commit.

ci-5: CI on a later host
------------------------

``.ci/run`` in a fresh clone of a6ffc0f under /work, with an empty ``HOME`` and build folder, on an idle machine of this session's host: exit 0 in 38.4 minutes. The commits since ci-4 change no step that CI runs (the trace comparison is an own check, not a CI step). Every step passed as in ci-4: the function groups (``mutants`` 342 s), the patched bench's 12 runs, the square layout's and the wide layout's digests, and ``SIGNOFF PARTIAL tateyama_emu_square_crc: 7 passed``. The square lane again ended last, with ``routing`` at 1,214 s and ``constrained`` and ``sdc`` at 1,472 s into its sign-off, against 928 s and 1,156 s in ci-4, so the same work ran about 27% slower on this host and CI missed the aim of 30 minutes by 8.4. The CI run of the landing at 1ce08ed took 27.7 minutes (1,664 s) on its own host.
