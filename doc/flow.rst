Tateyama-EMU layout flow
========================

The flow takes the RTL through synthesis, placement with scan, the clock tree and routing to a filled layout and its GDS. Each stage is one Tcl script in ``flow/`` that opens the database of the stage before it, does its work with plain layout commands and saves a new database and a DEF. Make drives the stages from the repository root. The tools that run each step, and their versions, are listed in ``tools/README.rst``.

Running the flow
----------------

=========================== =========================================================================
target                      what it does
=========================== =========================================================================
``make synth``              synthesizes the RTL at the slow corner to ``synth.v``
``make floorplan``          runs the stages up to and including the scan flop swap
``make place``              runs all stages to ``placed.odb`` and ``placed.def``, and draws ``placed.png``
``make clock``              runs the stages to the repaired clock tree
``make route``              runs the stages to the routed and repaired layout
``make final``              fills the layout, writes ``final.def``, ``final.v`` and ``final.gds``, and draws ``routed.png``
``make check-floorplan``    holds the placed design and the flow settings to the floorplan and scan targets
``make early``              runs the early sign-off (constraints and taps) on ``placed.def``
``make layout-checks``      checks the routed layers, the M7 share, the clock tree at each corner, the accumulator slack, the
                            exceptions, the scan chains and the hold buffer count
``make check-chains``       holds the scan chains of ``final.odb`` to the scan targets and to ``reports/scan_chains.txt``
``make check-hold-buffers`` fails when the final design holds more than 2,000 hold buffers
``make scan-flush``         shifts a pattern through every chain of ``final.v`` in simulation
``make reset-check``        checks in four-state simulation that no control output is unknown after reset
``make equiv``              proves ``final.v`` equal to the RTL
``make views``              writes the hand-off views of the final layout to ``build/views/``
``make check-views``        holds the views to the final layout and to each other
``make signoff``            runs the whole sign-off and every own check on the final layout
=========================== =========================================================================

Each stage is redone only when the content of one of its inputs changes: its script, ``flow/open.tcl``, ``flow/settings.tcl``, the constraints, the previous database and the tool command. A digest of these is kept beside the database, so touching a file without changing it redoes nothing. You can set ``LANES`` (default 1) and ``TOOL_THREADS`` (default 8) on the make command line. A stage that runs longer than ``STAGE_TIMEOUT`` seconds (default 3,600) fails.

Stages
------

================== ================================================================================
stage              work
================== ================================================================================
synthesis          slow corner, LVT cells, every RTL register kept under its own name
``floorplan``      outline from the synthesized area, rows and routing tracks
``macros``         the 13 SRAMs in a north and a south row, by query on their names
``pins``           ports on their edges, by query on their names
``power``          tap cells, the power grid and the M7 blockage stripes
``scan_swap``      every ``DFFHQNx<n>`` replaced by ``SDFHx<n>``, scan enables joined to ``scan_en``
``global_place``   timing- and routability-driven global placement
``scan_stitch``    16 scan chains stitched by location for placement, and a buffer tree for ``scan_en``
``repair``         ``repair_design`` and ``repair_timing`` for setup at the slow corner, then SLVT on
                   the paths that still fail, and spare slack given back
``detail_place``   legal placement, written as ``placed.odb`` and ``placed.def``
``cts``            clock trees of ``clk`` and ``pclk``, the SRAM clock branch and the delay that
                   makes the SRAMs lead
``scan_order``     the chains stitched again, neighbours in a chain sharing a clock net
``cts_repair``     the constraints read again with the tree built, setup repair at SS and hold
                   repair to the hold margin at SS and FF, with the scan shift paths timed
``global_route``   global route on M2 to M7, repair on the routed estimate with SLVT last,
                   incremental route
``detail_route``   detailed route and the antenna check
``eco``            extraction of the routed wires, and repair (SLVT last) with rerouting of the
                   changed nets where setup misses or hold is short of the margin
``final``          fillers and decaps, the router's DRC check, ``final.def`` and ``final.v``
================== ================================================================================

Every stage after ``cts`` reads the slow and the fast corner, sets ``clock_tree_built`` before it reads the constraints, and so counts the port budgets from the built clock's mean arrival. The constraints hold ``scan_en`` low in the functional mode. These stages lift that case analysis, so that the paths from one scan flop to the next are repaired for hold as the shift mode needs. Settings that only the layout tool understands, such as the clock tree's skew bound, are in ``tools/layout_hooks.tcl``, which ``flow/open.tcl`` sources when ``FLOW_HOOKS`` names it.

Every layout stage sources ``flow/open.tcl``, which reads the technology and cell LEF, the Liberty of its corners (LVT, SLVT and the SRAM), the previous database and ``constraints/func.sdc``. Values that several stages or the check share are in ``flow/settings.tcl``, grouped by stage. The floorplan, macro, pin, power and scan decisions are derived in ``doc/floorplan.rst``.

The 1.5 GHz grade
-----------------

From release 1.3 the flow runs at the 1.5 GHz grade from its first stage (Tateyama-EMU plan, section Timing). ``constraints/period.sdc`` sets ``clk`` at 667 ps, and everything the period sets follows from it: synthesis reads the functional constraints, so it maps for 667 ps; repair, the clock tree and the routed ECO time at 667 ps with scan, clock gates, spares, the OCV derates and the uncertainties in, as at 709 ps. The crossing and ``rst_n`` bounds are one period. The ``clk`` scan ports keep 280 ps, the sign-off configuration's scan budget, since 40% of the period would fall under it. The clock report holds the clock slew at the registers to a tenth of the SDC's ``clk`` period (66.7 ps), and ``make check-views`` reads the periods that the views' SDCs must set from ``constraints/``. ``design.json`` gives ``clk`` at 0.667 ns, which the sign-off adds to every bench run, and ``TB_PERIOD_NS`` is 0.667 for the bench's make targets. The sign-off configuration is ``signoff/tateyama_emu_1500.toml`` with the grade's locked limits; the 1.41 GHz limits stay as a file for release 1.2, which signs off against them at its own commit, d4231f3.

The global-route and routed repairs end with an SLVT pass on the paths that still fail, as the placement and clock-tree repairs do: at 667 ps sizing alone left the warp products 1.5 ps short after routing (grade-1). Changes to the stages follow from the runs, each with its record in runs/timing_1500.rst: the worst paths by class (``make slack-classes`` on the stage's database), the SLVT share, the hold buffers by class and the fix that followed. A run is judged at placement and at global route, and routed only with timing nearly met.

``make slack-classes`` (``flow/slack_classes.tcl``) lists every ``clk`` setup endpoint under ``SLACK_LIMIT`` ps (default 0) at SS on ``CHECK_DB`` and counts them by class: accumulator loops, products to the accumulators, lane warp, sampler and depth multiplies, lane terms and products, solver, SRAM reads and writes, clock gate enables, ports, crossings, resets and the other units. It writes ``slack_classes.txt`` and ``slack_ends.txt``.

Two outlines
------------

From release 1.4 the flow lays out one synthesized netlist in two outlines, chosen by ``OUTLINE`` on the make command line: ``wide`` (the default) is release 1.3's 1.5:1 die, and ``square`` the derivative for a square slot (Tateyama-EMU floorplan and clocking, section Square derivative). Synthesis runs once, into ``build/tateyama_emu/``, whichever outline asks for it. Each outline has its own build folder, checks, views and sign-off configuration:

=========================== ================================== ==================================
item                        ``OUTLINE=wide``                   ``OUTLINE=square``
=========================== ================================== ==================================
settings                    ``flow/wide/``                     ``flow/square/``
layout                      ``build/tateyama_emu/``            ``build/tateyama_emu_square/``
views                       ``build/views/``                   ``build/views_square/``
committed views             ``views/``                         ``views/square/``
check folders               ``build/lchecks``, ``checks`` ...  the same with ``_square``
sign-off configuration      ``signoff/tateyama_emu_1500.toml`` ``signoff/tateyama_emu_square.toml``
=========================== ================================== ==================================

``flow/settings.tcl`` holds what both outlines share: the barred cells, the layers, the scan chains and the spare groups' contents. It then reads ``flow/$FLOW_OUTLINE/settings.tcl``, and stops if the outline has none. An outline's settings hold everything that its layout may tune: the frozen core and margins, the SRAM arrangement, channels and strips, the placement density, the power mesh, the M7 stripes, the routing adjustment, the pin edges, the spare grid, regions and reach, the clock tree's leaf size, skew bound, SRAM lead and hold margin. The same folder holds the outline's macro and pin placement, which ``flow/macros.tcl`` and ``flow/pins.tcl`` read after their common parts, and the layout hooks in ``tools/`` keep the repair options by outline. The stage digests include only the chosen outline's files, so a change to the square settings never reruns the wide layout. ``flow/wide/`` holds release 1.3's values as released, and ``make final OUTLINE=wide`` gives release 1.3's final DEF, 1205bb58, byte for byte (runs/square.rst, run wide-check).

The square outline differs from the wide one in three repair settings, each from a run in runs/square.rst. Its global placement runs at a target density of 0.7 and holds the result packer in the south-east corner, by its pins, until legalization. Its repairs may size the rising-edge scan flops (``barred_flops``): with the flops held at the size that the scan swap gave them, the warp's launch registers stayed at ``SDFHx1`` with 75 ps from clock to output at SS, and the warp's worst path missed by 4 ps after routing with SLVT on only 14.5% of the cells (run rows-12). And its clock-tree and global-route repairs give SLVT back where the slack allows after their SLVT pass (``slvt_recovery``), which kept the share under the specification's quarter (run rows-10).

An RTL change made for either outline changes the one netlist, so both outlines are then laid out and signed off again.

``make signoff`` and ``make release`` build and sign off both outlines in turn, each with every own check, and go on to the second if the first fails. ``make flow`` builds both final layouts. Any other target acts on the outline that ``OUTLINE`` names.

CI runs the function groups once, on the square configuration, and beside them the square layout through the sign-off's ``slack`` and ``routing`` groups. The wide layout follows the function groups on their cores, through placement, its floorplan check and its early sign-off to its final database, whose placed and final DEF must equal release 1.3's. Each layout runs at 8 threads, as it was built.

Result CRC ECO (release 1.5)
----------------------------

Release 1.5 adds the result CRC (Tateyama-EMU interface, section Result CRC) to the square layout as a change of release 1.4's final database, under the configuration ``signoff/tateyama_emu_square_crc.toml``. The frozen design stays as it is: ``rtl/``, ``model/``, ``tb/``, ``constraints/`` and the layout scripts of both outlines are unchanged, and ``make final`` still gives both released DEFs. The change is one patch, ``eco/crc.patch``, which ``make crc-source`` applies without fuzz to a copy of the sources in ``build/crc/src``. Its stages run in ``build/tateyama_emu_square_crc/``.

The patched RTL adds three modules. ``result_crc`` sits by the result port: a free-running copy of ``res_tdata``, ``res_tuser`` and ``res_tlast``, one flop for the accepted beat, the 32-bit remainder and a frame count. ``crc_crossing`` holds the finished CRC and its frame number on ``clk`` and sends them to ``pclk`` under a four-phase handshake, built as the record's. ``crc_registers`` holds the latest copy, the snapshot, ``CRC_DONE`` and its enable, and gives three terms to the register bank's outputs: the read data of the new addresses and bits, a read of 0x130 or 0x134 (which masks the base's error for an unmapped address), and the new ``irq`` term. The register bank ORs the first term into ``apb_prdata``, masks ``apb_pslverr`` with the second and ORs the third into ``irq``'s next state, so that the existing read mux, error and interrupt logic stay as they are. ``crc_registers`` carries the ``keep_hierarchy`` attribute, so that synthesis leaves its outputs as nets of their own, which the ECO finds.

Size of the change
~~~~~~~~~~~~~~~~~~

A synthesis of the patched copy with the project's synthesis script gives the cones below. They are the fan-in of every new register and of each of the three terms, back to existing registers and input ports (``flow/eco_cones.py``, ``build/crc/cones/crc.figures``).

=============================== ======= ======= =====================================================
part                            cells   flops   placed by
=============================== ======= ======= =====================================================
``u_crc``, the CRC unit          955     171     the result port's stage, south-east corner
logic at the top                 105     0       the port stage (``res_tdata`` copies, accepted beat)
``u_regs``, decode copies        69      0       the register bank, north strip, east half
``u_regs.u_crc_crossing``        75      71      between the two, by their connections
``u_regs.u_crc_registers``       276     98      the register bank and the APB pins
front gates                      35      0       the existing outputs that they feed
=============================== ======= ======= =====================================================

That is 340 flops, 239 on ``clk`` and 101 on ``pclk``, and 1,515 logic cells with the front gates, plus the clock leaves and repair buffers that the layout adds. The count exceeds the estimate of 235 to 267 flops for two reasons. The unit keeps its own 32-bit frame count rather than reading the record's across the die, and it reduces each beat to its 32-bit share of the remainder in a registered stage of its own (32 flops and their markers), so that the remainder's loop holds only the parity of the remainder. The leaves of the cones are 10 APB address bits and the other APB inputs, ``res_tready``, the 66 port registers of the result stream and ``out_valid``, the stream and bank resets, and the two ready synchronizers of the register bank.

Stages
~~~~~~

``make final OUTLINE=square_crc`` runs these stages, each into a database of its own, and ``make views OUTLINE=square_crc`` writes the change's views:

1. ``crc-synth``: synthesis of the patched copy (``build/crc/synth``) and the cones (``flow/eco_cones.py``). The script stops if a base register is missing from the patched netlist, if a term reaches more than one output, or if new logic reaches a base cell other than through a term. It writes the change as a list of cells and connections. The same change applied to the base's synthesized netlist (``flow/eco_cones.py netlist``) is the reference of the equivalence proof and the sign-off's ``files.synth``. A synthesis of the patched copy builds the datapath anew (123,793 cells against 122,139), and neither checker decided the base's multipliers against a new synthesis in release 1.2's change.
2. ``crc-insert`` (``flow/crc_insert.tcl``) opens the square's ``final.odb``. It takes out the fill, creates each cell (flops as their scan twins) and connects it. Each base net that the change reads (an input port behind its pin buffer, an existing register's output, a scan link or scan enable net) gains one tap, a ``BUFx2`` beside its driver, which drives all of the change's loads on it. The base net then gains one short branch, and every long wire of the change is a new net. Each term goes in front of its output: an ``OR2`` between the read mux and each ``apb_prdata`` pin buffer and before ``irq``'s D input, and an inverter and ``AND2`` before the ``apb_pslverr`` pin buffer. The new cells are placed by their connections: a new cell pulls toward every pin of its nets, taps and front gates stand by the cells they serve, and thirty rounds of averaging settle the rest. The detailed placer then legalizes them with every base cell locked, and the stage stops if a base cell moved.
3. The same stage hangs the new flops on the clock tree (section below) and splices them into the scan chains (section below).
4. ``crc-route`` (``flow/crc_route.tcl``) routes the changed nets (every net of a new cell, and every base net that gained or lost a pin) from new guides, with the other nets' wires kept, extracts the layout and times both corners. It then repairs the change alone: every base cell and every base net is held, so repair sizes only new cells and buffers only new nets, for slew, setup and hold with the square's 5 ps margin, with an SLVT pass on the paths that still fail. Base cells stay locked through repair and legalization. The stage notes the net on every base pin of a changed net before repair and stops if repair moved one. The nets that repair touched are routed again and the layout is extracted again.
5. ``crc-final`` fills the rows and writes ``final.def``, ``final.v`` and the GDS, as the base's final stage does. Gaps that the change left alone get their old fill cells back, under the same names.

The insertion stage logs what it added, moved and reconnected in ``reports/crc_change.txt``, and the routing stage what it routed and repaired in ``reports/crc_route.txt``.

Clock leaves
~~~~~~~~~~~~

The result FIFO, the packer and the record sit behind clock gates that close while the stream is idle or stalled, so a new ``clk`` flop on one of their leaves would miss the beats sent while the gate is closed, and a new flop may hang only on a free-running leaf (design review W3). A leaf is free when the climb from its buffer to the clock port passes buffers alone. The stage takes only leaves that clock plain registers, not the SRAM branch, whose leaves run 145 ps early at SS. The accepted-beat flop is a port register: it hangs on the leaf of ``u_stream.out_valid`` and sits by the ``res_tready`` pin buffer, under the port registers' 30 ps skew bound. The other new flops are gathered into groups of neighbours of one clock, at most 16 on ``clk`` and 8 on ``pclk``. Each group hangs on a copy of the nearest free register leaf's buffer, placed at the group's centre. The leaf copies under one branch hang on one copy of that branch's buffer, placed beside it on the same net. The new flops then sit as deep in the tree as their neighbours, no base leaf or branch gains a sink but the port stage's leaf, and each base net of the tree gains one load for every 16 new leaves below it. A first layout that hung the copies on the base branches themselves loaded one branch from 9 to 21 leaves and delayed every port register under it, and one with four leaves to a branch copy moved base registers by up to 12.9 ps at SS. ``make crc-check-clock-shift`` compares every base clock pin's arrival with release 1.4's at SS and FF (at most 10 ps apart) and holds the new ``clk`` flops to the base register spread and the 25 ps skew bound. The new ``pclk`` flops lie away from the ``pclk`` tree's branches and arrive up to 46.8 ps after its latest register at SS whatever the leaves (runs/crc.rst), so their arrival is stated, not bounded. ``make crc-check-clock-leaves`` checks on the ECO database that every new flop's clock climbs to its port through buffers alone, and fails on a copy in which one new flop is moved to a gated leaf.

Scan
~~~~

Each clock's new flops are shared among the nearest chains of that clock, each chain taking what brings all of its clock's chains to one length or the next: the 239 ``clk`` flops among chains 0 to 14, 15 or 16 each, and the 101 ``pclk`` flops into chain 15, the only ``pclk`` chain. Each chain's new flops go in as one run, ordered nearest first, in front of the chain flop nearest the run. The longest chain then holds 1,418 flops, against 1,402 in the base and the 1,430 that 2% allows (design review W4), and chain 15 holds 1,204. Each run is ordered leaf by leaf, so that neighbours in the chain share a leaf. Each new flop takes the scan enable through a tap of the nearest base enable net that has room, under the chain check's 64 loads. No chain gains a new end. The scan flush and the chain check run on the ECO database.

Timing of the new paths at 667 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The accepted beat: ``res_tready`` passes its pin buffer, a tap and one ``AND3`` into the beat flop, about 80 ps at SS against the 291 ps that the port budget leaves. The tap stands by the pin buffer, whose net carries the square's tightest input path (+12.9 ps into the output stage), and adds one gate input to it. The beat takes the stream's own valid rather than ``res_tvalid``, which ``rst_n``'s synchronizer closes: that net runs from the west edge, and a load on it by the result port slowed ``res_tvalid`` and ``pix_tready`` by 12 ps in the first layout.
- The CRC update: each remainder bit is the parity of up to 32 remainder bits and of the beat's share, written out as parities of fixed masks so that synthesis builds balanced trees (a written loop of shifts gave a chain 424 ps late at synthesis). The beat's share, the parity of up to 64 data bits, is registered a cycle before, so the loop holds about six gate levels. The first layout with the share in the loop missed by 106 ps after repair, since the synthesis of the whole block, out of reach at 667 ps in the lanes, builds the new logic for a longer period. The frame count adds a byte a cycle, for the same reason.
- The accepted beat is a port register with a minimum input delay of 0, so hold repair puts a chain of buffers ahead of it, as it does ahead of the output stage's registers.
- The crossing: ``constraints/crossings.sdc`` bounds every path between ``clk`` and ``pclk`` to one ``clk`` period with the latency ignored, and false-paths hold there. That covers the new handshake and its held data without a new constraint, so the patch changes no constraint file. The sign-off configuration lists the new synchronizers and held data.
- The ``apb_prdata`` select: the new read data comes from the address through ``crc_registers``'s decode and the front ``OR2``, inside the 1 ns that the 4.5 ns port budgets leave in the 10 ns ``pclk`` period. The ``OR2`` adds about 20 ps to every read path.

Frozen table
~~~~~~~~~~~~

The ECO database is held to the square's final database by the sign-off's ``frozen`` group with ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree`` kept (design review W2). The group reported only the clock tree (372 changes in the first layout): the leaf and branch copies and the new flops as new sinks. The ``except`` list names those classes by the change's own names, each with its reason in the configuration: ``clkbuf_crc_*`` for the buffer copies, and ``u_crc.*``, ``u_regs.u_crc_crossing.*`` and ``u_regs.u_crc_registers.*`` for the new flops. The fill taken out and put back, the taps, the new logic and the repair buffers on new nets, and the rerouted nets are outside the kept items, and the group's figures state them: 2,082 cells added, none removed, resized or moved, and 4,133 nets rerouted.

Where the results go
--------------------

All results are written below ``build/tateyama_emu/``:

======================= =====================================================================
path                    content
======================= =====================================================================
``synth.v``             synthesized netlist, with ``stages/`` for equivalence checking
``STAGE.odb``           database after each layout stage, for the layout tool
``STAGE.def``           the same as DEF, for the open tools and the sign-off
``placed.odb``          the placed design (a copy of ``detail_place.odb``)
``placed.def``          the placed design as DEF
``placed.png``          picture of the placed design
``final.def``           the filled, routed design for the sign-off
``final.v``             its netlist, without taps, fillers and decaps
``final.gds``           the routed design merged with the cells' layouts (``flow/merge_gds.py``)
``routed.png``          picture of the routed design, layers M2 to M7
``logs/``               one log for each stage
``reports/``            worst paths of each stage, congestion, router DRC, clock tree and
                        accumulator tables, the scan chain order and the hold buffer count
======================= =====================================================================

``reports/scan_chains.txt`` lists each chain of the final order from its scan input to its scan output, flop by flop, and ``reports/scan_chains_placed.txt`` the order of the placed design. ``reports/hold_buffers.txt`` counts the hold buffers of ``final.odb`` by class. ``FLOW_DIR`` on the make command line moves all of it elsewhere.

The floorplan check
-------------------

``make check-floorplan`` reads ``placed.def`` and the synthesized netlist and prints one line for each item. It exits with an error if any item fails or cannot be judged. It checks the following:

- The settings ask for 62% starting utilization, an aspect of 1.5, signals up to M7, the mesh on M8 and M9, a third of the M7 tracks and 16 chains.
- Die and core are 1.5 times as wide as they are tall, and the synthesized cells with scan and the SRAMs fill 62% of the core (within half a point).
- There are 13 SRAMs, none turned by 90 degrees, inside the core, on their rows, with their pin edges facing a channel at least 10 um wide.
- No cell and no row lies within the halo of an SRAM.
- Every port lies on its edge, and ``clk`` and ``rst_n`` lie in the middle third of the south edge.
- VDD and VSS have straps on M8 and M9, and no signal net is routed yet.
- At least a third of the M7 tracks lie under the blockage stripes and clear of the supply straps.
- The 16 chains reach from ``scan_in[i]`` to ``scan_out[i]`` and hold every scan flop. Each chain shifts on one clock, and the constraints time its ports on that clock. Chain lengths within a clock differ by one flop at most. No chain ends on a flop that receives data from the other clock, and ``scan_en`` reaches every scan enable through buffers that drive 64 pins at most.

The placed utilization is printed for information. The check judges no routed wiring yet and stops with an error if it finds any.

Scan order
----------

The chains of the placed design are stitched by location before the clock tree exists, so neighbours in a chain often hang from different leaf buffers. At FF the skew between two leaves and the 5% OCV on the uncommon part of their clock paths then exceed the short delay from one flop's QN to the next flop's SI, and the release 1.0 layout carried 3,988 hold buffers on such links alone. The ``scan_order`` stage therefore stitches the chains again after the clock tree is built.

The stage walks each clock's tree from its port through buffers and clock gates, so a flop below a gate is grouped by the leaf buffer under that gate. The flops of one clock net are taken together, nearest first, and the walk then moves on to the nearest branch not yet visited. The order is cut into chains of equal length within each clock, with chain 15 for ``pclk`` and chains 0 to 14 for ``clk``, and the ``clk`` chains are matched west to east with their scan inputs. Each chain starts at the end nearer its scan input, and a flop that receives data from the other clock never ends a chain. The port buffers of ``scan_in`` and ``scan_out`` stay, and buffers that repair put on the old links and that drive nothing afterwards are removed. The ``scan_en`` tree is left as the stitching built it.

On the frozen RTL, 20,991 of the 21,971 links (95.5%) join flops on the same clock net. The ``clk`` chains hold 1,395 or 1,396 flops and the ``pclk`` chain 1,055, as before.

``make check-chains`` runs the scan items of the floorplan check on ``final.odb``: every scan flop on exactly one chain, chain i from ``scan_in[i]`` to ``scan_out[i]``, one clock a chain with its ports timed on it, lengths within a clock differing by one flop at most, no chain ending on a receiver and the ``scan_en`` tree. It also requires ``reports/scan_chains.txt`` to list every chain exactly as the database holds it. ``make check-chains-bad-input`` gives it a copy of the final DEF in which a synchronizer's first stage ends its chain and five flops have moved from one ``clk`` chain to another, and requires the three failures (receiver, lengths, report).

Hold margin
-----------

Hold is repaired to ``hold_margin`` (``flow/settings.tcl``) in three places: at ``cts_repair`` on the placement estimate, at ``global_route`` on the global routes, and at ``eco`` on the extracted wires. The ``eco`` stage repairs wherever the routed hold slack is short of the margin, not only where it is negative, so the change from the estimates to the routed wires is taken up there, and the margin only has to cover the difference between the flow's routed timing and the sign-off's. The margin comes on top of the 8 ps hold uncertainty of the constraints. The repair can add padding of its own at ends that already meet the margin, which ``tools/layout_hooks.tcl`` turns off.

The margin is derived from per-endpoint hold slack, the lower of SS and FF, at every endpoint (ends in the table) with less than 20 ps at the stage named. The flow's slack was taken from one session with both corners loaded, as the stages run. The sign-off's is the lowest of SS, TT and FF in both modes:

============================================ ======= ======== ======= ======== ========
change of slack                              ends    median   1%      0.1%     worst
============================================ ======= ======== ======= ======== ========
release 1.0: ``cts_repair`` to routed        15,512  +0.2     -2.3    -5.4     -7.8
release 1.0: routed to the sign-off          13,737  -0.3     -1.4    -2.4     -8.4
new order, 3 ps: ``cts_repair`` to routed    14,753  +0.1     -2.3    -5.6     -11.9
new order, 3 ps: routed to the sign-off      14,542  -0.3     -1.0    -1.9     -3.4
new order, 4 ps: ``cts_repair`` to routed    14,677  +0.1     -2.6    -6.2     -9.7
new order, 4 ps: routed to the sign-off      14,436  -0.3     -1.0    -1.9     -4.2
new order, 5 ps: ``cts_repair`` to routed    14,613  +0.1     -2.3    -5.3     -9.7
new order, 5 ps: routed to the sign-off      14,299  -0.3     -1.0    -1.8     -4.8
release 1.2 base, 5 ps: routed to sign-off   14,073  -0.3     -1.9    -4.0     -4.5
============================================ ======= ======== ======= ======== ========

Slack changes are in ps. The release 1.0 rows compare the release build with the sign-off of the same ``final.def``. The others come from layouts of the new scan order repaired to margins of 3, 4 and 5 ps, each with the sign-off's ``slack`` group run on it. The release 1.2 row is the base layout with spare cells (1bb0373), measured by ``make hold-gap`` against the sign-off's timing of the same layout: the worst gap, 4.5 ps at ``u_stream.out_entry[44]/D``, stays inside the 5 ps margin, so the margin is kept.

The drift from the placement estimate to the routed wires reaches 10 to 12 ps at single endpoints, too much for a margin that only the placement repair meets, so the routed repair takes it up instead. The gap between the flow's routed timing and the sign-off reached 3.4, 4.2 and 4.8 ps on the three layouts of the new order, each time at ``u_ingest.l1_assembly[168]/SI``, a scan link whose two clock paths part near the root of the tree. At the endpoints under 10 ps it reached 2.0 ps. The margin is 5 ps, which covers the worst gap measured. On the release layout the gap reached 8.4 ps. The 27 endpoints under 30 ps with a gap beyond 6.5 ps were all scan links between flops below the lane's clock gate. The one traced, from ``products[404]`` to ``products[405]``, hangs from two branches of that gate's tree, and the sign-off reads one of them 7.5 ps slower than the flow. The new order makes few such links. The earlier 10 ps margin, which rested on a difference between block and top-level hold timing that no run measured, is dropped.

Two effects were measured and need no margin. First, the flow reads the SRAM read paths 4.6 to 21.6 ps (median 13.0 ps) worse at SS than the sign-off does, at the 542 of them under 25 ps on the release layout. On the path traced, the sign-off's delays on the long wires of the SRAM clock branch are larger, so the SRAM launches later. Second, loading SS and FF in one session changes no register-to-register slack against single-corner sessions, the lane's and the SRAMs' clock gates included. The port paths do change, by -12.6 to +11.1 ps at SS and -9.4 to +8.7 ps at FF, because the register that the port budgets count from is chosen across both corners. The sign-off times each corner alone.

Hold buffers
------------

The repair names each hold buffer ``hold<N>``, and ``flow/hold_buffers.tcl`` counts only those in ``final.odb``. A buffer is on a scan path when it lies between a flop's output and scan inputs only, and on a scan port path when it lies between a scan input port and a scan input, or between a flop and a scan output port. All others are on functional paths. ``make final`` writes ``reports/hold_buffers.txt``, and ``make check-hold-buffers`` fails when the count exceeds 2,000 or the report can't be made. ``make check-hold-buffers-bad-input`` shows it failing on a copy of ``final.odb`` with 2,001 more hold buffers and without a database. You can set another bound with ``HOLD_BUFFER_LIMIT`` on the make command line.

================================ ======== ========= =========== ======= ===========================
layout                           scan     scan      functional  total   cells
                                 path     port
================================ ======== ========= =========== ======= ===========================
release 1.0, 10 ps               3,988    8         2,872       6,868   4,654 BUFx2, 2,214 BUFx4
new order, 5 ps                  2        3         1,359       1,364   909 BUFx2, 455 BUFx4
================================ ======== ========= =========== ======= ===========================

More than half of the remaining buffers delay the SRAM read data into ``u_frame_store`` at SS (521) and the pixel inputs into ``u_ingest.in_data`` (268).

Functional ECO
--------------

Release 1.2's change was made this way, and the method and its scripts stay at that release's commit, d4231f3: its patches (``eco/``), mapping script (``eco/map.tcl``), sign-off configuration (``signoff/tateyama_emu_eco.toml``), make rules (``eco/*.mk``) and the touched-net routing (``flow/eco_wires.py``, ``flow/eco_route.tcl``, ``flow/eco_final.tcl``). Since then the change is folded into ``rtl/``, ``model/`` and ``tb/`` for a new base layer, and those files are not on the main line: applied a second time the patches fail, and every check of the touched-net routing reads lists that only the mapping script writes. A later metal-only change starts from that commit's files. The rest of this section describes the method as it stands at d4231f3, with paths and targets of that commit.

A change of the logic after the base layout is frozen is made in metal and vias alone, on the spare cells of the base layers (Tateyama-EMU floorplan and clocking, section Spare cells). The base stays as it is: ``rtl/``, ``tb/``, ``model/`` and the layout scripts are unchanged, so ``make final`` rebuilds the base database exactly. The change is held in ``eco/`` as patches, which ``make eco-source`` applies without fuzz to a copy in ``build/eco/src``:

=========================== ========================================================================
file                        content
=========================== ========================================================================
``eco/rtl.patch``           the RTL change
``eco/model.patch``         the same change in the reference model
``eco/tb.patch``            the testbench's checks of it
``eco/map.tcl``             the change mapped by hand onto spare cells, one line a gate
``eco/design.json``         the design description of the patched copy, for the change's sign-off
=========================== ========================================================================

Release 1.2's change is the failed-solve interrupt (Tateyama-EMU interface, section Registers). It needs two registers, ``INT_STATUS[2]`` and ``INT_ENABLE[2]``, and 32 gates: the record arrival qualified by flags bit 1, the decode of 0x00C and 0x010 in the access phase, the W1C clear, the enable's load, read data bit 2 and a third term of ``irq``.

Stages
~~~~~~

``make eco-final`` runs these stages in ``build/eco``:

1. ``eco-synth`` makes the same change in the base's synthesized netlist: ``eco/map.tcl`` finds no spares there and builds each gate and register in a new cell, the registers under their RTL names. This netlist is the reference of the change's equivalence proof and the sign-off's ``files.synth``. A synthesis of the patched copy would serve as well in principle, but it builds the datapath anew (120,586 cells against the base's 122,113): against it the sign-off's ``equiv`` left 22 registers of the warp's products undecided after 36 minutes, and the equivalence checker reached no verdict in the 15 to 36 minutes of each try.
2. ``eco/map.tcl`` opens a copy of the base's ``final.odb`` and maps each gate of the change onto the unused spare of its kind nearest the ``INT_STATUS`` registers, and each new register onto a spare ``pclk`` flop. Existing signals are tapped where they already exist: a register's QN, the net behind an input port's buffer. A gate that goes between an existing pin and its net (read data bit 2 ahead of its port buffer, and ``irq``'s D input) takes the old net as an input. The stage adds, removes and moves no cell. It writes ``reports/eco.txt`` with every connection it makes, the touched nets (every net that gained or lost a pin) and the spares used, and takes the wiring off the touched nets. A tie left without loads is disconnected, like every unused spare output.
3. ``flow/eco_wires.py hold`` writes a DEF in which every net that was not touched is special wiring, its wires as rectangles and its vias on fixed paths. The router keeps special wiring as it is and routes around it, so it routes the touched nets alone. On a routed database it would otherwise move neighbouring nets and clock trunks, whatever their wire type.
4. ``flow/eco_route.tcl`` routes the touched nets in a session from that DEF, on the base's layers (M2 to M7, with the M7 blockages of the reservation in the DEF).
5. ``flow/eco_wires.py splice`` puts the touched nets' new wiring into the changed DEF, whose other nets keep the base's wiring byte for byte, and checks that each touched net still joins the same pins. ``flow/eco_final.tcl`` reads the result, checks placement and wiring, and writes ``final.odb``, ``final.def`` and ``final.v``. The GDS is merged as for the base.

No hold buffer can be added. The change's paths are in ``pclk``: port to register through the APB inputs (minimum input delay 0 at the mean clock arrival), register to register, the read path to ``apb_prdata`` within 979 ps less the 5% late derate, and ``record_held`` from ``clk`` into ``INT_STATUS[2]`` within the 709 ps bound of the crossings. Each of them passes at least two gates and the wire to a group, so hold is met by the gates' own delay. The sign-off of the changed layout judges them all.

Checks
~~~~~~

The change has its own sign-off configuration, ``signoff/tateyama_emu_eco.toml``. It includes the same limits, reads the patched copy through ``eco/design.json``, takes the change's synthesis as ``files.synth`` and the changed layout's DEF, and holds a ``[frozen]`` table whose start is the base's ``final.def``: the ports, pins and their order, the outline and the base layers (every cell, fill included, in its place) must be unchanged, and only the routing layers may differ. Its goals are no cell added, removed or moved, the rerouted nets equal in number to the touched nets of ``reports/eco.txt``, and the goals of the base. ``make eco-check-rerouted`` holds the frozen group's list of rerouted nets to the touched nets by name.

The equivalence proof (``make eco-equiv``) compares ``final.v`` of the change with the changed synthesized netlist. The netlist copy names the two spare flops after the registers they hold (``build/eco/mapped.registers``) and drops the unused spare cells, except the ties, with a constant on each output they drove: a removed spare flop leaves a scan link without a source, which is read only in shift, and the copy stops if such a net reaches anything else. ``make eco-equiv-bad-input`` shows the proof failing with a fault planted behind ``apb_prdata``. The base's proof drops every spare cell the same way. The changed netlist is held to the patched RTL by the sign-off's ``rtl`` group, register by register, as the base's is to rtl/.

The reset check runs on the patched copy, and the scan flush, the chain check (no chain may end on a spare flop or on ``irq``, since the change puts ``record_held`` into their D inputs), the spare check with the used spares named, the routed layers and M7 share, the hold buffer count and the clock report run on the changed layout as on the base. The clock tree's wires are not touched, so ``make eco-check-clock`` holds its insertion delays, slews and SRAM arrivals at every corner to the base's within 0.5 ps, which leaves room for the new wires' coupling to the clock wires (0.2 ps at most on release 1.2).

Hand-off views
--------------

``make views`` writes what chip integration takes from the block, below ``build/views/``, from ``final.odb`` by ``flow/views.tcl``:

=========================== =====================================================================
file                        content
=========================== =====================================================================
``tateyama_emu.gds``        the merged GDS (a copy of ``final.gds``)
``tateyama_emu.v``          the final netlist (a copy of ``final.v``)
``tateyama_emu.lef``        LEF abstract: the die, the signal pins on M4 and M5 at the edges,
                            VDD and VSS as pins on the M9 straps, M1 to M6, M8 and M9 blocked over
                            the die, and M7 blocked only over the block's own metal
``tateyama_emu.spef``       parasitics of the routed wires, from the extraction rules' one model
``tateyama_emu_func.sdc``   the func mode's constraints as the final layout was timed
``tateyama_emu_shift.sdc``  the same for the shift mode
``tateyama_emu_ss.lib``     timing model of the func mode at SS, with the routed parasitics
``tateyama_emu_ff.lib``     the same at FF
=========================== =====================================================================

Each view comes from a session of its own. A timing model loads only its own corner's libraries: with both loaded, the fast model could take the slow corner's clock-to-output and hide hold misses at the top level. The models are written without the input driving cell that the block's constraints set, because its delay would enter every arc from an input, and the top level times its own driver. The writer leaves out path exceptions with ``-through`` or ``-to`` (the crossings' bounds), so the models may be tighter than the block's own timing there. The Liberty area is the die's.

The abstract leaves the reserved M7 stripes open. The block's router kept to a third of the M7 tracks under blockage stripes, which the abstract drops, and its M7 obstructions follow the block's own M7 metal, merged across gaps too narrow for another wire. ``make check-views`` counts 3,087 of 5,809 M7 tracks (53.1%) clear of the abstract's obstructions with the layer's spacing on both sides (final layout of 12d1e64).

The abstract and the two models are committed in ``views/``, and the sign-off's ``rebuilt`` group compares them with the ones just built: a layout change that is not carried into the committed views fails it.

``make check-views`` (``flow/check_views.py``) holds the views to the layout and to each other: the LEF's size is the die, its pins are the netlist's ports with their directions, at the die's edge, with the supplies on M9; at least a third of the M7 tracks are open; each model has every port, setup and hold checks and an arc on every output; the FF model runs at the higher supply and is faster on every clock-to-output arc; the SDCs set each mode's periods, and the SPEF names the design. ``make check-views-bad-input`` gives it an FF model copied from the SS one and an abstract without the ``irq`` pin and with M7 blocked over the die, and requires the four failures.

The views of release 1.0 come from the release run (doc/release.rst), which builds them from a clean checkout before the sign-off compares the committed ones. The interface specification (section Integration notes) gives what the top level needs beyond them: the clock insertion delays at SS and FF, the port budgets, the reserved M7 stripes, the supplies and the IR drop share, the resets and the scan chains.
