Tateyama-EMU plan
=================

Tateyama-EMU is the dense direct ego-motion and time-to-contact unit of the drone flight SoC. For each 160x120 frame it estimates the six motion parameters of the camera against the previous frame, coarse to fine over a three-level pyramid, and then updates a per-pixel inverse depth map and computes each pixel's time-to-contact. It is one flat hard macro in ASAP7, top module ``tateyama_emu``, clocked at 1.5 GHz (667 ps) from release 1.3 and at 1.41 GHz (709 ps) up to release 1.2, with thirteen ``fakeram7_256x256`` SRAMs. The ports and registers are in the interface specification (doc/interface.rst). This page gives the arithmetic, the memories, the frame sequence, the pipeline and its budgets, and the floorplan and clocking.

Notation
--------

All values are two's complement integers. A value in Qm.n has n fraction bits.

- ``rne(v, s)`` divides ``v`` by 2^s and rounds to nearest, ties to even. ``rne(v, 0)`` is ``v``. In hardware, with ``q = v >>> s`` (arithmetic shift) and ``r`` the s dropped bits, ``q`` is incremented when ``r > 2^(s-1)``, or ``r = 2^(s-1)`` and ``q`` is odd.
- ``sat(v, n)`` clamps ``v`` to the n-bit signed range, ``usat(v, n)`` to 0 .. 2^n - 1.
- ``N(v, s, n) = sat(rne(v, s), n)`` is the narrowing used everywhere. Every intermediate value before a narrowing is exact.
- ``div(a, d)`` for ``d > 0`` is ``a * 2^24 / d`` rounded to nearest, ties to even, then saturated to 32 bits. Its sign follows ``a``, and ties are decided on the magnitudes.

Levels, windows and passes
--------------------------

The pyramid has three levels: L0 (160x120), L1 (80x60) and L2 (40x30). Pixel (x, y) of L1 and L2 is ``rne(a + b + c + d, 2)`` of the 2x2 block at (2x, 2y) of the level below, where a, b, c, d are that block's four pixels.

A window is the 2x2 block at (x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1) of the current frame, for 0 <= x <= W - 2 and 0 <= y <= H - 2, so a level has (W - 1)(H - 1) windows. Its pixels are c00, c01 (right), c10 (below) and c11.

A pass visits every window of one level in raster order, ``LANES`` windows a cycle (a group). Group g of row y holds windows x = LANES*g .. LANES*g + LANES - 1. The last group of a row may be partial, and its missing lanes carry no window. Each window uses the inverse depth of full-resolution pixel (x * 2^L, y * 2^L).

A frame with a previous frame runs P2 passes at L2, P1 at L1 and P0 at L0 (``PASSES``), each followed by a solve and a motion update, and then the final pass. A frame without one runs the final pass alone.

The final pass visits every full-resolution pixel in raster order, two pixels a cycle at two and three lanes (lanes 0 and 1, pixel 2g in lane 0) and one a cycle at one lane. A pixel in the last column or the last row has no window and passes its inverse depth through.

Motion
------

The motion is six 32-bit values in Q8.24, ``theta = (tx, ty, tz, wx, wy, wz)``, scaled so that they give the flow in L0 pixels directly. ``tx, ty, tz`` are the translation times the focal length in pixels, and ``wx, wy, wz`` the rotation in radians times the focal length. A frame starts from the previous frame's final motion, or from zero when it has no previous frame or follows one that had none.

At the start of each pass the warp takes ``tw_k = N(theta_k, 12, 20)`` (Q8.12) for k = 0 .. 5.

Window arithmetic
-----------------

For a window (x, y) at level L, with ``rho`` its inverse depth (Q4.12, unsigned 16 bits):

Normalized coordinates (Q2.14), from the window centre in full-resolution half pixels::

    dx  = ((x + 1) << (L + 1)) - 1 - cx2
    dy  = ((y + 1) << (L + 1)) - 1 - cy2
    xn  = N(dx * inv_f, 10, 16)
    yn  = N(dy * inv_f, 10, 16)
    xx  = N(xn * xn, 14, 16)
    yy  = N(yn * yn, 14, 16)
    xy  = N(xn * yn, 14, 16)

Flow in L0 pixels (Q8.12)::

    au  = N(rne(xn * tz, 14) - tx, 0, 20)
    av  = N(rne(yn * tz, 14) - ty, 0, 20)
    bu  = N(rne(wx * xy, 14) - rne(wy * (16384 + xx), 14) + rne(wz * yn, 14), 0, 20)
    bv  = N(rne(wx * (16384 + yy), 14) - rne(wy * xy, 14) - rne(wz * xn, 14), 0, 20)
    uf  = N(rne(rho * au, 12) + bu, 0, 20)
    vf  = N(rne(rho * av, 12) + bv, 0, 20)

Here tx .. wz stand for tw_0 .. tw_5.

Sample position in level pixels (Q.8), and its integer and fraction parts::

    px  = rne((x << 12) + 2048 + rne(uf, L), 4)
    py  = rne((y << 12) + 2048 + rne(vf, L), 4)
    ix  = px >>> 8       fx = px & 255
    iy  = py >>> 8       fy = py & 255

The window is in frame when 0 <= ix <= W - 2 and 0 <= iy <= H - 2. With no motion the sample lies at the window centre, ix = x and fx = 128.

Previous-frame sample (Q8.4), from the previous frame's pixels p00, p01, p10, p11 at (ix, iy) .. (ix + 1, iy + 1) of the same level::

    top = p00 * (256 - fx) + p01 * fx
    bot = p10 * (256 - fx) + p11 * fx
    ip  = rne(top * (256 - fy) + bot * fy, 12)

Current intensity (Q8.4), gradients (9-bit) and residual (10-bit)::

    ic  = (c00 + c01 + c10 + c11) << 2
    gx  = N((c01 + c11) - (c00 + c10), 1, 9)
    gy  = N((c10 + c11) - (c00 + c01), 1, 9)
    R   = N(ip - ic, rs, 10)

Constraint terms, raw in Q.12 and then narrowed to 10 bits::

    t0  = -(gx * rho)
    t1  = -(gy * rho)
    s   = N(gx * xn + gy * yn, 10, 16)
    t2  = rne(s * rho, 4)
    t3  = rne(gx * xy + gy * (16384 + yy), 2)
    t4  = rne(-(gx * (16384 + xx) + gy * xy), 2)
    t5  = rne(gx * yn - gy * xn, 2)
    C_k = N(t_k, ts, 10)

Products, exact 20-bit: the 21 terms ``C_i * C_j`` for i <= j in the order (0,0), (0,1) .. (0,5), (1,1) .. (5,5), and the 6 terms ``C_k * R``. A window that is dropped (out of frame, or by the bank-conflict rule below) gives 27 zeros.

Accumulators
------------

Accumulator n (0 to 20 for the normal matrix in the order above, 21 to 26 for the right-hand side) is 48-bit two's complement and wraps. It is cleared at the start of each pass and adds the lane sum (the exact sum of the lanes' products, 22 bits) in every cycle of the pass. The solver reads all 27 in the cycle after the pass's last sum.

Solve and update
----------------

At the end of a pass at level L, with A the 21 matrix accumulators and b the 6 right-hand ones::

    a_ij = N(A_ij, ns, 32)           for i <= j
    b_i  = N(b_i, ns, 32)
    a_jj = sat(a_jj + damping, 32)

The LDL factorization runs column by column, j = 0 .. 5, with all sums exact in 64 bits and one saturation at the end::

    D_j  = sat(a_jj - sum_{k<j} rne(L_jk * E_jk, 24), 32)
    if D_j <= 0: the solve fails
    for i = j + 1 .. 5:
        E_ij = sat(a_ij - sum_{k<j} rne(L_ik * E_jk, 24), 32)
        L_ij = div(E_ij, D_j)                        (Q8.24)

Here a_ij for i > j means a_ji. Then the three substitutions::

    y_i  = sat(b_i - sum_{k<i} rne(L_ik * y_k, 24), 32)       i = 0 .. 5
    z_i  = div(y_i, D_i)                                      i = 0 .. 5
    v_i  = sat(z_i - sum_{k>i} rne(L_ki * v_k, 24), 32)       i = 5 .. 0
    theta_i = sat(theta_i - sat(v_i << us, 32), 32)

A failed solve leaves the motion unchanged and is counted in the frame record. The solver stops at the first non-positive pivot.

Scaling. With ``C = c * 2^(12 - ts)`` and ``R = r * 2^(4 - rs)`` for the true constraint c (gradient per level pixel times the flow derivative) and the true residual r, the solution v in Q8.24 is the motion step in L0-scaled units times ``2^(ts - rs - 8 - L)``. The update shift ``us = rs + 8 + L - ts`` therefore makes the step exact in the motion's own units. ``ns`` only keeps the normal matrix within 32 bits, and ``damping`` keeps it positive definite on weakly textured scenes.

Depth update and time-to-contact
--------------------------------

The final pass runs the window arithmetic at L0 with the final motion, and for each pixel with a window that is not dropped::

    a    = N(gx * au + gy * av, 8, 16)
    d    = N(R * a * gain, dshift, 18)
    rho' = min(max(rho - d, rho_min), rho_max)

A dropped window or a pixel without a window keeps ``rho' = rho``, without the limits. The final pass forms R with the residual shift of L0. A frame without a previous frame writes ``rho' = rho_init`` for every pixel.

The warp samples the previous frame at the current position plus the flow, so a camera that approaches the scene has a negative ``tz``. Time-to-contact, in frames (Q12.4), uses the closing rate ``c = -tw_2``::

    if the pixel has no window, or no previous frame, or c <= 0, or rho' = 0:  ttc = 0xFFFF
    k    = rho' * c                           (unsigned, up to 35 bits)
    e    = index of the leading one of k
    m    = the 7 bits below the leading one of k (zeros below bit 0)
    T    = floor((2^16 + 128 + m) / (256 + 2m))   (round(2^15 / (128 + m)), 129 .. 256)
    v    = f * T                              (f is FOCAL, Q12.4)
    ttc  = min(rne(v, e - 16), 0xFFFE)        for e >= 16
    ttc  = min(v << (16 - e), 0xFFFE)         for e < 16

A dropped window still gets a time-to-contact from its unchanged inverse depth. This is ``f / (rho' * c)`` with a 7-bit reciprocal table, about 0.4% accurate.

Frame record
------------

The record gives the frame number, the flags, the final motion, the divergence and the mean inverse depth::

    S         = sum of rho' over all 19,200 pixels
    rho_mean  = rne(S * 3495, 26)              (about S / 19,200, Q4.12)
    div       = N(rho_mean * c, 12, 32)        (Q8.12, c = -tw_2 of the final pass)

A frame without a previous frame has zero motion, so its divergence is 0. A positive divergence means the camera approaches the scene.

Memories
--------

Frame banks. Eight SRAMs, ``frame_bank[g][b]``, group g = 0, 1 and bank b = 2 * (row parity) + (word parity). A word holds 32 pixels of one row, pixel x of the row in byte x mod 32 of word x div 32. L0 rows take 5 words, L1 rows 3 (the last half full) and L2 rows 2 (the last a quarter full), and unused bytes are zero. Word w of row r of level L lies in bank (r mod 2, w mod 2) at address ``base + (r div 2) * n + (w div 2)``:

===== ==================== ==================== ====
level even-word base and n odd-word base and n  rows
===== ==================== ==================== ====
L0    0, 3                 0, 2                 120
L1    180, 2               120, 1               60
L2    240, 1               150, 1               30
===== ==================== ==================== ====

An even-word bank thus holds 255 words and an odd-word bank 165. Ingest writes the current group. The current-frame windows of a group read each bank of the current group at most once, at their integer positions. The previous-frame windows lie at the lanes' predicted positions.

Bank-conflict rule. A previous-frame window at (ix, iy) needs the words that hold columns ix and ix + 1 of rows iy and iy + 1: two words, or four when ix mod 32 = 31. The lanes of a group are taken in order, lane 0 first. A lane is served when each word it needs lies in a bank that no served lane uses, or that a served lane uses at the same address. Otherwise its window is dropped for that pass. A window out of frame is dropped and needs nothing. The model applies the same rule, so the results stay bit-exact and a pass always takes the same number of cycles.

Depth banks. Five SRAMs, ``depth_bank[0..4]``, hold the 16-bit inverse depth of all 19,200 pixels, 16 pixels a word, pixel x of the word in bits 16(x mod 16)+15 : 16(x mod 16). Word j = x div 16 of row y lies in bank j mod 5 at address 2y + j div 5, 1,200 words in all. Because a row has 10 words, the bank sequence of the raster order repeats every five words across rows.

Frame sequence
--------------

The block waits for a frame, takes it into the current group while it streams, and then runs its passes and the final pass. The final pass writes the depth in place and streams the results, followed by the record. ``pix_tready`` rises for the next frame when the final pass has issued its last pixel and its pipeline has drained, since the next frame overwrites the previous group that the final pass reads. The groups then swap.

At two lanes and four passes a level, a frame takes 4 x (580 + 2,360 + 9,520) = 49,840 pass cycles, 12 solves, the final pass of 9,600 cycles and the drains, about 70,000 cycles (50 us) after its last pixel. At one lane it takes about 130,000 cycles (92 us). The workload run measures this as ``frame_latency_cycles``.

Units and their contracts
-------------------------

One module a file, in rtl/. The lane units are pure pipelines of fixed depth, with no stall and no reset except on their valid bits. Their depths are the localparams of ``tateyama_pkg`` below, which the engine reads, so that a change of depth in a unit needs no change elsewhere.

================== ============================================================= =====================
module             job                                                           depth (localparam)
================== ============================================================= =====================
``lane_warp``      xn, yn, xx, yy, xy, au, av, bu, bv, uf, vf, sample position   ``WARP_STAGES`` = 6
``lane_sampler``   current window: gx, gy, ic; previous window: bilinear ip and  ``SAMPLE_STAGES`` = 3
                   residual R (``GRADIENT_STAGES`` = 1)
``lane_terms``     t0 .. t5 and C0 .. C5                                         ``TERMS_STAGES`` = 4
``lane_products``  21 + 6 exact products, registered                             ``PRODUCT_STAGES`` = 1
``depth_update``   a, d, rho', and time-to-contact                               ``DEPTH_STAGES`` = 3,
                                                                                 ``TTC_STAGES`` = 4
``accum_array``    lane sums and the 27 accumulators                             ``SUM_STAGES`` = 1
``ldl_solver``     normalization, LDL, substitutions and motion update           sequential
================== ============================================================= =====================

The engine (``pass_control``, ``frame_store``, ``depth_store`` and ``res_stream``) issues the groups, reads the banks, resolves bank conflicts, delays each lane's values to where they are used, merges the new inverse depth into the write-back buffer and packs the results.

Lane pipeline and the depth bound
---------------------------------

Cycle 0 is the SRAM edge that reads a depth word, and the current-frame words of the first group that uses it. The word is registered at cycle 1, and the windows that use it enter the warp from cycle 1, one group a cycle. From entry, a window takes ``WARP_STAGES`` (6) cycles to its sample position, four for the previous-frame read (address and conflict register, SRAM edge, raw data register, byte select), ``SAMPLE_STAGES`` (3) for the bilinear sample and residual, and ``DEPTH_STAGES`` (3) for the correction and clamp. That is 16 stages. The depth banks' clocks arrive early, so every bank input comes straight from a register beside the banks. The new inverse depth is therefore merged into a copy of the word at each pair of banks, and the bank writes that copy in the next cycle. In the final pass at two lanes, a depth word's eight pairs enter at cycles 1 to 8, so its last pair has its new inverse depth at cycle 24 and is merged at cycle 25, and the word is written back at cycle 26, the last of the 26 cycles allowed. Each stage holds at most one multiply, because a registered 16x20 multiply alone takes 650 to 680 ps at SS in LVT. The RTL asserts the bound on every word.

At one lane a word's 16 windows take 16 cycles, so the word is read a second time in the cycle its ninth window enters, and written twice, windows 1 to 8 at cycle 26 and 9 to 16 at cycle 34. The second write takes the first half's values from the buffer. Reads and writes of one depth bank never fall in one cycle, because a word is written 26 cycles after its read, when the read in progress is at most three words later in the bank sequence, and the RTL asserts this too.

Back-pressure never splits a word. In the final pass, ``pass_control`` reads a depth word only when the result FIFO has free places reserved (credits) for all eight beats that its windows produce, and then issues those windows without a break. A stop on ``res_tready`` therefore holds issue between words. The FIFO holds the credit round trip plus one word's beats, so the final pass runs at full rate while ``res_tready`` is high.

Size and lane count
-------------------

The first synthesis at two lanes gave 152,872 cells: about 41,000 a lane (warp 18,300, terms 8,900, products 6,700, depth update 5,500, sampler 1,400, delays and glue 2,500) and 69,000 shared (solver 15,400, frame store 10,400, result stream 9,700, accumulators 8,400, ingest 7,800, register bank 4,800, depth store 4,400, pass control 800). The plan had estimated 26,500 a lane and 44,000 shared. ``LANES`` is therefore 1, the legal value nearest 85,000 cells, which gives 107,614 cells. A frame then takes 125,497 cycles (89 us) after its last pixel in the workload run, against the 141,000 allowed. At two lanes it takes 66,885 cycles and at three 50,153.

The RTL changes that the layout called for (write data copies at each frame bank pair, registered depth bank inputs, the terms' shift a stage later, the warp flow in one carry chain) and the barring of ``FAx1``, whose inner vias draw V1 corner-spacing faults from the router, bring the count at one lane to 121,737 cells and 21,991 registers.

Frozen outline
--------------

The outline is held fixed from the RTL freeze on. It is derived from the synthesis of the frozen RTL at ``LANES`` = 1, as the floorplan stage prints it:

1. The synthesized cells take 17,225.7 um2, and swapping each ``DFFHQNx<n>`` for its scan twin ``SDFHx<n>`` adds 1,602.9 um2.
2. The 13 SRAMs take 13 x 33.25 x 84 = 36,309.0 um2.
3. At 62% starting utilization the core needs (17,225.7 + 1,602.9 + 36,309.0) / 0.62 = 88,931.5 um2.
4. A core 1.5 times as wide as it is tall is sqrt(88,931.5 / 1.5) = 243.49 um tall. Rounded to 902 rows of 0.27 um it is 243.54 um tall and 365.31 um wide, at 61.97%.
5. The die adds 2.16 um at the top and bottom and 3.24 um at the sides.

======================= ==================
quantity                value
======================= ==================
core                    365.31 x 243.54 um
die                     371.79 x 247.86 um
aspect                  1.5
starting utilization    61.97%
======================= ==================

The floorplan page (Tateyama-EMU floorplan and clocking, sections Outline and Macro rows) places the SRAM rows, channels and pins on this outline. A later RTL change needs a reason from a report, a review or a failing test, and leaves the outline as it is.

Clocking
--------

The block has two clocks, ``clk`` for the datapath (709 ps up to release 1.2, 667 ps at the 1.5 GHz grade, section Timing) and ``pclk`` at 10 ns for the APB side of the register bank. In release 1.0 only the lane and the 13 SRAM banks have clock gates, so every other register is clocked in every cycle. The release run's power group (release-1, workload activity) gives 155.3 mW, 87.2 mW of it the SRAMs. Of the block's own 68 mW, the flip-flops take 37.7 mW and the clock tree buffers 16.0 mW, and most of both is the clock at the flip-flops' clock pins and in the tree. Leakage is 0.3 mW, too small for a threshold-voltage recovery to matter.

Release 1.1 gates the register groups that work in only part of a frame. Each gate is a ``clock_gate`` instance (``ICGx2``) beside its group, with ``scan_en`` on its test enable.

Gated groups
~~~~~~~~~~~~

The duty is the share of the workload run's 405,626 cycles in which the gate is open, measured in the RTL simulation (``make gate-duty``). The saving is the group's flip-flop power in release-1 times the share of cycles in which it is off, without the tree.

============================================ ================================================ ====== ======= ======== =======
gate                                         group                                            flops  duty    group mW saving
============================================ ================================================ ====== ======= ======== =======
``u_ingest.u_pyramid_gate``                  pyramid stages r1 to r7, the L0, L1 and L2       2,846  2.39%   4.9      4.8
                                             assemblies, both line delays, the held L1 and
                                             L2 words, the write port, a 3-bit countdown
``u_frame_store.u_write_gate``               write data copies at the four bank pairs         1,024  0.83%   1.8      1.8
``u_solver.u_solver_gate``                   the whole solver with its multiplier, divider    3,202  5.34%   5.4      5.1
                                             and normalizer, ``theta`` and ``tw``
``u_stream.u_fifo_gate``                     the result FIFO's entries, ``first_beat`` and    2,144  9.49%   3.7      3.3
                                             ``total``
``u_stream.g_single.u_packer_gate``          the packer's held pixel                             33  18.9%   0.1      0.0
``u_stream.u_record_gate``                   the record, its state and the frame count          342  0.02%   0.6      0.6
``u_stream.u_record_math.u_math_gate``       divergence and mean inverse depth                  180  0.05%   0.3      0.3
``u_regs.u_config_gate``                     ``core_config`` and ``config_valid``               207  0.02%   0.4      0.4
``u_regs.u_record_gate``                     ``record_held``                                    304  0.00%   0.5      0.5
``u_regs.u_malformed_gate``                  the malformed count and its held copy               32  0.02%   0.1      0.1
============================================ ================================================ ====== ======= ======== =======

The ten groups hold 10,314 of the 21,997 registers, so the tree below their gates stops with them. Nearly all of the tree's power is in its lower levels, which drive the clock pins, so the tree should give up about 16.0 x 0.8 x 10,314 / 21,997 x 0.95, or 5.7 mW. With the flip-flops' 16.9 mW the block should then need about 155.3 - 22.6 = 133 mW at the workload, against the project's target of at most 140 mW. The gates themselves, the countdowns and the ungated port stages stay on the free clock and add a few tenths of a milliwatt.

The other registers stay on the free clock. The accumulators, the depth store, the frame banks' read path and the pass control work in every pass cycle, and the lane already has its gate (92% duty). In the result stream the write pointer, the output and skid registers, the read pointer, the fill count and the credits stay free, since they move with ``res_tready``.

Enables
~~~~~~~

Each enable is the OR of every condition that can change any flop of its group:

- the unit's own work, for example a valid bit in any stage, a pending word or the solver's state,
- every synchronous clear or load that another unit drives, such as ``motion_clear``, which clears ``theta`` and ``tw`` while the solver is idle, ``record_start`` and the frame's start in the result stream,
- the unit's reset while it is asserted,
- the cycle that returns a pulse flop (``done``, ``failed``, ``record_valid``, ``wr_valid``) to 0,
- for free-running data registers in a pipeline, a short countdown that keeps the gate open until the last change of their source has passed through. Every other term restarts it.

A group's flops lose their own load condition where it equals the gate's enable, so the gate is then their only enable and a fault in it changes the results. The frame write copies and ``record_held`` load on every gated edge in this way. Each gate has an RTL assertion that, while its enable is low, every flop of its group would keep its value if it were clocked (``a_<group>_hold``, with ``===`` so that registers still unknown before their first load count as held in four-state runs). ``make gates-bad-input`` builds the design with one term dropped from an enable and requires that gate's assertion to fire in a bench run, in twelve cases that cover every new gate, and a thirteenth inverts the lane gate's reset term. ``make port-trace`` compares every output at every edge with release 1.0 in the nine bench runs that start from a known state.

The enables come from registered bits through a few gates, never from a port. ``pix_tvalid`` arrives 285 ps and ``res_tready`` 355 ps after the mean register clock, too late for a gate's clock pin, which the tree reaches earlier than the registers. The port stages of ingest (``pix_tready``, the input registers, ``in_valid``, the beat, line and state registers and the frame pulses) and of the result stream (the output and skid registers, their valid bits and the FIFO's read side) therefore stay on the free clock, and the gates sit behind them. A gate on the whole of ingest would close after the last word of a frame and never load ``pix_tready`` again when ``accept`` rises.

In the register bank, the held registers on ``clk`` are gated with their load strobes. The synchronizer stages and the handshake flops stay on the free clock, since a gate inside a synchronizer breaks its scheme, and the ``pclk`` side stays ungated because it would save about 0.13 mW.

Gate enable timing
~~~~~~~~~~~~~~~~~~

The tree builder hangs each gate just below the root, so at SS its clock pin is reached about 190 ps before the registers (the lane gate at 202 ps against the registers' mean of 393.7 ps in release-1). An enable launched from a scan flop (77 ps from clock to output at SS) then has about 340 ps of wire and logic before the gate's setup (51 ps) at the next edge. The lane gate's seven-bit countdown test takes 195 ps of it and has 144.9 ps of setup slack (runs/reports/clock_tree.txt). Each new enable is therefore an OR of registered bits and short terms. The terms that come from another unit (``wr_valid`` to the frame write gate, ``record_valid`` to the register bank, ``start`` and ``motion_clear`` to the solver, ``record_start`` to the result stream) are read in the clock report's gate enable table after the tree is built. A term that leaves less than 50 ps at SS is registered beside its gate, where the units around it allow the extra cycle.

Scan, resets and aborted frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In scan shift ``scan_en`` holds every gate open, so the chains shift through gated and free registers alike. In capture the gates work as in function.

Each unit's reset is a term of its gate's enable, so a group sees its reset even when idle. A frame that breaks in ingest (``malformed``) flushes the stage valids and pending words. The ingest gate stays open while the flush and the last valid bits clear, and closes when the stages are idle again. A malformed frame leaves the solver idle, and its gate opens for the ``motion_clear`` that a later first frame sends, so ``theta`` and ``tw`` clear as in release 1.0.

Timing
------

Up to release 1.2 the block signs off with ``clk`` at 709 ps (1.41 GHz). The flight SoC's faster part takes the same block at 1.5 GHz: ``clk`` at 667 ps at SS, 0.63 V, 100 C, with the same 5% OCV derates, the 21 ps setup and 8 ps hold uncertainty, the corners, modes, outline, pins and layers of release 1.2, and the limits of the specification's 1.5 GHz grade (``signoff/tateyama_emu_1500.limits.toml``, signed off under ``signoff/tateyama_emu_1500.toml``). ``pclk`` stays at 10 ns. This section is the plan for that grade. The release 1.2 function (``SOLVE_FAILED``) is in the RTL.

667 ps
~~~~~~

**Starting point.** ``flow/slack_classes.tcl`` lists every ``clk`` setup endpoint under a slack limit at SS and counts them by class. Run on release 1.2's hand-off layout (the changed layout of d4231f3, rebuilt byte for byte, final DEF f05d7692) with its own constraints at 709 ps and a limit of 709 - 667 = 42 ps, it lists the endpoints that would fail at 667 ps as they stand (run measure-1, runs/timing_1500.rst). The parasitics are the routed wires extracted with the kit's rules, as the flow extracts them; the sign-off's own extraction read the worst end 4.3 ps better (+14.2 against +9.9 ps).

================================ ======== ============ ============ ===============================================
class                            ends     worst at     worst at     fix at 667 ps
                                 < +42 ps 709 ps       667 ps
================================ ======== ============ ============ ===============================================
lane warp                        355      +9.9         -32.1        synthesis at 667, sizing and SLVT (depth path)
sampler and depth multiplies     110      +10.7        -31.3        synthesis at 667, sizing and SLVT (depth path)
lane terms and products          202      +12.8        -29.2        sizing and SLVT; a stage allowed (off the
                                                                    depth path) if a run needs it
solver                           60       +14.9        -27.1        sizing and SLVT
frame store                      15       +30.3        -11.7        sizing
result stream                    2        +30.5        -11.5        sizing
ports (``res_tready``)           3        +33.7        -8.3         sizing of the ``res_tready`` fan-out
accumulator loops                0        +45.8        +3.8         none (J5)
products to the accumulators     0        +49.6        +7.6         none
clock gate enables               0        +63.7        +21.7        none
SRAM reads                       0        +257.9       +215.9       none
SRAM writes                      0        +131.4       +89.4        none
resets                           0        +98.2        +56.2        none
crossings                        0        none under   none under   none
                                          +200         +158
lane delays, depth store,        0        +47.9 or     +5.9 or more none
ingest, control, register bank            more
total                            747
================================ ======== ============ ============ ===============================================

The SRAM figures are the worst of the thirteen macros' read and write paths (``find_timing_paths`` through their outputs and to their inputs) at 667 ps on the same layout. No crossing path has less than 200 ps at 709 ps.

**Budget of a path.** A ``clk`` register-to-register path at SS has 667 ps less the 21 ps setup uncertainty. The launch clock's uncommon part (about 100 ps below the last common buffer of the tree) takes a 5% late derate and the capture clock's a 5% early one, about 10 ps together. The scan flop's clock to output is 77 ps in LVT (about 64 ps in SLVT) and its setup about 16 ps. That leaves 667 - 21 - 10 - 77 - 16 = 543 ps of data path, and with the 5% late derate on it, 517 ps of logic and wire before the derate (559 ps at 709 ps). An LVT gate level at SS with a typical load and slew takes 20 to 30 ps (NAND2x1 20.5 ps, AO22x1 29.5 ps in the kit's tables at the third slew and load), an SLVT level 15 to 20% less (17.6 and 23.8 ps). The grade takes 42 ps, about one and a half LVT levels, from every path. A path full of SLVT gains 75 to 90 ps over LVT, so the 32 ps that the worst lane paths miss need SLVT on about 40% of their cells, or fewer with an SLVT flop at the launch (11 ps of clock to output).

**Each class.**

- Lane warp, sampler and depth multiplies: the depth read to its in-place write-back takes 26 cycles at one lane and has no margin (section Lane pipeline and the depth bound), so no stage may be added on that path. They close by synthesis at 667 ps (synthesis reads the functional constraints, so it maps these multipliers for 667 ps from its first run), sizing and SLVT. Not every end of these classes lies on the bound (review finding K2): ``rho`` enters the warp at its fourth stage, so the stages before it need only the window position, which the issue pipeline holds earlier; ``a_product_1`` of the depth update needs neither ``rho`` nor the residual; and the time-to-contact stages come after ``rho_new`` and are off the write-back. If a run still misses there, these come first, with no cycle added to the bound: the position-only front of the warp starts a cycle earlier from the issue pipeline (the lane gate's countdown starting one stage earlier with it), ``a`` is formed inside the delay stages that carry its inputs, and a product on the bound is handed to the next stage in carry-save form where that stage adds it. A time-to-contact stage is allowed (one cycle a frame, and one result FIFO place). The RTL's bound assertions stay as they are.
- Lane terms and products: off the depth path, they feed the accumulators. Sizing and SLVT first. At one lane nothing but a sign extension and the zero for an invalid lane lies between the product registers and the lane sums, so a stage there would take no failing path (review finding K1): of the failing ends on release 1.2's layout at 667 ps, most lie inside ``lane_terms`` and the rest end at the product registers, from the valid and served zeroing of the operands. If a run needs it, ``lane_terms`` takes stages from the three pure delay stages that follow it (``TERMS_STAGES`` up to 7, no cycle added and fewer flops), the 21 products of C alone are formed inside those stages, and the zeroing moves to the lane sum.
- Solver: sequential; sizing and SLVT. About half of its failing ends are the divider's recurrence (two restoring steps a cycle), which can take no stage inside its loop (review finding K3). If a run needs it, the divider compares against d, 2d and 3d in parallel (radix 4, 3d formed at the start of each division), which keeps the cycle count; the last resort is one step a cycle, about 4,000 cycles more a frame (16 cycles for each of 21 divisions in each of 12 solves), within the 141,000. A multiplier stage would also need ``SETTLE_CYCLES`` wider than its 3 bits.
- Frame store, result stream and ports: a few endpoints 8 to 12 ps short; sizing. ``res_tready`` fans out to the 66 skid entries, and its buffer tree is sized by repair. The scan outputs are the next tightest port paths in ``func`` (``slot_data[326]`` to ``scan_out[9]``, +35.3 ps at 667 ps as it stands).
- Accumulator loops: each is a carry select, a 24-bit low add with the upper half's +1 and -1 values formed from the register alone. Release 1.1's table named ``acc[360]`` to ``acc[380]`` (accumulator 7, the upper incrementer rippling about 20 bits) as the worst loop; on release 1.2's layout at 667 ps as it stands the worst is accumulator 13 (``acc[649]`` to ``acc[670]``, +3.8 ps, +45.8 ps at 709 ps), with five accumulators within 10 ps, and the low carry paths close behind (``acc[624]`` to ``acc[668]``, +6.1 ps; ``lane_sum`` to ``acc``, +7.6 ps). It stays in one cycle with no exception, in binary form, and is changed only if a run at 667 ps needs it: then the +1 and -1 values come from prefix detects of all ones and all zeros (about five levels) and the select stays, with that run's report line as the reason. If the low carry is what fails, the 24-bit low add is made faster and the select stays.
- Clock gate enables: the gates are reached about 190 ps before the registers, so an enable launched from a register has 667 - 190 - 77 - 51 (the gate's setup) - 21 = 328 ps, 42 ps less than at 709 ps, and 25 to 30 ps less again for the derates on the 190 ps of launch clock that the gate does not share and on the data. On release 1.2's layout at 667 ps as it stands, two enables are under the 50 ps floor of section Gate enable timing: ``u_ingest.in_valid`` into the pyramid gate at +21.7 ps and ``u_control.state[2]`` into the solver gate at +39.2 ps (review finding K7). ``in_valid`` is the port stage's own register, so it cannot be registered earlier without reaching back to ``pix_tvalid``; if repair leaves it under the floor, a copy of ``in_valid`` (same D) is placed by the gate, and the solver's term takes a copy of its state decode. The clock report fails an enable under 50 ps at SS.
- SRAM paths: see the lead below.
- Crossings and resets: the crossing bound and the ``rst_n`` bound are one ``clk`` period, 667 ps; ``presetn`` keeps its 10 ns.

**Ports.** The outside delays do not shrink with the clock, since the scaler's and the DMA's logic does not. Net of the 21 ps uncertainty, the 77 ps clock to output and the setup, the block keeps: the result stream outputs 667 - 355 - 21 - 77 = 214 ps less the late derate on the output path, ``res_tready`` 667 - 355 - 21 = 291 ps less setup, the pixel inputs 667 - 285 - 21 = 361 ps less setup, and ``pix_tready`` 667 - 285 - 21 - 77 = 284 ps less the derate. Budgets count from the mean clock arrival at the registers (Tateyama-EMU floorplan and clocking, section Clock tree). The scan ports keep 40% of each period for the tester, but no less than the sign-off configuration's ``scan_*`` budget of 280 ps, which has no modes: 280 ps in ``func`` (40% would be 266.8 ps) and 4,000 ps in ``shift``.

**SLVT by plan.** SLVT is spent by the last repair step on the paths that still fail, and handed back where slack allows (``repair_timing -recover_power``). Up to 25% of all cells may be SLVT. The plan's share: the lane's warp, sampler, depth update, terms and products (about 38% of the cells) up to a third of their cells, the solver (about 13%) up to a fifth, the rest by repair as needed: about 16% of all cells, against 8.5% at 709 ps. An SLVT cell leaks about ten times its LVT twin at TT (NAND2x1: 10.1 nW against 0.98 nW), so each point of share (about 1,200 cells) adds about 11 uW at TT, the power corner: 8 more points cost about 0.1 mW.

**Power.** Release 1.2's 132.5 mW at the workload (signoff-9) scales with the clock to 132.5 x 709 / 667 = 140.8 mW. The SLVT and the larger cells of repair add a little, so the estimate is 141 to 145 mW against the project's 150 mW. The SRAMs' 6.4 mW each for the static IR drop is the specification's 6 mW scaled to the faster clock.

**Cycles.** With no stage added, a frame takes the 125,497 cycles of release 1.2 after its last pixel (workload run), 83.7 us at 667 ps, against the specification's 141,000 cycles (94.0 us at 667 ps) and 100 us. A time-to-contact stage would add one cycle a frame; the depth read to write-back stays at 26 cycles, asserted in the RTL.

**SRAM lead.** The SRAM clock pins arrive before the register mean, so that the 3,471 SRAM input pins meet hold by skew. The minimum at FF, 1.1 x 50 + 8 = 63 ps, is set by hold at the SRAM inputs and does not scale with the period. On release 1.2's layout at 667 ps the read paths (the macro's 218 ps clock to output with its 10% derate, 240 ps) have at least +215.9 ps and the write paths at least +89.4 ps, so neither binds. A smaller SS lead would shift slack from reads to writes, which need none, and the FF lead of 71.8 ps already sits near 63 ps. The SS target stays at 145 ps, and the clock report keeps the FF minimum of 63 ps. The hold buffers on SRAM inputs are counted by class in each run's record.

**Hold buffers.** Repair works harder at 667 ps: more SLVT and smaller cells on fast paths shorten the hold side too. The count is held down at its causes: the SRAM lead stays at 145 ps (each ps of lead beyond the need costs hold on the read data), the chains are stitched again after the tree so that neighbours share a leaf (section Scan in the flow), and the spare flops join their nearest register's leaf. The FF leads of release 1.2 ran from 71.8 to 88.0 ps against the 63 ps need, so some banks carry up to 25 ps of extra lead on their read data; a spread trimmed at FF, rather than a lower SS target, is the next step if the SRAM read data takes hold buffers (review finding K9). Each run's record gives the hold buffers by class (scan path, scan port, functional) and the functional ones by load (SRAM, register, clock gate, port, logic) and by unit, against the limit of 2,000. The hold margin of 5 ps is measured again on the final layout (``make hold-gap``).

**What the period sets.** Every figure that the period sets, found by searching the repository for 709, 0.709, 70.9 and the figures derived from them:

=========================================== ======================================== ==============================
file                                        figure                                   at 667 ps
=========================================== ======================================== ==============================
``constraints/period.sdc`` (new)            ``clk`` period, read by func.sdc         667 ps
``constraints/crossings.sdc``               crossing bound, ``rst_n`` bound          667 ps, from the period
``constraints/scan.sdc``                    ``clk`` scan port delays, 40% of period  280 ps (the configuration's
                                                                                     budget; 40% is 266.8 ps)
``flow/clock_report.tcl``                   clock slew limit, 10% of the period      66.7 ps, from the SDC
``flow/check_views.py``                     views' ``clk`` period in func            the constraints' period
``design.json``                             ``clk`` period and target                0.667 ns
``tb/tb.mk``                                ``TB_PERIOD_NS`` of every bench target   0.667
``tests/units/apb_tb.sv``,                  the unit benches' ``clk`` half periods   333 and 334 ps, from
``ingest_tb.sv``, ``wrappers_tb.sv``        (354 and 355 ps)                         ``CLK_PERIOD`` = 667
``tests/units/gates.mk``,                   port trace reference: release 1.0 at     the commit that folded
``tests/cases/port_traces.txt``             709 ps                                   release 1.2's change, at
                                                                                     667 ps (J3)
the sign-off's port-register skew bound     5% of the period                         33.35 ps (35.45 ps)
doc/interface.rst, README, this page        1.41 GHz                                 1.5 GHz for the grade
``tb/tateyama_emu_tb.sv`` (locked)          default ``+period_ns`` 0.709             unchanged: every run passes
                                                                                     ``+period_ns`` (design.json's
                                                                                     by the sign-off, TB_PERIOD_NS
                                                                                     by make)
this section                                gate enable budget                       328 ps
Tateyama-EMU floorplan and clocking,        spare reach per region                   re-derived below
section Spare cells
=========================================== ======================================== ==============================

Not set by the period: the SRAM lead's FF minimum (63 ps, a hold figure), the hold margin (5 ps, from the flow-to-sign-off gap), the uncertainties and derates, ``pclk`` and its 10 ns bounds, and the port delays outside the block.

**Spare cells.** A spare gate costs 18 + 2 x 0.87 d ps at a distance d (Tateyama-EMU floorplan and clocking, section Reach), and a region's reach is the distance at which one gate still fits in the slack that most of its paths have. On release 1.2's layout timed at 667 ps as it stands (run measure-1, limit 250 ps): the registers' APB read path is on ``pclk`` and keeps its 203 ps, and 3 of the bank's ``clk`` ends are under 62 ps, so the reach stays 25 um; control has 1 of about 620 ends under 62 ps (17 under 70 ps), 25 um; the stream has 336 of about 5,700 under 70 ps, so most keep 70 ps and the reach stays 30 um; the other regions have 4,373 ends under 105 ps, most of them in the lane, out of the roughly 86,000 ``clk`` ends they hold (the sign-off times 95,334 endpoints in all), and keep 50 um. The reach table of release 1.2 therefore stood at 667 ps as release 1.2's layout stood. On the final 667 ps layout (grade-3) the spare check then failed the stream: 33 of its 10,371 cells, all in the output stage by the result pins (``out_entry``, ``skid_entry`` and their logic), lay 30.1 to 33.3 um from the nearest group, since repair drew them toward the pins. Derived again from that layout's slack, control has no ``clk`` end under 62 ps (5 under 70 ps), the stream 161 of about 5,700 under 79 ps (146 under 62 ps, most of them the port paths from ``res_tready`` at +23.7 ps and up, where no spare gate fits at any distance), and the other regions 3,297 under 105 ps; so control keeps 25 um, the other regions 50 um, and the stream's reach becomes 35 um (18 + 2 x 0.87 x 35 = 79 ps). No spare gate can go on a ``clk`` path under about 30 ps: 1,692 endpoints on release 1.2's layout as it stands at 667 ps (1,558 in the lanes, solver and stores, 132 in the stream, 2 in the bank), against 506 on the same layout at 709 ps (release 1.1's sign-off counted 344), and 838 on the final 667 ps layout after repair (lane warp 355, sampler and depth 114, terms and products 287, solver 56, ports 25, stream 1; runs/timing_1500.rst). The group contents and sites stay. The spares stage places a group only where its site has room, and on the 667 ps placement it placed 115 groups (65 with flops; release 1.2's base had 118 and 60), 1,970 cells in 210.0 um2, 1.0% of the standard-cell area, inside the grade's 1 to 2%.
