Reference model
===============

The reference model computes, bit for bit, what Tateyama-EMU returns on its result stream for a given pixel stream and sequence of register writes. It follows the arithmetic, the memories and the bank-conflict rule of the plan, and the streams, registers and commit rules of the interface specification. The estimation and depth path uses 64-bit integer arithmetic only. Floating point appears only in the scene renderer that makes the input frames and in the convergence report. The same program renders the synthetic scenes and writes the test vectors in ``tests/cases/``.

Building and running
--------------------

Run the make targets from the repository root. The binary is built into ``build/model/emu_model`` with ``gcc -std=c11 -O2``.

======================= ==============================================================================
target                  what it does
======================= ==============================================================================
``make model``          builds the binary
``make vectors``        runs the arithmetic self-test, regenerates every case and replays the written files
``make vectors-check``  runs the self-test and replays the committed cases without rewriting them
``make model-selftest`` checks rne, sat and div on hand-worked values, ties included
======================= ==============================================================================

``make vectors`` takes about eight seconds. It prints each case as it goes, with the number of beats, the branches the case reaches (windows out of frame, conflicts, four-word windows, failed solves, clamps of the inverse depth, both time-to-contact shifts) and the narrowings that saturated.

The binary has four commands:

==================================================== ===================================================================
command                                              use
==================================================== ===================================================================
``emu_model generate DIR [CASE...]``                 writes the cases (all by default) under ``DIR``
``emu_model run CASE [options]``                     runs a case's scene in memory and prints the convergence report
``emu_model replay PATH... [--trace ...] [--dump]``  runs every case folder under ``PATH`` from its files and compares
                                                     the results; exits 1 on a mismatch
``emu_model selftest``                               checks the narrowing primitives
==================================================== ===================================================================

Options of ``run``:

================================= =====================================================================
option                            meaning
================================= =====================================================================
``--lanes N``                     ``LANES`` from 1 to 3 (default 2; the macro has 1)
``--frames N``                    offer N frames of the scene (the workload scene has 12)
``--set ADDR=DATA``               an extra register write before frame 0, after the case's own writes
``--saturations``                 prints the saturation count of every narrowing over the run
``--quiet``                       prints no report, only the trace and dump
``--trace FRAME LEVEL PASS X Y``  prints every intermediate value of one window
``--dump``                        prints the accumulators and solver values after every pass
================================= =====================================================================

Source files
------------

=================== ====================================================================
file                contents
=================== ====================================================================
``emu_core.c``      register bank, pixel stream, pyramid, passes, solver, final pass
``emu_model.h``     the model's types, register offsets and entry points
``emu_scene.c``     camera, planes, texture and true motion
``emu_model.c``     scenes, cases, generator, report, replay and self-test
``model.mk``        the make targets above
=================== ====================================================================

To drive the model from your own code, call ``emu_reset`` with the lane count, make register writes with ``emu_apb_write`` (a write of 1 to ``CTRL`` commits), and offer beats with ``emu_pixel_beat``. Result beats arrive through the ``on_beat`` hook. A frame takes the committed set that is in force when its first beat (``pix_tuser``) arrives.

Scenes
------

The camera has a focal length of 160 pixels and its centre at (79.5, 59.5), the reset values of ``FOCAL``, ``INV_FOCAL`` and ``CENTER``. Its axes are x right, y down and z forward. Each pixel averages 4x4 rays. The planes carry value noise in four octaves, with lattice cells of 0.48, 0.24, 0.12 and 0.06 scene units and weights 0.4, 0.3, 0.2 and 0.1, at a contrast of 120 grey levels. Sine, cosine and the noise hash are computed in the program, so that the frames do not depend on the C library.

The workload scene is a wall 2.0 units ahead (yawed 0.25 rad and pitched -0.10 rad) above a floor 0.6 units below the camera. The camera moves toward the wall by about 0.02 units a frame, with a sideways drift and rotations of a few milliradians, so that the flow is about 1.2 pixels rms at L0. It approaches so that the closing rate is positive and the time-to-contact is computed. Its true inverse depth is 0.42 to 0.62 in the first frame, around the reset value of ``RHO_INIT`` (0.5).

The conflict scene is a wall 2.0 units ahead that the camera approaches by 0.04 units a frame while it rolls by 0.08 rad. The flow is about 4.7 pixels rms, and neighbouring windows often fall on different rows of the previous frame, which is what the bank-conflict rule drops.

The true motion of a frame is minus the camera's translation and rotation in its own axes between the previous frame and this one, times the focal length, which is the sign that the warp's flow equations imply.

Cases
-----

Each case folder ``tests/cases/CASE/lanesN/`` holds ``meta.hex``, ``config.hex``, ``pixels.hex`` and ``results.hex``. Each file begins with one ``//`` comment line, and the line counts in ``meta.hex`` exclude it. Every case writes ``FOCAL``, ``INV_FOCAL`` and ``CENTER`` before frame 0.

============= ======= ====== ==================================================================================
case          lanes   frames configuration and purpose
============= ======= ====== ==================================================================================
``workload``  1, 2, 3 4      reset values, four passes a level
``quick``     1, 2    3      ``PASSES`` = 0, one pass a level
``conflict``  1, 2, 3 3      ``PASSES`` = 0, conflict scene. A single lane never conflicts, so at one lane the
                             case drops windows only out of frame
``commit``    1, 2    4      new sets before frames 0, 2 and 3 (passes, level shifts, damping, depth gain,
                             inverse-depth limits). The set before frame 3 makes the L2 solve fail and forces
                             the inverse depth to 1 to 4, which reaches the short time-to-contact branch and its
                             clamp
``malformed`` 1, 2    4      frame 1 lacks ``pix_tlast`` on beat 19 of line 5 (lines counted from 0) and is cut
                             after 7 beats of line 6 by the first beat of frame 2
``limits``    1, 2    6      ``PASSES`` = 0, a new set before each frame from 1 to 5 that drives the arithmetic
                             to its limits. Frame 1 sets ``FOCAL`` to 0xFFFF, so the time-to-contact saturates.
                             Frame 2 sets ``CENTER`` to cx2 = 0 and cy2 = 0x7FF and ``INV_FOCAL`` to 0xFFFF,
                             so the warp saturates. Frame 3 restores them and uses a normal-matrix shift of 19
                             at every level with ``DAMPING`` at 0, which gives negative pivots at all three
                             levels. Frames 4 and 5 change the level shifts again, which gives divider
                             overflows of both signs and a negative saturation in the back-substitution
============= ======= ====== ==================================================================================

For each case, the generator also runs the case again without each write made before a frame after frame 0. It stops with an error if that frame's results do not change, so a frame run with a stale or mixed set cannot match. In the limits case each of its 17 later writes changes its frame.

The 14 folders take about 11.5 MB. Each frame that produces output adds 9,605 result lines and each offered frame 2,400 pixel lines, at 18 bytes a line.

Convergence
-----------

``emu_model run CASE`` prints, for each pass, the windows dropped out of frame and by the conflict rule, the six diagonal accumulators, whether the solve failed, the mean residual before the update and the motion after it. For each frame it prints the true and estimated motion (Q8.24, L0 pixels), the rms error of the estimated flow against the exact flow of the scene, the inverse-depth error after the best common scale, and the mean relative error of the time-to-contact. The flow error is the useful figure, because on a nearly flat scene the pairs (tx, wy) and (ty, wx) give almost the same flow, and the estimate drifts along them.

Workload at the reset values, ``LANES`` = 2 (``emu_model run workload``):

===== ============ ================ =====================
frame flow (rms)   estimate error   final mean residual
===== ============ ================ =====================
1     1.177 px     0.077 px         0.39 grey levels
2     1.213 px     0.084 px         0.36 grey levels
3     1.274 px     0.089 px         0.36 grey levels
===== ============ ================ =====================

The reset values use a term shift of 9 at every level. With 8, the terms C3 and C4 (about 16 gx or 16 gy) saturate on about 3.4% of the L2 windows, 1.2% at L1 and 0.5% at L0. Those are the windows with the strongest gradients, which carry most of the weight of the normal matrix, and in frame 2 they made the L0 passes raise the residual (estimate errors of 0.165, 0.372 and 0.105 px).

Conflict case, windows dropped by the conflict rule in each pass:

===== ====== ===== ===== ===== =====
lanes frame  L2    L1    L0    final
===== ====== ===== ===== ===== =====
2     1      0     120   702   723
2     2      48    177   716   727
3     1      0     228   1400  728
3     2      91    358   1461  723
===== ====== ===== ===== ===== =====

Its estimate error is 0.10 to 0.14 px on 4.7 px of flow, after one pass a level.

Tracing a window
----------------

When the testbench reports a mismatch, replay the case folder with a trace of the pixel or window in question::

    build/model/emu_model replay tests/cases/workload/lanes1 --trace 1 0 final 100 50
    build/model/emu_model run workload --lanes 3 --quiet --trace 2 1 3 40 20

``FRAME`` is the frame number of the record (frames that produced output, from 0), ``LEVEL`` is 0 to 2, and ``PASS`` counts the passes of that level from 0, or is ``final`` with level 0. In the final pass ``X`` and ``Y`` name the pixel, and in an estimation pass the window at that level. The trace shows the warp values (``tw``, ``rho``, ``dx`` to ``xy``, ``au`` to ``vf``, ``px`` to ``fy``), ``in_frame``, the previous-frame banks and addresses the window needs, ``served``, the current window (``c00`` to ``c11``, ``gx``, ``gy``, ``ic``), the previous sample (``p00`` to ``p11``, ``top``, ``bot``, ``ip``, ``R``), and then ``s``, ``t0`` to ``t5`` and ``C0`` to ``C5`` in an estimation pass, or ``a``, ``d``, ``rho'``, the reciprocal steps (``k``, ``e``, ``m``, ``T``, ``v``) and ``ttc`` in the final pass.

``--dump`` prints, after every estimation pass, the 27 accumulators (48-bit hex and decimal, in the plan's order), the normalized and damped matrix with the right-hand side, ``D``, ``E`` and ``L`` by column, ``y``, ``z`` and ``v``, and the motion after the update.
