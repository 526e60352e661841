Tateyama-EMU interface
======================

Tateyama-EMU takes 160x120 8-bit luma frames on one AXI4-Stream port, estimates the camera's six motion parameters against the previous frame, and returns a per-pixel inverse depth and time-to-contact map and a frame record on a second AXI4-Stream port. Software configures it over APB3 and is told of finished frames by a level interrupt. This page gives what you can see at the ports and registers. The arithmetic behind the results is in the plan (section Arithmetic), and the reference model follows it bit for bit.

Ports
-----

``LANES`` is the only parameter (default 1, the delivered macro's; legal 1 to 3). It changes the throughput and which windows the bank-conflict rule drops, not the ports.

============== ===== ====== ===== ===============================================
port           dir   width  clock meaning
============== ===== ====== ===== ===============================================
clk            in    1            core clock, 1.5 GHz (1.41 GHz up to release 1.2)
rst_n          in    1            core reset, active low, at any time (section Resets)
pix_tdata      in    64     clk   eight pixels, pixel k in bits 8k+7:8k, leftmost in the lowest byte
pix_tvalid     in    1      clk   beat valid
pix_tready     out   1      clk   beat accepted when high together with ``pix_tvalid``
pix_tlast      in    1      clk   last beat of a line (beat 19 of each line)
pix_tuser      in    1      clk   first beat of a frame
res_tdata      out   64     clk   two result pixels, or a record word
res_tvalid     out   1      clk   beat valid
res_tready     in    1      clk   beat taken when high together with ``res_tvalid``
res_tlast      out   1      clk   last beat of a frame (last record beat)
res_tuser      out   1      clk   first beat of a frame (first map beat)
pclk           in    1            APB clock, 1 MHz to 100 MHz, asynchronous to ``clk``
presetn        in    1            APB reset, active low, at any time (section Resets)
apb_paddr      in    12     pclk  byte address, bits 1:0 ignored
apb_psel       in    1      pclk  select
apb_penable    in    1      pclk  access phase
apb_pwrite     in    1      pclk  write when high
apb_pwdata     in    32     pclk  write data
apb_prdata     out   32     pclk  read data, valid in the access phase with ``apb_pready``
apb_pready     out   1      pclk  transfer completes
apb_pslverr    out   1      pclk  transfer error, valid with ``apb_pready``
irq            out   1      pclk  interrupt, level, active high
scan_en        in    1      both  scan shift enable, held low in functional mode
scan_in        in    16     both  scan chain inputs
scan_out       out   16     both  scan chain outputs, low until scan insertion
============== ===== ====== ===== ===============================================

Pixel stream
------------

A frame is 120 lines of 20 beats, 2,400 beats, in raster order. ``pix_tuser`` is high on the first beat of the frame and ``pix_tlast`` on the last beat of every line. Beats outside a frame (before the first ``pix_tuser`` after a reset or after a malformed frame) are accepted and dropped.

``pix_tready`` is high while the block can take a frame: after reset, once the core holds a configuration (see Resets), and after each frame, once the final pass has stopped reading the previous frame. It stays high for the whole of a well-formed frame, so a frame enters at up to one beat a cycle. It falls after the last beat of a frame and rises again when the block is ready for the next one.

A frame is malformed when ``pix_tlast`` is missing on beat 19 of a line, present on any other beat, or when ``pix_tuser`` is high on a beat other than the first. The frame is then dropped with no result beats and no record, the interrupt status bit ``MALFORMED`` is set, and the next frame is treated as the first after a reset (it has no previous frame). A wrong ``pix_tlast`` ends the frame at that beat, and later beats are dropped until the next ``pix_tuser``. A ``pix_tuser`` inside a frame drops that frame and starts a new one.

Result stream
-------------

Each accepted frame gives 9,600 map beats and then five record beats. Map beats follow the pixels in raster order, two pixels a beat. Pixel k of a beat (k = 0, 1, left first) is in bits 32k+31:32k, with the 16-bit inverse depth in the low half and the 16-bit time-to-contact in the high half. ``res_tuser`` is high on the first map beat only. ``res_tlast`` is high on the last record beat only.

========== ======================================= =======================================
beat       bits 31:0                               bits 63:32
========== ======================================= =======================================
record 0   frame number                            flags
record 1   motion ``tx``                           motion ``ty``
record 2   motion ``tz``                           motion ``wx``
record 3   motion ``wy``                           motion ``wz``
record 4   divergence                              mean inverse depth (bits 15:0)
========== ======================================= =======================================

The frame number counts the frames that produced output since ``rst_n``, from 0. Flags: bit 0 is set when the frame had no previous frame and ran no estimation, bit 1 when at least one solve of the frame failed and its update was skipped, and bits 7:4 count the failed solves. Other bits are 0. The formats of the motion, the divergence and the per-pixel values are in the plan.

``res_tvalid`` stays high until the beat is taken, and ``res_tdata``, ``res_tlast`` and ``res_tuser`` hold still meanwhile, as the AXI4-Stream protocol requires. ``res_tready`` may be low for any length of time. The results do not depend on it, only their timing does.

APB3 port
---------

The port is an APB3 slave. A transfer has a setup phase (``apb_psel`` high, ``apb_penable`` low) and an access phase (``apb_penable`` high), as in the reference document *Improving Bug Visibility using System-Level Assertions and Transactions*, section 2.7.3. APB3 adds ``apb_pready`` and ``apb_pslverr``. ``apb_pready`` is low while ``presetn`` is low and rises on the third ``pclk`` edge after ``presetn`` rises, so a transfer begun in the first cycle after the release, or held in its access phase across it, waits one cycle and then completes whole. At all other times the bank has no wait states: ``apb_pready`` is high in every access phase, and a transfer ends in its first access cycle. ``apb_pslverr`` is high for an access to an unmapped address, for a write to a read-only register, and for a commit while a commit is in flight. A write with an error changes nothing. Reads of unmapped addresses return 0.

Registers
---------

Configuration registers take effect only through a commit. Writes keep only the defined field bits, and read back as written. Software writes them (the working set), then writes 1 to ``CTRL.COMMIT``. The commit copies the working set into a committed set, which is held unchanged until the core has copied it. The core takes the copy within the bound of section Crossings, and starts using it at the next frame start. ``CTRL.BUSY`` reads 1 from the commit until the copy is acknowledged, and after each reset until the core holds the committed set again (section Resets). A commit while ``CTRL.BUSY`` is 1 ends with ``apb_pslverr`` and is ignored. Writes to the working set while busy are allowed and change only the working set. A frame is processed with exactly one committed set, never with a mix: the set that the core holds when the frame's first beat (``pix_tuser``) is taken.

====== ================ ==== ========== =====================================================================
offset name             type reset      fields
====== ================ ==== ========== =====================================================================
0x000  ID               RO   0x54454D55 block identifier
0x004  CTRL             RW   0          bit 0 COMMIT (write 1), reads as BUSY
0x008  STATUS           RO   0          bits 15:0 records received, bits 31:16 malformed frames, both since ``presetn`` and wrapping
0x00C  INT_STATUS       W1C  0          bit 0 FRAME_DONE, bit 1 MALFORMED, bit 2 SOLVE_FAILED (release 1.2), bit 3 CRC_DONE (result CRC layout)
0x010  INT_ENABLE       RW   0          bit 0 FRAME_DONE, bit 1 MALFORMED, bit 2 SOLVE_FAILED (release 1.2), bit 3 CRC_DONE (result CRC layout)
0x020  FOCAL            RW   0x0A00     bits 15:0 focal length f in pixels, Q12.4 (default 160.0)
0x024  INV_FOCAL        RW   0xCCCD     bits 15:0 round(2^23 / f) (default for f = 160)
0x028  CENTER           RW   0x0077009F bits 10:0 cx2 = 2 cx, bits 26:16 cy2 = 2 cy, in full-resolution half pixels
0x02C  PASSES           RW   0x3F       bits 1:0 passes at L2 minus 1, bits 3:2 at L1, bits 5:4 at L0
0x030  LEVEL0           RW   0x00000829 shifts for L0, fields below
0x034  LEVEL1           RW   0x00010029 shifts for L1
0x038  LEVEL2           RW   0x00020029 shifts for L2
0x03C  DAMPING          RW   0x00010000 bits 30:0 added to each diagonal term before the solve
0x040  DEPTH_GAIN       RW   0x00000C20 bits 7:0 depth gain, bits 12:8 depth shift
0x044  RHO_INIT         RW   0x00000800 bits 15:0 initial inverse depth, Q4.12
0x048  RHO_LIMITS       RW   0xFFFF0040 bits 15:0 minimum, bits 31:16 maximum inverse depth, Q4.12
0x100  REC_FRAME        RO   0          frame number of the last record; a read takes a snapshot (below)
0x104  REC_FLAGS        RO   0          flags of the snapshot
0x108  REC_TX           RO   0          motion of the snapshot, in the order tx, ty, tz, wx, wy, wz
0x10C  REC_TY           RO   0
0x110  REC_TZ           RO   0
0x114  REC_WX           RO   0
0x118  REC_WY           RO   0
0x11C  REC_WZ           RO   0
0x120  REC_DIVERGENCE   RO   0          divergence of the snapshot
0x124  REC_RHO_MEAN     RO   0          mean inverse depth of the snapshot
0x130  CRC_FRAME        RO   0          result CRC layout only: frame number of the last CRC; a read takes a snapshot (section Result CRC)
0x134  CRC_VALUE        RO   0          result CRC layout only: CRC of the snapshot
====== ================ ==== ========== =====================================================================

The per-level registers hold, for level L, bits 4:0 the term shift ``ts``, bits 9:5 the residual shift ``rs``, bits 14:10 the normal-matrix shift ``ns`` and bits 18:16 the update shift ``us``. The update is in the motion's own units when us = rs + 8 + L - ts, which the defaults (ts = 9, rs = 1, ns = 2, 0, 0 and us = 0, 1, 2 for L0, L1, L2) keep. A term shift of 8 clips the rotation terms of windows with gradients above 32. The plan derives this.

The record registers show one frame at a time. The core sends each frame's record across once its last beat is queued for the result port, into a latest copy, so ``FRAME_DONE`` can be set before the ``res_tlast`` beat is accepted; it is set at the latest 8 ``pclk`` cycles and 16 ``clk`` cycles after that beat. ``FRAME_DONE`` does not mark the DMA's completion. A read of ``REC_FRAME`` copies the whole latest record into a snapshot and returns its frame number, and the other ``REC_*`` addresses return the snapshot. To read one frame's record whole, read ``REC_FRAME`` first and the rest after it. A record that arrives between your reads changes only the latest copy. Writes to RO registers end with ``apb_pslverr``.

``irq`` is high while ``INT_STATUS & INT_ENABLE`` is non-zero. ``FRAME_DONE`` is set when a record arrives in the latest copy, and ``MALFORMED`` when the core reports a malformed frame. Writing 1 to a status bit clears it. A set and a clear in the same cycle leave it set.

Failed-solve interrupt (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds one interrupt; nothing else changes (the other registers, the streams, the record format, the frame latency and every result stay as in release 1.1). Release 1.1 reads bits 2 of both registers as 0.

- ``INT_STATUS`` bit 2 ``SOLVE_FAILED`` (W1C, reset 0) is set when a record whose flags bit 1 is set (a failed solve) arrives in the latest copy, the event that sets ``FRAME_DONE``. It rises on the same ``pclk`` edge as ``FRAME_DONE``: both bits take the record's arrival in the same cycle, and a record without a failed solve sets ``FRAME_DONE`` alone and leaves ``SOLVE_FAILED`` as it is.
- Writing 1 to bit 2 clears it. An event and a clear in the same ``pclk`` cycle leave it set. ``presetn`` clears it; ``rst_n`` alone leaves it, as it leaves the other bits.
- ``INT_ENABLE`` bit 2 ``SOLVE_FAILED`` (RW, reset 0). Writes keep only the defined bits, so ``INT_ENABLE`` reads back bits 2:0 and ``INT_STATUS`` bits 2:0; bits 31:3 of both read 0.
- ``irq`` is high while ``INT_STATUS & INT_ENABLE`` is non-zero over the three bits. It is a register output: it rises on the same edge as the status bit that raises it (or on the edge that writes the enable), and falls on the edge of the clearing write.

Result CRC (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds a CRC of each frame's result stream to the square layout, as a change of its released layout (configuration ``tateyama_emu_square_crc``). The wide layout and the square layout of release 1.4 stay without it and read the new addresses and bits as below for an unchanged bank. Nothing else changes: the map, the record, every ``res_*`` output, ``pix_tready``, ``apb_pready``, every other register and interrupt bit and the frame latency stay as in release 1.4, and every port keeps its budget (section Integration notes gives the changed layout's figures).

The CRC is CRC-32 as in IEEE 802.3: the reflected polynomial 0xEDB88320, an initial remainder of 0xFFFFFFFF, bytes taken least significant bit first, and the final remainder complemented. The CRC of the nine ASCII bytes ``123456789`` is 0xCBF43926.

It covers every byte of every beat of one frame that the DMA accepts (``res_tvalid`` and ``res_tready`` high at a ``clk`` edge), from the beat with ``res_tuser`` to the beat with ``res_tlast``, both included: 9,605 beats and 76,840 bytes, map and record alike. Within a beat the bytes are taken from ``res_tdata[7:0]`` up to ``res_tdata[63:56]``. A beat with ``res_tuser`` always starts a new CRC. ``res_tready`` low for any length of time changes only when the CRC is finished, never its value.

========== ====== ==== ===== ===============================================================================
register   offset type reset fields
========== ====== ==== ===== ===============================================================================
CRC_FRAME  0x130  RO   0     frame number of the latest CRC, as in record word 0. A read copies the latest CRC into a snapshot
CRC_VALUE  0x134  RO   0     CRC of the snapshot
========== ====== ==== ===== ===============================================================================

- When the ``res_tlast`` beat is accepted, the CRC and its frame number cross to ``pclk`` into a latest copy, and ``INT_STATUS`` bit 3 ``CRC_DONE`` is set on the ``pclk`` edge that loads it. The copy arrives within 6 ``clk`` cycles and 4 ``pclk`` cycles of the beat, so it can arrive before or after the record's ``FRAME_DONE`` of the same frame.
- A read of ``CRC_FRAME`` returns the latest copy's frame number and copies its CRC into the snapshot on the same edge, as a read of ``REC_FRAME`` does for the record. Reads of ``CRC_VALUE`` return the snapshot. To read one frame's CRC, read ``CRC_FRAME`` first and ``CRC_VALUE`` after it.
- Writes to 0x130 and 0x134 end with ``apb_pslverr`` and change nothing, as for every read-only register. Reads end without it.
- ``INT_STATUS`` bit 3 is W1C and ``INT_ENABLE`` bit 3 is RW, both reset to 0. ``irq`` is high while ``INT_STATUS & INT_ENABLE`` is non-zero over bits 3:0, with the timing of section Failed-solve interrupt. Bits 31:4 of both registers read 0.
- A CRC is in flight from the acceptance of its ``res_tlast`` beat until the ``pclk`` edge that loads it into the latest copy. A CRC in flight when either reset is asserted either arrives whole, with its own frame number, or not at all. Which of the two depends on the cycle, so software must not count on one ``CRC_DONE`` for each ``FRAME_DONE`` around a reset.
- ``rst_n`` clears the CRC in progress and the frame count, so a frame whose stream ``rst_n`` cuts sets no ``CRC_DONE``, and the next frame's number is 0, as in the record.
- ``presetn`` clears the latest copy, the snapshot and bits 3 of ``INT_STATUS`` and ``INT_ENABLE``. A CRC that is finished while it is asserted, or in the few cycles of each clock in which its release crosses, is dropped.
- Both resets together clear all of the above. After either or both end, the first ``pclk`` cycle can carry a read of 0x130 or 0x134, which returns 0 after ``presetn``.
- A crossing takes 4 ``pclk`` cycles and a frame's stream at least 9,605 ``clk`` cycles, so every CRC has crossed before the next one is finished. The latest copy always holds the newest CRC that crossed.
- ``CRC_FRAME`` and ``CRC_VALUE`` read 0 after ``presetn``, and 0 is also a valid frame number and CRC. ``CRC_DONE`` alone tells that a CRC has arrived.

The release 1.4 layouts read 0 at 0x130 and 0x134 and end those reads with ``apb_pslverr``, as unmapped addresses. They read bits 3 of ``INT_STATUS`` and ``INT_ENABLE`` as 0.

Where requests meet
-------------------

- A write and a status event on ``INT_STATUS`` in the same pclk cycle: the event wins and the bit stays set.
- Release 1.2: a write of 1 to ``INT_STATUS`` bit 2 in the cycle in which a record with a failed solve arrives: the event wins and ``SOLVE_FAILED`` stays set, as ``FRAME_DONE`` does. A clear of bit 2 alone in the cycle in which a record without a failed solve arrives clears bit 2 and leaves ``FRAME_DONE`` set.
- Two records that reach the register bank before software reads ``REC_FRAME``: the latest copy holds the newer one, and the snapshot is untouched until the next ``REC_FRAME`` read.
- Release 1.5: a CRC that arrives in the cycle of a write of 1 to ``INT_STATUS`` bit 3: the event wins and ``CRC_DONE`` stays set. A clear of bit 3 in the cycle in which a record arrives clears bit 3 and leaves ``FRAME_DONE`` set, and the same holds the other way round.
- Release 1.5: a read of ``CRC_FRAME`` in the cycle in which a new CRC arrives returns the older frame number and snapshots the older CRC, so the pair stays whole. The newer one is in the latest copy for the next read.
- Release 1.5: a CRC that arrives before software has read the one before it replaces the latest copy. ``CRC_DONE`` stays set, and the snapshot is unchanged until the next read of ``CRC_FRAME``.
- A commit while busy: refused with ``apb_pslverr``, the committed set is unchanged.
- A commit while a frame is in progress: the core copies the set within the bound of section Crossings and applies it at the next frame start. The frame in progress is unaffected.

Resets
------

Each reset reaches its two synchronizer flops asynchronously and is released on its own clock through them. ``pix_tready`` and ``res_tvalid`` fall as soon as ``rst_n`` falls, and ``apb_pready`` as soon as ``presetn`` falls, without waiting for a clock edge, and the ports behind a reset accept nothing while it is low. The registers behind each reset clear on the second edge of its clock after it falls.

========= ========================================= ==============================================================
reset     minimum low time                           what it does alone
========= ========================================= ==============================================================
rst_n     16 clk cycles and 4 pclk cycles (40 ns)    clears the core: any frame in flight and its results, the result stream, the motion and the frame count. The depth store keeps its contents but the next frame has no previous frame. The register bank keeps its registers. A commit in flight is dropped and CTRL.BUSY clears. After release, the core takes the committed set again, and ``pix_tready`` stays low until it holds it (within 8 pclk cycles and 8 clk cycles of the release).
presetn   4 pclk cycles and 16 clk cycles (40 ns)    clears the register bank to its reset values, the interrupt and the record copies, on the second pclk edge after presetn falls; until then ``irq`` keeps following ``INT_STATUS & INT_ENABLE``. The core keeps running its frame with the set it holds. After release, the bank sends its reset-value committed set to the core, which applies it at the next frame start.
========= ========================================= ==============================================================

After either reset ends, the first cycle can carry a transfer, which after ``presetn`` waits one cycle (section APB3 port). ``CTRL.BUSY`` reads 1 until the core holds the committed set again, within 12 ``pclk`` cycles and 16 ``clk`` cycles of the release, and a commit meanwhile ends with ``apb_pslverr`` and is ignored. While ``rst_n`` is low a commit is accepted and ``CTRL.BUSY`` reads 0, and the core takes that set after the release. The register bank sees ``rst_n`` through a two-flop synchronizer on ``pclk``, from the third ``pclk`` edge after ``rst_n`` falls and from the second or third after it rises; until then ``CTRL.BUSY`` and a commit behave as before that edge of ``rst_n``. A frame offered in the first clk cycle after ``rst_n`` rises waits on ``pix_tready`` and is then processed with the committed set.

Crossings
---------

Configuration, records and events cross between the clocks as held data under a four-phase request and acknowledge handshake, each signal through two synchronizer flops. The committed set and the record stay unchanged while their request is high. Each domain's reset state crosses to the other through its own synchronizer, and a reset on either side returns both halves of every handshake to idle, so a record or a malformed report in flight when either reset is asserted arrives whole or not at all.

After a commit, the core holds the committed set, and ``CTRL.BUSY`` reads 0, within 8 ``pclk`` cycles and 16 ``clk`` cycles. A malformed frame is counted in ``STATUS``, and ``MALFORMED`` set, within 12 ``pclk`` cycles and 16 ``clk`` cycles of the beat that makes it malformed. The record's bound is in section Registers, the CRC's in section Result CRC.

Integration notes
-----------------

The hand-off views are built by ``make views`` and described in doc/flow.rst (section Hand-off views). For the top level:

- The block is a hard macro of 371.79 x 247.86 um, to be placed unrotated. Signal pins are on M4 and M5 at the die's edges. VDD and VSS are pins on the block's M9 straps, which the top's grid joins from above; M8 and M9 are otherwise the block's own.
- M1 to M6 are blocked over the whole block. On M7 the abstract blocks only the block's own metal: the top may route over the block on the free M7 tracks, a third of them or more, in vertical stripes every 2.688 um.
- The timing models are of the func mode at SS and FF. They include the block's clock tree (``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk`` and ``pclk``), so the top balances its own tree against them. They leave out the block's bounded crossing paths, and so can be tighter there than the block's own timing.
- ``apb_prdata`` and ``apb_pslverr`` depend combinationally on the APB address, ``apb_psel``, ``apb_penable``, ``apb_pwrite`` and, for ``apb_pslverr``, ``apb_pwdata``, within the ``pclk`` cycle of the access phase; the models carry these arcs.
- The SRAM views are typical-only, so every figure through an SRAM is an estimate (the sign-off derates them by 10%).
- Release 1.3 is the 1.5 GHz grade: ``clk`` at 667 ps (1.5 GHz), ``pclk`` from 1 MHz to 100 MHz. The outline, pins, layers and port budgets outside the block are release 1.2's. ``SOLVE_FAILED`` (section Registers), added by release 1.2 as a change in metal only, is in the RTL and synthesized with the rest of the register bank; ``irq`` is still a register output with the same budget.
- The base layers hold 115 groups of spare cells for later changes (Tateyama-EMU floorplan and clocking, section Spare cells), none in use. ``make spare-report`` lists every spare with its place, clock and chain.

The figures below are those of release 1.3's layout (grade-3), from its record run signoff-10 and its own checks (doc/release.rst), unless a row says otherwise. Release 1.2's, 1.1's and 1.0's are in the same section of those releases' commits (d4231f3, e7b1cd8, 6d41294).

Clock insertion delay at the registers, from the block's clock port to the register clock pins, midway between early and late arrival, with the routed parasitics (``make clock-report``, runs/reports/clock_tree.txt). The top level balances its tree against the mean. The sign-off's own figure for the same layout, ``clock_arrival_clk_func_SS`` (its clock report, from the same port to every ``clk`` sink with its own extraction), is 394.4 ps at SS, 291.5 ps at TT and 234.5 ps at FF, and 172.0, 129.5 and 105.2 ps for ``pclk``.

======= ======== ========== ========= ========= ========= ===========
clock   corner   registers  min (ps)  mean (ps) max (ps)  spread (ps)
======= ======== ========== ========= ========= ========= ===========
clk     SS       21,038     378.8     390.2     407.6     28.8
clk     FF       21,038     222.6     230.7     241.2     18.6
pclk    SS       1,091      166.6     169.4     173.6     7.0
pclk    FF       1,091      101.1     102.6     105.3     4.2
======= ======== ========== ========= ========= ========= ===========

Port budgets as timed (constraints/ports.sdc and constraints/scan.sdc). Each delay counts from the clock's mean arrival at the block's registers, so that the top sees the budget at its own clock edge. Every minimum delay is 0.

=========================================================== ======= ==================================
ports                                                       clock   outside the block, max
=========================================================== ======= ==================================
``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``  clk     285 ps input delay
``pix_tready``                                              clk     285 ps output delay
``res_tready``                                              clk     355 ps input delay
``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tuser``  clk     355 ps output delay
APB inputs                                                  pclk    4,500 ps input delay
``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``    pclk    4,500 ps output delay
``scan_in``, ``scan_out`` 0 to 14                           clk     40% of the period, at least 280 ps
``scan_in[15]``, ``scan_out[15]``                           pclk    40% of the period
=========================================================== ======= ==================================

At 667 ps the block keeps, net of the 21 ps uncertainty, the 77 ps clock to output and the setup: 214 ps less the late derate for the result outputs, 291 ps less setup for ``res_tready``, 361 ps less setup for the pixel inputs and 284 ps for ``pix_tready`` (Tateyama-EMU plan, section Timing). On release 1.3's layout the tightest port path is ``res_tready`` into the output stage, +23.7 ps at SS on the flow's extraction (runs/timing_1500.rst); the sign-off's worst slack, +6.9 ps, is inside the lane.

Reserved M7 stripes. The block keeps 14 of every 42 M7 tracks (0.9 um every 2.688 um, 139 stripes over the full height) free of its wires, 1,945 of the 5,809 tracks. On the final layout 2,996 tracks (51.6%) carry none of the block's wires, and the LEF abstract leaves 2,958 (50.9%) open (doc/floorplan.rst, section M7 reservation).

Supplies and IR drop. VDD and VSS are 17 pin shapes each on the block's M9 straps. The static drop inside the block, with ideal supplies at those pins, is 1.58% of the supply (11.1 mV) on VDD and 1.24% (8.7 mV) on VSS at the workload's activity (sign-off ``ir``). Against the specification's 3% per rail, the top's grid may lose at most 1.42% on VDD and 1.76% on VSS up to the block's pins. The power and drop take each SRAM at what its typical Liberty view gives at the workload's activity and the grade's 6.4 mW per SRAM (6 mW at 1.41 GHz scaled to 1.5 GHz), 92.9 mW for the thirteen of the block's 141.1 mW at 667 ps. Both are estimates. Ten register groups are clock-gated and idle for most of a frame (plan, section Clocking), so the block's own power depends more on its activity than in release 1.0.

Resets. ``rst_n`` and ``presetn`` need no order. Either can be asserted alone or with the other, at any time, for at least 40 ns (16 ``clk`` cycles and 4 ``pclk`` cycles), and each releases through its own two-flop synchronizer (section Resets). Both clocks must run during a reset.

Scan. The block has 16 chains, ``scan_in[k]`` to ``scan_out[k]``, enabled by ``scan_en``. Chains 0 to 14 shift on ``clk`` and hold 1,402 or 1,403 flops each. Since release 1.1 the chains are stitched after the clock tree, so their order differs from release 1.0's, and reports/scan_chains.txt of the build lists it. Chain 15 shifts on ``pclk`` and holds 1,089 flops. The chains include the spare flops (130 in release 1.3), and no chain ends on a spare flop or on ``irq``. The chains invert, because the scan flop has only an inverted output: ``make scan-flush`` shifts a pattern through each and checks it. The shift mode is timed with both clocks at 10 ns (100 MHz), with ``scan_en`` held at 1 (constraints/shift.sdc). The release has no test patterns.

Square slot (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~

The square derivative is the same block for a square slot, with its own hand-off views in ``views/square/`` and ``make views OUTLINE=square`` writing the full set to ``build/views_square/``. Its macro name is ``tateyama_emu``, as the wide layout's, so an SoC takes one of the two. What differs from the notes above:

- The block is a hard macro of 303.48 x 303.48 um, to be placed unrotated. The pixel stream (west half), APB, ``pclk``, ``presetn``, ``irq``, ``scan_in[15]`` and ``scan_out[15]`` (east half) are on the north edge, toward the scaler. The result stream is on the south edge between 254.9 and 273.2 um from the west corner, toward the DMA's port. ``clk`` and ``rst_n`` are on the west edge, 139.7 um from the south corner, and the other scan pins and ``scan_en`` on the south edge west of the result pins.
- Layers, straps, the M7 stripes and the port budgets are as above. The M7 stripes are 113 of 14 tracks every 42 over the full height, 1,582 of the 4,742 tracks. On the final layout 2,624 tracks (55.3%) carry none of the block's wires, and the LEF abstract leaves 2,590 (54.6%) open.
- VDD and VSS are 14 pin shapes each on the M9 straps. The static drop inside the block with ideal supplies at those pins is 1.14% (8.0 mV) on VDD and 1.16% (8.1 mV) on VSS at the workload's activity, with 6.4 mW a SRAM (sign-off ``ir``, signoff-12). The top's grid may lose at most 1.86% on VDD and 1.84% on VSS up to the block's pins. The block takes 142.05 mW at the workload at 667 ps, 92.9 mW of it in the SRAMs (an estimate).
- Chains 0 to 14 hold 1,401 or 1,402 flops each and chain 15 holds 1,103, spare flops included. The base layers hold 147 groups of spare cells (256.7 um2), none in use.

Clock insertion delay at the registers of the square layout (``make clock-report OUTLINE=square``), as measured above. The sign-off's ``clock_arrival_clk_func_SS`` for the same layout is 406.5 ps at SS, 301.5 ps at TT and 242.9 ps at FF, and 203.2, 158.0 and 131.8 ps for ``pclk``.

======= ======== ========== ========= ========= ========= ===========
clock   corner   registers  min (ps)  mean (ps) max (ps)  spread (ps)
======= ======== ========== ========= ========= ========= ===========
clk     SS       20,940     392.9     405.1     428.7     35.8
clk     FF       20,940     231.5     240.4     254.4     22.9
pclk    SS       1,059      196.1     199.8     205.7     9.7
pclk    FF       1,059      126.7     128.5     133.1     6.3
======= ======== ========== ========= ========= ========= ===========

The register counts leave out the spare flops, which the clock report holds to within the 25 ps skew bound of these spreads. On the square layout the tightest port path is again ``res_tready`` into the output stage, +12.9 ps at SS on the flow's extraction (runs/square.rst), and the sign-off's worst slack is +12.2 ps.

Result CRC layout (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result CRC layout is the square layout with the change of section Result CRC, built by ``make final OUTLINE=square_crc`` from release 1.4's final database, with its hand-off views in ``views/square_crc/`` and the full set in ``build/views_square_crc/``. The outline, the pins and their order, the placement of every cell of release 1.4's layout and its clock tree are release 1.4's, which the sign-off's ``frozen`` group holds, and the LEF's 257 pins equal those of ``views/square/``. An SoC that has integrated the square layout takes the new views in its place. What differs from the square slot's notes:

- ``CRC_FRAME`` (0x130), ``CRC_VALUE`` (0x134) and ``CRC_DONE`` (bit 3 of ``INT_STATUS`` and ``INT_ENABLE``), as section Result CRC gives them. ``irq`` is still a register output, and its D input gains one ``OR2``.
- Every ``apb_prdata`` bit gains an ``OR2`` ahead of its pin buffer, and ``apb_pslverr`` an ``AND2``: about 20 ps inside the 1 ns that the APB budgets leave, timed by the sign-off and in the views.
- ``res_tready``'s pin buffer gains a tap for the accepted-beat register, and the result port's registers a tap each for the CRC's copy. The port budgets are unchanged, and the sign-off times them at each corner.
- Chains 0 to 14 hold 1,417 or 1,418 flops and chain 15 holds 1,204, spare flops included. The scan flush runs through all of them.
- The change adds 340 flops and 2,082 cells in all, 2.3% of the cells, and the block takes 142.90 mW at the workload (an estimate), 0.85 mW more than release 1.4's square layout.

Clock insertion delay at the registers of the result CRC layout, as measured above (``make clock-report OUTLINE=square_crc``, signoff-13's build), the new flops included. The new ``clk`` flops hang on copies of register leaves and branches and arrive within the base's spread. The 101 new ``pclk`` flops lie between the CRC unit and the APB pins, away from the ``pclk`` tree's branches, and arrive up to 46.8 ps after the latest ``pclk`` register of release 1.4's square layout at SS and 39.5 ps at FF, which widens the ``pclk`` spread below. ``pclk`` runs at 10 ns, and every path into and out of those flops is timed and repaired for hold. The top level's ``pclk`` balance takes the mean, which moves by 4.7 ps at SS and 3.7 ps at FF.

======= ======== ========== ========= ========= ========= ===========
clock   corner   registers  min (ps)  mean (ps) max (ps)  spread (ps)
======= ======== ========== ========= ========= ========= ===========
clk     SS       21,179     393.1     405.5     429.3     36.2
clk     FF       21,179     231.5     240.7     254.7     23.2
pclk    SS       1,160      197.0     204.5     252.5     55.5
pclk    FF       1,160      127.4     132.2     172.6     45.2
======= ======== ========== ========= ========= ========= ===========

The ``clk`` port's net reaches the SRAM branch's root buffer with 129.3 ps of slew at SS on both square layouts and 131.7 ps on the wide one (``make clock-report``, its table of the root). That is within the buffer's Liberty limit of 320 ps but twice the registers' 66.7 ps. It is an open point of every released tree (doc/release.rst). The fix, a clock entry buffer by the ``clk`` pin, changes the base layers, so it waits for the next layout of the base, which lays out both outlines again.
