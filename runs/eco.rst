The failed-solve interrupt as a metal-only change
=================================================

Release 1.2's function, the ``SOLVE_FAILED`` interrupt (Tateyama-EMU interface, section Registers), is made on the spare cells of the base layout without adding, removing or moving a cell (Tateyama-EMU layout flow, section Functional ECO). The base is the layout spare-5 of ``spares.rst``, and ``make eco-final`` changes a copy of it in about a minute and a half.

Mapping
~~~~~~~

``eco/map.tcl`` takes 32 spare gates from 12 groups and the two spare flops of group 64 (both ``pclk`` flops), which hold ``INT_STATUS[2]`` and ``INT_ENABLE[2]``. Each gate takes the unused spare of its kind nearest the middle of its drivers and, for a gate put in front of a pin, of that pin. The address decode therefore stands beside the APB port buffers at the west edge (groups 15, 24, 90, 94), the record qualifier and the next states beside the interrupt registers (groups 56, 62, 64), and the OR on read data bit 2 between the read multiplexer and the port buffer of ``apb_prdata[2]`` (group 94).

====== ================= ==================================================================
group  place (um)        gates
====== ================= ==================================================================
15     21.0, 89.9        decode of 0x010, the clear's data bit
24     23.7, 125.0       decode of the upper address bits, access, decode of 0x00C
27     143.7, 125.0      ``irq``'s third term (AO21 ahead of its D input)
56     170.1, 125.8      the record arrival with a failed solve
62     131.4, 122.3      ``INT_STATUS[2]``'s next state
64     171.5, 122.3      the two flops, their true outputs, the status hold term
90     38.5, 103.1       decode of the middle address bits, the clear, the enable's load
91     61.2, 103.1       ``INT_ENABLE[2]``'s hold or load
93     101.2, 103.1      ``INT_ENABLE[2]``'s reset term
94     38.5, 120.7       page decode, read term, the OR on read data bit 2, the write strobe
95     61.2, 120.7       read gating
97     96.5, 120.7       read multiplexer of bit 2
====== ================= ==================================================================

runs/reports/eco.txt is the stage's report: every connection made, the 68 touched nets and the 34 spares used. The touched nets are the 33 new nets, the 14 APB input nets behind their port buffers, the five register outputs tapped (``request_seen``, ``acknowledge``, ``clk_ready``, ``regs_prst`` and ``record_held[241]``), the two spare flops' scan links, the two nets that lost a pin (read data bit 2 ahead of its port buffer, ``irq``'s old next state) and the ties of the 12 groups. The high tie of group 64 drives nothing now that both flops are in use, and stays as a net without loads.

Routing
~~~~~~~

The 68 nets were routed alone, with the other 140,159 nets held as special wiring (``flow/eco_wires.py``). The router ended with no violation after three passes, ``check_antennas`` found none, and the check of the spliced layout found no DRC marker. ``make eco-check-rerouted`` finds exactly the 68 touched nets changed against the base's DEF, none of them a clock net, and the sign-off's ``frozen`` group agrees: no cell added, removed, moved or resized, 68 nets rerouted, the ports, pins, pin order, outline, placement, base layers and clock tree unchanged, and M8, M9, V7 and V8 untouched.

Timing
~~~~~~

No hold buffer could be added, and none was needed. The sign-off's timing of the base and of the change, func mode at SS for setup and the lowest corner for hold:

================================================== =========== ===========
path                                               base        change
================================================== =========== ===========
``apb_prdata[2]``, setup                           +135.2 ps   +89.1 ps
worst other ``apb_prdata`` bit, setup              +156.6 ps   +135.5 ps
``apb_pslverr``, setup                             +356.7 ps   +333.2 ps
``apb_prdata[2]``, hold                            +281.4 ps   +143.5 ps
``INT_STATUS[2]`` D, setup (709 ps crossing bound) --          +449.3 ps
``INT_STATUS[2]`` D, hold                          --          +195.0 ps
``INT_ENABLE[2]`` D, hold                          --          +174.9 ps
``irq``, setup                                     +5,268.1 ps +5,268.4 ps
``irq``, hold                                      +176.1 ps   +175.2 ps
================================================== =========== ===========

Tapping the APB input nets slowed the other read bits by 19 to 28 ps, and the new gates on bit 2 cost it 46 ps. Every path keeps more than 89 ps.
