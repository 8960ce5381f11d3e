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

Cells by unit after the first synthesis are listed below (Yosys, hierarchy
kept for the count, mapper buffers not counted). The plan sets ``LANES`` to
the value that brings the block nearest 31,000 cells. Two lanes give 52,798,
and a third lane with its window and estimator (about 19,500 cells) would
give about 72,000, so ``LANES`` stays 2.

===========================  ======
Unit                         Cells
===========================  ======
corr_lane with pilot_est, 0  19,516
corr_lane with pilot_est, 1  19,494
cfg_regs                     3,504
traj_eval                    2,590
slot_seq                     2,334
smp_ingress                  1,301
ctl_link                     1,257
report_tx                    980
dec_out                      956
traj_store                   851
clock muxes, reset syncs     15
total                        52,798
===========================  ======
