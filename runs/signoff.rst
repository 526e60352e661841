Sign-off runs
=============

Each run is one whole ``signoff run signoff/tateyama_emu.toml -j 4`` on the layout that ``make final`` built at the commit named, in both modes (``func`` and ``shift``) and at SS, TT and FF. Lines in ``code`` are quoted from the command's output.

signoff-1 (flow3, working tree on b7d4682)
------------------------------------------

The first whole run took 84 minutes. Its verdict was ``SIGNOFF FAIL``: 21 groups passed, and coverage, power, ir, drc, slack, electrical and record failed, with gatesim open.

- Timing met everywhere: setup +5.7 ps (``func``, SS), hold +13.4 ps (FF). ``slack`` failed only because ``signoff/pending`` still held a row for it, and ``coverage`` for the same reason (99.65% of lines, 99.38% of branches).
- ``power``, ``ir`` and the final netlist's ``gatesim`` failed on the bench's own check that ``scan_out`` stays low, which the layout's scan chains break: ``405626 mismatches in run workload`` with ``0 beats mismatched`` on every frame. The check was taken out of the bench (8b9a13b).
- ``drc``: ``fail rule/V1.S.2: 2846 of 'Min. corner-to-corner spacing between two V1 instances ... 23nm'`` in the 185 of 925 windows that the deck sampled. Every one of 200 sampled markers lay between a router via and an ``FAx1`` cell's own V1, so ``FAx1`` was barred (7f1ec7f).
- ``electrical``: ``fail port_buffers: 12 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...``. The repair stage now runs ``buffer_ports`` (9b7be94).
- ``record``: ``runs/signoff.csv has no row for tateyama_emu``. The next run wrote it with ``--record``.

Passed: lock, size, design, placement, structure (with the two APB byte address bits listed), grid, macros, crossings (with the register bank's entries), bench, equiv, lvs (``asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins``), rtl (``1579 of 69599 compare points rest on 20000 random cycles``), parasitics, corners, routing, exceptions, constrained, clocks, sdc, mutants and goals.

signoff-2 (final, 56964b1)
--------------------------

The second whole run took 82 minutes and ended ``SIGNOFF FAIL tateyama_emu (not signed off): 27 passed; failed: electrical``. Its figures are in ``runs/signoff.csv`` (written with ``--record``).

=========================== ===================================================================
group                       result
=========================== ===================================================================
slack                       ``42 of 42 items passed``: setup +12.5 ps (``func``, SS), hold
                            +7.3 ps (FF), in both modes at SS, TT and FF
electrical                  ``fail port_buffers: 1 ports meet logic with no buffer or pad
                            between: apb_pwrite``
drc                         ``3 of 3 items passed``, on 190 of the die's 950 windows; ``107153
                            markers lie in 16 rules that stock blocks break too, and are not
                            judged``
lvs                         passed; the GDS's metal and vias were traced to the cells' pins, as
                            the kit has no LVS deck, and the SRAM is a black box
gatesim                     ``20 of 20 items passed``: every run on the synthesized and the final
                            netlist, from three random starts and from all ones
mutants                     93.3% of all mutants and 80% of control mutants caught, survivors
                            11, 16, 98, 106, 109 and 112 (doc/verification.rst)
power, ir                   156.2 mW at the workload (87.2 mW of it the SRAMs' Liberty figures),
                            static drop 2.08% (14.6 mV)
rtl, equiv                  passed; ``1565 of 69599 compare points rest on 20000 random cycles``
                            in rtl (the depth update's products)
clocks, sdc, constrained,   passed
exceptions, crossings,
structure, coverage, bench
=========================== ===================================================================

The port buffer that ``buffer_ports`` gave ``apb_pwrite`` was taken out again by a later repair step, which rebuilt the port's first gates. ``signoff/pending`` lists the miss.


Port buffers held (f7, the commit after 9c376ca)
-------------------------------------------------

The repair stage now sets every port buffer dont_touch right after ``buffer_ports``. On the layout rebuilt with that change, a run of the two affected groups on a scratch copy of the configuration (``--only electrical,slack``, 12 minutes) gave ``PASS electrical 13 of 13 items passed`` and ``PASS slack 42 of 42 items passed``, with setup +9.0 ps and hold +8.3 ps. ``make final`` at 12d1e64 rebuilt the same DEF, and ``make own-checks`` passed on it. The whole sign-off has not been repeated on this layout.
