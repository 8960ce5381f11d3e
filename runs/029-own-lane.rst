029 Lane kept for its own channel
=================================

Run 029 lays out ``rtl/`` with the lane kept for its own channel (RTL of ``25b3505``, review row
R113): at the lane check a claimed lane that changed channel for the slot is passed over for a lane
that kept the slot's channel and can start the burst in time, so the claimed lane keeps its
channel's samples. It was built once at 8 threads on a 15-core machine, from synthesis to GDS, in
three passes that share every stage up to the one that changed:

- synthesis to the trim stage with the flow of ``25b3505``;
- the skew stage to the GDS stage with the flow of ``40f6287``, from the trim stage's outputs
  (their stage hashes are the same at both commits), after the fixed block showed lane 1's window
  memory 0.194 ns early and a first skew stage left one leaf at 1.53 of its box (R115, R116);
- the closure stage to the GDS stage with the flow of ``b72e864``, from the diodes stage's
  outputs, after the final database showed the window's ``A_DIN[8]`` at -0.047 ns of hold (R117).

``make`` at ``b72e864`` rebuilds the same database: every stage's inputs there are those that
built it.

1. RTL and test
---------------

Each lane reports ``lane_in_time``: it holds no terminal, or the burst's first read lies less than
384 pairs before the end of its last burst, counted at a step of 1 from the shadow set's position
and length (``doc/lane.rst`` section 10.4). It also reports ``lane_changed`` while its channel is a
tentative change made at a claim. In step 9 the evaluator now drops a claimed lane that changed
channel when a lane that kept the slot's channel fits and is in time; the dropped lane returns with
its kept pairs, and the slot passes to the kept lane once it can take it. The system model follows.

The new ``make repairs`` test ``own_lane`` runs the plan of R113 (A at 1000, A2 at 1900 and B at
1964 on one channel, C at 1980 to 2020 on the other) in ten runs, eight with two lanes, both channel
orders, B's terminal at -200 to +20 samples and C's at -400 to -30. On the RTL before the change C
was reported BROKEN in all eight two-lane runs; after it every run passes, B by the lane of its
channel and C by the other lane:

.. code-block:: text

   own_lane: delays 4.323, 12.472, -12.000 and -256.000 samples, C's first sample at 1762.000, ...
   own_lane: C of frame 0 reported WRITTEN by lane 0
   own_lane: B of frame 0 reported WRITTEN by lane 1
   own_lane: the unmended form failed as expected (8 of 10 runs)
   REPAIRS PASS

``make function`` on the changed RTL gave the bench at 196.92 Ms/s, 97.42% of lines and 95.98% of
branches, and 27 of 30 mutants caught (18 of 20 of control), the same survivors as before.

2. Clock and hold misses of the first passes
--------------------------------------------

After the fix stage ``check-clocks`` (run by hand on ``5_fix_1`` and its extraction) passed the
insertion delay and skew (2.495 ns, 0.568 ns) but failed the schedule:

.. code-block:: text

   FAIL schedule_error     9 scheduled pins, worst error -0.194 ns at g_lane\[1\].u_corr_lane.u_window.u_sram.u_mem/A_CLK, limit 0.15

``schedule_window_1`` is an ``sg13g2_buf_8`` that the fix stage could not size later, and the skew
stage moved only late scheduled buffers. It now gives an early one the fewest delay cells that
bring it 0.05 ns inside the limit, timed first (a what-if of two cells put the window's data inputs
at -0.129 ns of hold, one cell at -0.024 ns). With that rule ``check-clocks`` and
``check-clock-nets``, run by hand on the skew stage's block, found one leaf over 1.5:
``clknet_leaf_425_core_clk_regs``, six registers in a box of 48.6 um, at 1.53 after its buffer had
been centred. The stage now hands the registers of a small leaf that lie more than 20 um from their
middle to another leaf of their domain, timed first (a first form without the 60 um bound also
planned 14 moves on four larger leaves and was stopped). The skew stage of the build took:

.. code-block:: text

   [INFO FLW-0170] Registers of clk_core from 1.927 to 2.495 ns; targets 1.985 to 2.550 ns.
   [INFO FLW-0189] g_lane\[1\].u_corr_lane.u_window.u_sram.u_mem/A_CLK is -0.196 ns off its schedule: 1 delay cells at schedule_window_1 (setup +0.101 ns, hold -0.024 ns).
   [INFO FLW-0190] clknet_leaf_425_core_clk_regs routed at 1.53 of its box: u_ctl_link.u_out_fifo.u_ctrl.w_gray\[2\]_reg/CLK lies 31 um from the middle of its registers and goes to clknet_leaf_424_core_clk_regs (23 um; ...)
   [INFO FLW-0187] 0 branches moved, 0 delay buffers bypassed, 2 delay cells, 10 registers to other leaves, 0 feeds moved, 1 diodes moved, 7 leaf buffers centred.

On that block ``check-clocks`` read 2.017 to 2.495 ns (skew 0.479 ns) and a worst schedule error of
-0.101 ns at the Doppler table, and ``check-clock-nets`` no leaf over 1.5 (worst 1.46).

The delay cell came to 0.139 ns, and the window's ``A_DIN[8]`` reached the closure stage at -0.044
ns of hold. The closure stage's ``sg13g2_buf_1`` added 0.152 ns, but the SRAM's hold time rose from
0.84 to 0.99 ns with the sharper slew, and the first final database ended at -0.047 ns:

.. code-block:: text

   0.007    0.060    0.152    2.601 ^ closure_buffer_022048/X (sg13g2_buf_1)
                     0.993    2.649   library hold time
                             -0.047   slack (VIOLATED)

The closure stage now puts an ``sg13g2_dlygate4sd3_1`` at a macro input (R117), and the final
database reads +0.032 ns of hold at the slow corner and +0.020 ns at the fast one.

3. Build and stages
-------------------

===================== ======= ================================================================
Stage                 Minutes Result
===================== ======= ================================================================
synthesis to place    9       136,252 cells at synthesis; setup -0.132 ns at placement
cts                   10      61 delay buffers
route                 38      no overflow; setup +0.359 ns and hold -0.169 ns at global route
eco_1                 24      -4.247 ns on the extraction before the round
patch                 16      +0.026 ns and fast hold -0.020 ns on its extraction
fix                   30      +0.019 ns before, +0.101 ns and hold +0.031 ns after two rounds
trim                  7       0 buffers
skew                  16      section 2
diodes                25      strict check: 0 gates over the ratio
closure               10      delay gates at 5 of the window's inputs under 0.02 ns of hold
final, gds            3       routed and extracted: setup +0.103 ns, hold +0.020 ns (fast)
===================== ======= ================================================================

4. Sign-off
-----------

``make -j4 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``d1bfa6d`` with the build
folder of run 029 (every stage stamp current, so nothing was built again) gave SIGNOFF PASS in 54
minutes, the DRC ending last, and the whole command took 83 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 166 s
   PASS  slack        39 of 39 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 364 s
   PASS  lvs          13 of 13 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 3220 s
   SIGNOFF PASS dcd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own scripts of ``make signoff`` then ran in the same command. All passed:

.. code-block:: text

   PASS insertion_delay    8682 sinks, 9 scheduled, 0 unclocked, latest 2.495 ns at u_slot_seq.u_port.mem_addr_q[6]_reg/CLK, limit 2.7
   PASS unscheduled_skew   8673 registers from 2.017 to 2.495 ns, skew 0.479, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.101 ns at u_traj_store.u_doppler_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         754 hold cells, 12313 of 1279500 um2, 0.96%, limit 8%
   PASS leaf_ratio 0 of 1969 leaf nets over 1.5
   SCAN SHIFT PASS: 8 chains, 1702 shifts
   Strict antenna deck on /work/sg30/build/flow/6_final.gds: 29.1 minutes, 4 threads.
   ANTENNA CHECK PASS

``check-floorplan``, ``xcheck``, ``directed`` (with its listed miss, R26) and ``repairs`` (REPAIRS
PASS, ``own_lane`` among its tests) passed as well, ``check-clocks-bad`` and
``check-clock-nets-bad`` failed their damaged cases as they must, and the whole command ended
without an error. Lane 1's window memory reads -0.063 ns from its schedule after the delay cell.
Hold at the typical corner, which the flow does not time, is +0.021 ns, near the fast corner's
+0.020 ns.

5. Before and after
-------------------

The figures of release 1.4 (run 023) and run 028 are listed beside run 029's.

====================================== ================ ================ ================
Figure                                 Run 023          Run 028          Run 029
====================================== ================ ================ ================
Cells at synthesis                     129,851          135,325          136,245
Die                                    2382.24 x        2371.20 x        2371.20 x
                                       1602.72 um       1595.16 um       1595.16 um
Cell area                              1,181,144 um2    1,286,776 um2    1,279,500 um2
Setup, func slow                       +0.083 ns        +0.081 ns        +0.103 ns
Setup, shift slow                      +1.718 ns        +1.801 ns        +2.651 ns
Hold, fast                             +0.032 ns        +0.020 ns        +0.020 ns
Latest clk_core register               2.460 ns         2.520 ns         2.495 ns
Unscheduled skew                       0.513 ns         0.534 ns         0.479 ns
Worst schedule error                   -0.111 ns        -0.123 ns        -0.101 ns
Leaf nets over 1.5                     3 of 1,833       0 of 1,957       0 of 1,969
Hold cells, share of cell area         0.84%            1.09%            0.96%
Power, workload (clock network)        63.0 (14.6) mW   64.3 (14.6) mW   64.3 (15.0) mW
Static IR drop, worst rail             0.054%           0.074%           0.054%
DRC, LVS                               0, matched       0, matched       0, matched
====================================== ================ ================ ================

Not run on run 029: the hand-off views and their checks (``make views``, ``check-timing-model``,
``check-lef-gds``), the insertion and pin tables, ``make release`` and a second build for
``make compare-builds``. The first passes' databases were not signed off; their misses are those of
section 2.
