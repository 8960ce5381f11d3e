002 Tie cells grouped by placement
==================================

Run 001 placed one tie cell beside each tied pin. The placement stage now
gives each group of up to eight loads within a 40 um square one tie cell,
and ABC buffers its netlist to the library's fanout of 8. The RTL also
changed between the runs (cell counts of several units moved by up to 2%),
so the timing gain is not split between the causes.

.. code-block:: text

   [INFO FLW-0021] 962 sg13g2_tiehi cells for groups of 8 loads.
   [INFO FLW-0021] 147 sg13g2_tielo cells for groups of 8 loads.
   [INFO FLW-0020] Placement is legal.
   worst slack max -0.073
   tns max -0.176
   PASS scan_chains            8 chains (clk_core 6 clk_smp 1 clk_ctl 1), 8452 of 8452 scan flops
   PASS sram_input_reset       342 registers drive SRAM inputs, 0 reset by a synchronizer
   FLOORPLAN CHECK PASS

The whole of ``make flow-ci check-floorplan-bad check-reports-bad`` took
17.6 minutes on 8 threads, from synthesis. The damaged floorplan case failed
as intended on macro orientation, halo and pin side, and the damaged report
set on each of its faults. ``signoff run --early`` on the placed database
passed lock, sdc, constrained and exceptions with the shift-mode and scan
port budgets added to the sign-off configuration.

The table compares the two runs. Slacks are in ns.

========================  =============  =============
Figure                    Run 001        Run 002
========================  =============  =============
Logic cells               52,798         52,861
Tie cells                 5,927          1,109
Standard cells placed     73,198         68,196
Cell area (um2)           1,138,382      1,098,701
Core (um)                 2357 x 1572    2355 x 1572
Setup WNS at 0.45 ns      -0.311         -0.073
Setup TNS at 0.45 ns      -2.812         -0.176
Setup WNS at 0.25 ns      -0.111         0.127
Hold WNS as placed        -0.691         -0.689
========================  =============  =============

Hold is not repaired before the clock tree, and global routing was not run.
The placer's congestion estimate still leaves 12.6% of its tiles
overflowed.
