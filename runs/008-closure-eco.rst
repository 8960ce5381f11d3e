008 Two ECO rounds, the patch stage and the full sign-off run
=============================================================

This run continues the route of run 007 (same placement, trees and route,
stamps unchanged) with the ECO of commits ``d3d114b`` and ``b3821a7`` in
two rounds and the patch stage of commit ``8266c3e``, then the final
database, the GDS and a full sign-off run with ``--record``. Threads: 8.

ECO, round 1 (on the extraction of the route). 596 tie cells were placed
at the SRAM pins in groups of up to four, 95 signal nets over a slew or
capacitance limit got a buffer at their driver and 25 clock leaf nets over
0.12 pF a buffer amid their sinks; 183 cells were sized up for setup and
182 hold cells added; 1,672 nets were routed again to no violation, and
26 antenna nets got diodes.

ECO, round 2 (on the extraction of round 1). The slew and capacitance
misses were down to one slew pin and five marginal capacitance pins:

.. code-block:: text

   == routed, extracted (after round 1)
   slow  setup WNS   -0.402 TNS     -4.213   hold WNS   -0.148 TNS     -0.550
   fast  setup WNS    2.765 TNS      0.000   hold WNS   -0.142 TNS     -1.345
   [INFO FLW-0073] 6 signal nets and 13 clock nets buffered.
   [INFO RSZ-0051] Resized 19 instances: 19 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 105 hold buffers.
   [INFO FLW-0071] 889 nets to route again.

Round 2 placed the 596 tie cells of round 1 once more, since its grouping
does not recognise groups that are already in place; those nets were
routed again with no harm but for the time. The second round stopped once
on a cell name that round 1 had used; commit ``b3821a7`` gives each round
free names without changing round 1's, so round 1's database was kept and
round 2 run from it, and the stage's stamp written by hand for the commit.

.. code-block:: text

   == routed, extracted (after round 2)
   slow  setup WNS   -0.119 TNS     -0.665   hold WNS   -0.103 TNS     -0.153
   fast  setup WNS    2.765 TNS      0.000   hold WNS   -0.030 TNS     -0.044

A sign-off run on that database (stopped during drc, which had passed on
run 007) found setup and every electrical limit met, hold missed at one
scan-data pin and clock-pin slew over at five pins of one leaf net:

.. code-block:: text

   PASS  electrical   (every item; only the stale pending row failed)
   fail hold/func/slow_1p08V_125C: -0.045784 ns, g_lane[0].u_corr_lane.u_delay.rate_q[5]_reg/Q
        to plan_rsp_data[60]_reg/SCD; 1 of 17330 endpoints miss
   fail slew/func/typ_1p20V_25C: 227.95 ps (at most 150), plan_rsp_data[33]_reg/CLK; 5 of 8456 pins over

Patch. Clock leaf nets with over 0.08 pF of wire got a buffer amid their
sinks (24 nets), and hold was repaired at a 0.06 ns margin (346 cells);
737 nets were routed again, one antenna net got a diode.

.. code-block:: text

   == routed, extracted (final database)
   slow  setup WNS   -0.120 TNS     -0.671   hold WNS    0.090 TNS      0.000
   fast  setup WNS    2.764 TNS      0.000   hold WNS    0.008 TNS      0.000

The flow's own extraction reads setup 0.33 ns worse than the sign-off
run below (-0.120 against +0.206 ns). Both scale the kit's nominal rules
by 1.12 at the slow corner; the cause of the difference has not been
traced.

Sign-off. The full run (``signoff run signoff/dcd_slice.toml --record``,
both modes, slow, typical and fast corners, every check; 58 minutes,
most of it drc) on the final database:

.. code-block:: text

   PASS  bench gatesim equiv rtl coverage mutants crossings structure size placement
         macros grid routing antenna parasitics corners power ir sdc constrained exceptions goals
   FAIL  drc          3 of 4 items passed, 3052 s    (only: pending row no longer needed)
   FAIL  lvs          13 of 14 items passed, 1185 s  (only: pending row no longer needed)
   FAIL  slack        39 of 41 items passed          (only: pending rows no longer needed)
   FAIL  record       0 of 1 items passed            (only: pending row no longer needed)
   OPEN  electrical   15 of 19 items passed
   OPEN  clocks       14 of 16 items passed
   figures: ... power_mw=72.762 setup_slack_ns=0.2057 hold_slack_ns=0.029326 ...
   SIGNOFF FAIL dcd_slice (not signed off): 24 passed; failed: drc, lvs, slack, record;
         open: clocks, electrical

Every failure of drc, lvs, slack and record is a pending row that the run
found nothing under: drc found 0 violations, lvs matched, setup and hold
are met in both modes at every corner, and the figures were recorded in
``runs/signoff.csv``. Those rows were removed from ``signoff/pending``
after the run, and ``signoff run --only slack,electrical,clocks,record``
with the new rows gave PASS for slack (39 of 39) and record (4 of 4) and
OPEN for electrical and clocks (``build/signoff_check``). What stays open:

.. code-block:: text

   slew/func/slow_1p08V_125C: 1 pins over; worst u_traj_store.u_doppler_mem.u_mem/A_DIN[51] 0.6502 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C: 1 pins over; worst u_traj_store.u_doppler_mem.u_mem/A_DOUT[57] 65.68 fF (at most 64)
   slew/func/typ_1p20V_25C: 209.95 ps (at most 150), u_slot_seq.u_buffer.entries[150]_reg/CLK; 4 of 8456 pins over

(and the same in mode ``shift``). Slacks by mode and corner, in ns:

==========  ==================  ==================  ==================
Mode        slow setup, hold    typical setup, hold fast setup, hold
==========  ==================  ==================  ==================
func        +0.206, +0.124      +1.988, +0.076      +2.819, +0.029
shift       +2.557, +0.124      +4.743, +0.076      +6.002, +0.029
==========  ==================  ==================  ==================

Other figures: power 72.8 mW on the ``test=workload`` activity, IR drop
0.085% (1.0 mV), 73,896 placed cells, 1,242,648 um2 of standard cells,
3.87 m of wire, clock skew 1.247 ns and port skew 0.370 ns as the
command counts them. The own clock script on the same database:

.. code-block:: text

   FAIL insertion_delay    7768 sinks, 9 scheduled, 0 unclocked, latest 3.104 ns at u_slot_seq.u_buffer.entries[150]_reg/CLK, limit 2.7
   FAIL unscheduled_skew   7759 registers from 1.886 to 3.104 ns, skew 1.218, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.086 ns at u_traj_store.u_doppler_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         1236 hold cells, 20183 of 1242648 um2, 1.62%, limit 8%

The clock misses are the detoured leaf nets of run 007: the ECO and patch
buffers mended 49 of 53 clock-pin slews and added their delay and the
detour to those sinks' latency. Worst paths of each mode and corner are
in ``runs/008-worst-paths.rst``. The scan shift through all eight chains
passes on the final netlist, and the floorplan check passes.
