001 First placement of the full RTL
===================================

The flow was run through placement on the first full RTL of every unit
(``LANES = 2``, working tree after commit ``ca1a5e6``). Synthesis, floorplan,
grid and placement all completed, the floorplan and scan check passed, and
the trial timing stayed inside the plan's gate of -0.42 ns. Setup figures
are at the slow corner with ideal clocks and 0.45 ns of setup uncertainty.
Hold is reported as placed, before any repair.

The block is much larger than planned. The synthesized logic is about
53,000 cells against 35,000, and 8,451 registers become scan flops of
63.5 um2 each, so the core is sized from 1.05 mm2 of cells instead of
0.58 mm2.

.. code-block:: text

   [INFO RSZ-0026] Removed 68099 buffers.
   [INFO FLW-0001] Replaced 8451 flops by scan flops.
   [INFO FLW-0010] Cells 1051590 um2, macros 873758 um2, core 2356.80 x 1572.48 um.
   [INFO RSZ-0042] Inserted 4781 tie sg13g2_tiehi instances.
   [INFO RSZ-0042] Inserted 1146 tie sg13g2_tielo instances.
   worst slack max -0.311
   tns max -2.812

The tie repair gave every register without a reset its own tie cell,
5,927 cells in all (8% of the block). The worst path runs from the CORDIC
cycle counter of ``u_pilot_est`` to its ``magnitude`` register through about
45 gates.

The table compares the run with the plan.

=====================  ===========  ===========
Figure                 Plan         Run 001
=====================  ===========  ===========
Logic cells            35,000       52,798
Standard cells placed  31,000       73,198
Cell area (um2)        580,000      1,138,382
Core (um)              2050 x 1365  2357 x 1572
Setup WNS (ns)         -0.42 gate   -0.311
=====================  ===========  ===========

Global routing was not run. The placer's own congestion estimate left
12.6% of its tiles overflowed, which routing will have to show.
