Runs
====

Each row is one layout run of the full-size design, named by its commit. Timing is the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the 10% SRAM derate and 21 ps setup uncertainty, from the layout tool's placement estimate. No run has reached the clock tree or routing yet, so hold, overflow and DRC are not measured.

=================== ======= ============= ======== ========== ==== ======== ===== ============ ===========
run                 LANES   stage         WNS (ps) TNS (ns)   hold overflow DRC   cells        utilization
=================== ======= ============= ======== ========== ==== ======== ===== ============ ===========
place-lanes2-rvt    2       detail place  -203     -246       --   --       --    152,872      63.7%
place-lanes1-lvt    1       detail place  +6       0          --   --       --    107,614      64%
=================== ======= ============= ======== ========== ==== ======== ===== ============ ===========

The record of each run that decided something is in ``placement.rst``.
