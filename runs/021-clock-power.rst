021 Clock power
===============

Run 021 sizes the clock tree buffers to their loads (``doc/spec.rst`` section 7.1) and makes ECO 1
again on the new block. It is one ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads on a clean
clone of commit ``COMMIT_A`` (build A), started on an empty build folder on a 15-core machine, and a
second clone of the same commit built to GDS from its own empty folder at the same time (build B).
The RTL, constraints and synthesis are release 1.1's: the synthesis stamp is ``57a81d96df05`` and the
placement stamp ``cc776272d5f0``, as in runs 019 and 020.

1. Measurement
--------------

Release 1.1's final database (a rebuild of run 019 with its stamps, synth ``57a81d96df05`` to final
``d08f2b75f287``) was read with the workload's activity and the typical-corner extraction that the
sign-off run's power analysis writes (``signoff run --only power`` on that database: 76.037 mW, the
figure of run 019), by ``scripts/clock_power.tcl``. Each row gives the cells that drive the clock nets
at one level of one tree, their masters and area, the routed length of the nets that they drive
(``scripts/clock_nets.py``), and their power: the cells' internal power and the switching of those
nets, wire and pin capacitance apart.

.. code-block:: text

   clock     level          cells   area_um2   wire_um   int_mw   swW_mw   swP_mw  leak_mw   tot_mw  masters
   clk_core  mux                1         20        53    0.003    0.001    0.006   0.0000    0.010  mux2_2:1
   clk_core  trunk            245      11113     53786    4.300    1.125    2.033   0.0003    7.459  buf_16:245
   clk_core  balance           32       1452      2066    0.555    0.046    0.096   0.0000    0.697  buf_16:32
   clk_core  gate              99       3054      1112    0.208    0.002    0.020   0.0000    0.229  slgcp_1:99
   clk_core  below_gate       293      13290     79704    1.107    0.264    0.774   0.0005    2.145  buf_16:293
   clk_core  leaf_ungated     421      19097     34503    7.318    0.923    1.417   0.0006    9.659  buf_16:421
   clk_core  leaf_gated      1232      55884    133960    4.138    0.591    0.804   0.0019    5.535  buf_16:1232
   clk_core  schedule           7        156      1596    0.056    0.033    0.006   0.0000    0.095  buf_8:6 dlygate4sd1_1:1
   clk_core  dummy             73       2266         0    0.576    0.000    0.000   0.0001    0.576  buf_16:25 buf_8:48
   clk_smp   trunk              7        288      2522    0.094    0.034    0.100   0.0000    0.228  buf_16:6 dlygate4sd3_1:1
   clk_smp   balance            7        250       128    0.077    0.002    0.013   0.0000    0.092  buf_16:5 buf_2:1 dlygate4sd1_1:1
   clk_smp   leaf_ungated      34       1542      4590    0.490    0.095    0.097   0.0000    0.682  buf_16:34
   clk_ctl   trunk              7        287      2314    0.046    0.019    0.032   0.0000    0.097  buf_16:6 dlygate4sd1_1:1
   clk_ctl   balance            9        341       278    0.053    0.002    0.009   0.0000    0.064  buf_16:7 buf_2:1 dlygate4sd1_1:1
   clk_ctl   gate              13        401       249    0.010    0.000    0.000   0.0000    0.010  slgcp_1:13
   clk_ctl   below_gate        13        590      5222    0.001    0.000    0.001   0.0000    0.001  buf_16:13
   clk_ctl   leaf_ungated      16        726      2086    0.115    0.022    0.017   0.0000    0.154  buf_16:16
   clk_ctl   leaf_gated       104       4717     11638    0.004    0.001    0.001   0.0002    0.006  buf_16:104
   all       clock_network   2615     115514    335828   19.153    3.161    5.425   0.0037   27.743

   registers  cells   int_mw    sw_mw  leak_mw   tot_mw
   ungated     2424   12.443    0.603   0.0017   13.047
   gated       6060    7.646    0.731   0.0042    8.382

(The two ``mux`` rows of ``clk_smp`` and ``clk_ctl``, 0.005 mW together, are left out here.) The
script's clock network comes to 27.74 mW against the sign-off's ``clock_power_mw`` of 27.89; the
0.15 mW between them are clock cells that drive no clock net the script classifies (the scan clock's
input side). Seventy percent of the clock power is the cells' internal power, and the leaf buffers
alone draw 16.0 mW, 58%: 1,807 ``buf_16`` leaves, each driving four to six register clock pins over
a few tens of microns. The pin part of the switching (5.4 mW) is mostly the 17 fF inputs of the
``buf_16`` loads, since the register clock pins are the same in any tree. The builder's 73 dummy
loads draw 0.58 mW and drive nothing.

The plan that follows: size every tree buffer to its load (the leaves first), leave the dummy loads
out, and keep the tree's structure, the late-branch step, the schedule and the shift balance as they
are, so the latency and skew limits stand on the same steps as before. The registers' own power
(21.4 mW, mostly the clock pins' internal power) is fixed by the flops and not touched, and the
resizer's power recovery on logic was not tried, since the goals follow from the clock network.

2. Trials at the tree stage
---------------------------

Trials were judged on placement parasitics at the slow corner for latency and with clocks at their
rate (no workload activity) for power, against release 1.1's tree measured the same way (21.73 mW).
The first trials sized each buffer by its measured slew after each change; a new master drops the
estimate of the nets at its pins, so the slews read without wire and the sizes came out too small
(the latest register went to 4.53 ns). The sizing now reads each net's wire once before any change
and the buffer's transition from the Liberty table. On release 1.1's tree after its late-branch step:

============== ======================== ============ ========== ==============
Limits, leaf   Buffers (2/4/8/16)       Latest reg.  Skew       Clock power
and above                                                       (no activity)
============== ======================== ============ ========== ==============
release 1.1    builder's buf_16         2.391 ns     0.302 ns   21.73 mW
60 and 40 ps   27 / 191 / 1,594 / 605   2.393 ns     0.381 ns   15.44 mW
60 and 50 ps   27 / 187 / 1,686 / 517   2.401 ns     0.389 ns   15.14 mW
70 and 40 ps   18 / 733 / 1,086 / 580   2.360 ns     0.330 ns   14.54 mW
80 and 50 ps   134 / 1,273 / 622 / 388  2.416 ns     0.404 ns   12.29 mW
100 and 70 ps  630 / 1,290 / 269 / 228  2.490 ns     0.453 ns   10.49 mW
120 and 80 ps  1,404 / 624 / 238 / 151  2.503 ns     0.423 ns   9.31 mW
============== ======================== ============ ========== ==============

Release 1.1's power in the first row is that of its finished tree-stage database (schedule buffers
and repair included); the trials' is the sized tree before those steps, with the builder's dummy
loads. The limits of 80 and 50 ps were taken: the tighter ones cost 18% to 26% more power for at
most 0.06 ns, and the looser ones lose 0.07 to 0.09 ns of latency. In the tree stage itself, with the
late branches, the schedule and the shift balance after the sizing, three forms were built: with the
builder's dummy loads, without them, and without them and with the builder's delay buffers kept at
its ``buf_16``. After the late-branch step the latest register was at 2.457, 2.458 and 2.428 ns; the
first two finished the stage at 2.481 and 2.479 ns with setup (+0.025, +0.024 ns) and hold (+0.018,
+0.025 ns at the fast corner) met, and the third was stopped there. The form without the dummy
loads, with every buffer sized, was taken.

3. Build
--------

RESULTS_BUILD

4. Before and after
-------------------

BEFORE_AFTER

5. Open
-------

OPEN_ITEMS
