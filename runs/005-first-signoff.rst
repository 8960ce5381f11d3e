005 First sign-off run on the routed block
==========================================

The sign-off command was run on the routed database of run 004, in both
modes and at the slow, typical and fast corners, with every check but drc
and lvs (no GDS was streamed from that database) and the function checks
that CI already runs (coverage, mutants). The database is a copy in
``build/route_a``. Before the run, seven clock nets that carried the name
of their driving cell were renamed with a ``_net`` suffix, because the
netlist that the command writes cannot hold a cell and a wire of one
name; Yosys stopped on the first of them.

.. code-block:: text

   ERROR equiv   yosys exited with 1: final.v:286946: ERROR: Cannot add cell
                 `\schedule_fifo_read_0' because a signal with the same name was already created

The run took 21 minutes on 6 threads and ended SIGNOFF FAIL with 22 checks
passed. The timing, clock and electrical misses share the cause that run
004 found: every stage before routing estimated wires with the LEF's
values, so long nets went unbuffered and clock nets slow.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 432 s
   PASS  rtl          7 of 7 items passed, 1230 s
   PASS  gatesim      24 of 24 items passed, 793 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  ir           2 of 2 items passed, 1078 s
   FAIL  slack        32 of 39 items passed, 548 s
     fail setup/func/slow_1p08V_125C: -5.3572 ns, u_traj_eval.step[2]_reg/Q to u_traj_eval.acc_sum[32]_reg/D; 770 of 17399 endpoints miss
     fail hold/func/slow_1p08V_125C: -0.86151 ns; 197 of 17330 endpoints miss
   FAIL  electrical   1 of 19 items passed
     fail slew/func/slow_1p08V_125C: 273 pins over; worst _159817_/A 6.627 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 124 pins over; worst u_smp_ingress.u_fifo_ch0.u_mem/B_DOUT[3] 301.1 fF (at most 64)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/typ_1p20V_25C: 375.5 ps (at most 150), 51 of 8456 pins over
   SIGNOFF FAIL dcd_slice (not signed off): 22 passed; failed: slack, clocks, electrical

The project's clock script on the same database, with the parasitics that
the command extracted, fails three of its four targets.

.. code-block:: text

   FAIL insertion_delay    7768 sinks, 9 scheduled, latest 3.934 ns at u_slot_seq.u_buffer.entries[54]_reg/CLK, limit 2.7
   FAIL unscheduled_skew   7759 registers from 2.205 to 3.934 ns, skew 1.729, limit 0.6
   FAIL schedule_error     9 scheduled pins, worst error -0.271 ns at u_traj_store.u_doppler_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         244 hold cells, 3984 of 1205631 um2, 0.33%, limit 8%

The main figures are listed below.

=================================  ===================
Figure                             Value
=================================  ===================
Setup WNS, func slow               -5.357 ns
Setup WNS, shift slow              +2.953 ns
Hold WNS, slow, typical, fast      -0.862, -0.577, -0.387 ns
Power, workload                    73.99 mW
IR drop, worst rail                0.09% (1.1 mV)
Die                                2371.2 x 1595.2 um
Core                               2347.2 x 1564.9 um
Placed cells, cell area            70,060, 1,205,631 um2
Wire length, vias                  3,924,905 um, 504,703
=================================  ===================

Not run: drc, lvs (no GDS), rebuilt and levels (nothing to judge), frozen
(no ECO), faults (none listed), record (no runs/signoff.csv yet).
