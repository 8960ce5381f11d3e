021 Clock power
===============

Run 021 sizes the clock tree buffers to their loads (``doc/spec.rst`` section 7.1) and makes ECO 1
again on the new block. Two clean clones of commit ``034f40a`` were built to GDS from empty build
folders at the same time, 8 threads each on a 15-core machine (builds A and B), and both were then
taken to ``80af02f`` and built again from the fix stage by their stamps. Build A ran ``make signoff
SIGNOFF_FLAGS=--record``, build B the ECO and the hand-off views (section 3).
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

Builds A and B ran from empty folders on clean clones of ``034f40a`` at the same time, 8 threads
each. Their stages took the same stamps, and ``make compare-builds`` found every output equal byte
for byte, the databases included (``BUILD COMPARE PASS: 0 difference(s)``; the seven databases that
differed in their bytes in run 019 did not differ here). That block failed ``check-clocks`` on the
first FIFO's read clock:

.. code-block:: text

   FAIL schedule_error     9 scheduled pins, worst error +0.150 ns at u_smp_ingress.u_fifo_ch0.u_mem/B_CLK, limit 0.15

At the tree stage the FIFO was +0.054 ns from its target; its buffer hangs 336 um from the trunk net
that feeds it, and the routed feed came out slower, while no master of its buffer brought it nearer
in the fix stage. The fix stage now moves a macro's buffer one level up the tree when its sizes leave
it late (``d4edc73``, review row R77). Moved in both rounds, the FIFO came to -0.016 ns but the plan
memory, moved a second time in the last round, to -0.211 ns. Since ``80af02f`` only the first round
moves and the second aims by the buffer's sizes. Both clones took that commit and ran again from the
fix stage, whose stamp alone changed with the stages after it (synth to patch as before): build A by
``make signoff SIGNOFF_FLAGS=--record``, build B by ``make gds`` and the hand-off views. The two
final databases are again equal byte for byte.

============= ============== ======= ==================================================================
Stage         Stamp          Minutes Result
============= ============== ======= ==================================================================
synth         57a81d96df05   1.8     release 1.1's netlist
place         cc776272d5f0   7.7     release 1.1's placement
cts           5b5762a8437a   7.2     2,413 tree buffers sized: buf_16 372, buf_8 588, buf_4 1,204,
                                     buf_2 249 (after the splits and far buffers); 11 late branches
                                     moved; latest register 2.479 ns, skew 0.460 ns (placement
                                     parasitics); setup +0.024 ns, hold +0.025 ns
route         3ac8c91bec26   34.0    no overflow, 0 violations
eco_1         19521c51b9ca   17.5
patch         3ecf47bc8309   11.7    every clock net routed again
fix           fc8adaffc596   24.5    round 1: 58 leaf hand-overs, two macros moved up (plan memory,
                                     first FIFO), 179 nets routed again (122 clock); round 2: plan
                                     memory +0.123 ns, no master nearer; no leaf sized for setup
final, gds    8a621bec3ded   2.0     setup +0.082 ns, hold +0.035 ns (flow's reports)
============= ============== ======= ==================================================================

The block's sign-off run (``signoff/dcd_slice.toml``) gave SIGNOFF PASS with 29 checks passed
(``frozen``, ``rebuilt``, ``levels``, ``faults`` and, while recording, ``record`` not applicable),
the power goals among them:

.. code-block:: text

   goals: power_mw 62.706 (at most 68.4); clock_power_mw 14.649 (at most 19.5)
   SIGNOFF PASS dcd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``check-clocks`` passes (latest sink 2.507 ns, skew 0.555 ns, schedule error +0.124 ns at the plan
memory, 506 hold cells, 0.71%). ``check-clock-nets`` fails: 4 of 1,815 leaf nets route over 1.5 times
their pin box.

.. code-block:: text

   clknet_4_15_0_u_slot_seq.u_buffer.g_entry\[0\].entry_clk    1     6    426.0     702.3   1.65     1   684.1   391.5
   clknet_leaf_307_core_clk_regs                       1     7     59.2      91.1   1.54     0  1489.9   678.8
   clknet_4_0__leaf_g_lane\[1\].u_corr_lane.u_pilot_est.context_clk    1     6     92.6     140.3   1.51     0  1289.2   152.8
   clknet_4_14__leaf_u_slot_seq.u_buffer.g_entry\[3\].entry_clk    1     7    421.5     637.6   1.51     1   625.9   406.6
   FAIL leaf_ratio 4 of 1815 leaf nets over 1.5

The first and last are leaves of the slot buffer's entry clocks whose sinks lie on both sides of an
SRAM, routed round it at 1.57 and 1.37 times the spanning tree of their pins; in run 019 the second
of them routed at 1.43 of its box. The other two route at 1.14 and 1.12 times their spanning tree,
within the spread of ordinary leaves (median 0.96). The leaf bar was kept as the specification gives
it, so the block misses it, and release 1.3 is not made from it.

ECO 1 was made again by its own stages on that final database (``make signoff``, 21 minutes). It
found the same selects as in run 020 (lane 0 ``_040676_`` and ``_040698_``, lane 1 ``_045595_`` and
``_045612_``), added 118 cells and then 19 buffers and hold cells, 137 in all, removed none, sized
one cell, and rerouted 388 nets, against its goals of 160, 0, 20 and 400, which stand as they were.
No start cell moved, so the ``[frozen]`` except that release 1.2 needed for ``fanout21465`` matched no
change, and the ECO's sign-off in build A failed on it alone:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 282 s
           fail listed: 1 frozen.except names that match no change: fanout21465
   SIGNOFF FAIL dcd_slice_eco1 (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The except was taken out of ``signoff/dcd_slice_eco1.toml`` (``261834a``) and the ECO's sign-off run
again, with ``--record``, on build B's ECO database, which has the same stamps: SIGNOFF PASS, 30 checks passed (``frozen`` 6 of 6 and ``goals`` among them; ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable). The
ECO's database gives setup +0.082 ns and hold +0.035 ns, 62.73 mW at the workload with 14.65 mW in the
clock network (goals met), IR drop 0.65 mV, and a cell area of 1,162,673 um2.

Build B's hand-off views pass their checks: ``check-timing-model`` (214 of 225 ports in func at
three corners, 220 in shift, worst difference 23 ps at ``scan_out[1]`` hold, shift slow) and
``check-lef-gds`` (227 of 227 pins). The block's LEF and the ECO's are equal to release 1.1's byte
for byte. The Liberty tables and the insertion table were made (``make insertion-table``: latest
``clk_core`` register 2.507 ns at the slow corner, mean 2.117 ns, against 2.423 and 2.146 ns in run
019) but not compared entry by entry with release 1.2's. ``make release`` was not run, since no
release is made from this block.

4. Before and after
-------------------

The table compares release 1.1 (run 019's database, rebuilt with its stamps, sign-off figures of run
019 and of ``signoff run --only power`` on the rebuild) with the block of run 021.

=============================================== ================== ==================
Figure                                          Release 1.1        Run 021
=============================================== ================== ==================
Power at the workload (``power_mw``)            76.04 mW           62.71 mW
Clock network (``clock_power_mw``)              27.89 mW           14.65 mW
Registers, SRAMs, logic                         21.54, 17.59,      21.44, 17.59,
                                                9.02 mW            9.03 mW
Internal, switching power                       60.30, 15.71 mW    49.08, 13.61 mW
Leaf buffers (clk_core, clk_smp, clk_ctl)       16.04 mW           7.07 mW
Trunk and balancing buffers                     8.63 mW            5.64 mW
Buffers below the clock gates                   2.15 mW            1.56 mW
Dummy loads                                     0.58 mW            none
Tree buffers by size (2/4/8/16)                 2 / 0 / 54 / 2,439 249 / 1,205 /
                                                                   594 / 370
Tree buffer area                                111,900 um2        50,500 um2
Routed clock wire                               340,951 um         340,977 um
Latest clk_core sink, slow                      2.423 ns           2.507 ns
Unscheduled skew, slow                          0.392 ns           0.555 ns
Worst schedule error                            -0.064 ns          +0.124 ns
Clock-pin slew, typical (sign-off)              63.5 ps            79.1 ps
Setup, func slow / typical / fast               +0.086 / +2.436 /  +0.082 / +2.491 /
                                                +3.098 ns          +3.129 ns
Setup, shift slow                               +2.503 ns          +1.964 ns
Hold, fast / typical / slow                     +0.031 / +0.078 /  +0.035 / +0.111 /
                                                +0.143 ns          +0.186 ns
Hold cells                                      535, 0.71%         506, 0.71%
Standard-cell area                              1,226,139 um2      1,160,898 um2
Placed cells                                    72,402             71,817
IR drop, worst rail                             0.91 mV            0.65 mV
Block flow, empty folder to GDS                 92.6 min           102.9 min (034f40a)
=============================================== ================== ==================

The clock power fell by 13.2 mW, 47%, and the block's by 13.3 mW, 17.5%. Nearly all of it is the
cells' internal power (10.97 mW of the clock network's); the switching of the clock nets fell from
8.59 to 6.46 mW, the pin part from 5.43 to 3.24 mW as the ``buf_16`` inputs went. The registers'
clock pins take 79 ps at the typical corner, against 63.5 ps, and setup at the slow corner lost 4 ps.
The unscheduled skew rose from 0.392 to 0.555 ns, 45 ps under the limit: the builder's delay buffers
at the root of the ungated register tree, sized to their light loads, now make that tree later than
the gated branches (section 2 and review row R72).

5. Open
-------

- Four clock leaf nets route over 1.5 times their pin box (listed as ``clock_leaf_route``); two
  are leaves across an SRAM that the tree stage could not split. Release 1.3 waits for them.
- The tree latency at placement is 2.479 ns against the 2.35 ns budget (listed), and the skew among
  unscheduled registers rose to 0.555 ns of the 0.6 ns limit, mostly from the builder's delay
  buffers at the root of the ungated tree, which the sizing makes slower (R72).
- The plan memory's clock is +0.124 ns from its target, 26 ps inside the limit; the move of its
  buffer up the tree missed by 0.19 ns, and only the first round moves (R77).
- Review rows R72 to R76 stay open where their fixes say so; the fix stage did not need its leaf
  step in this run (R73).
- Two builds at 8 threads on one machine were compared; the block of build A's first form and the
  final one were each equal in both builds.
