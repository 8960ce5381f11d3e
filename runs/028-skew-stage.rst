028 Skew stage
==============

Run 028 lays out the same RTL as run 027 (the look-ahead read, RTL of ``8745bed``) with the flow's
new skew stage (``doc/spec.rst`` section 7.2, ``doc/design_review.rst`` rows R111 and R112), which
mends the clock misses that run 027's own scripts found. It was built once at 8 threads on a
15-core machine. Synthesis to the patch stage are run 027's: their stage hashes are the same at
this run's commits, so their outputs were taken from run 027's build folder. The fix and trim
stages ran with the flow of ``046005f``, and the skew stage to the GDS stage at ``f978b63``; the
fix, trim and skew stages' inputs are the same in both commits, so ``make`` at ``f978b63``
rebuilds the same database. A first build, called the trial build below, ran the skew stage of
``fef1ad8`` on the same trimmed block; its sign-off failed the fanout check, as section 3 shows,
and the skew stage now counts the loads that its edits add to a net.

1. Clock misses of run 027
--------------------------

Run 027's ``check-clocks`` read the latest register at 2.739 ns (limit 2.7), the registers from
1.904 ns (skew 0.835 ns, limit 0.6) and the plan memory 0.480 ns after its schedule (limit 0.15),
and ``check-clock-nets`` four leaf nets over 1.5 times their box (worst 2.25). Traced on its routed
block, the causes were few and local:

- the register tree's buffer ``clkbuf_5_2__f_core_clk_regs`` stood south of FIFO ch1 and drove five
  leaf parents north of it, 0.44 ns of wire round the FIFO; the slot register's leaf buffer was fed
  round the FIFO's east end (2.60 ns); the evaluator's ``daccel_clk`` registers north of the FIFO
  came at 2.67 to 2.71 ns behind two of the builder's delay buffers;
- lane 1's window ``kept_clk`` (384 registers at 1.904 to 1.971 ns) and lane 0's estimator domains
  came early, and single registers of the lane pipelines hung from nets above the leaves;
- the plan memory's scheduled buffer was fed through a drive buffer 870 um away, on a full leaf net;
- two of the slot buffer's entry leaves routed round FIFO ch1 to a diode alone on its far side,
  which the fix stage's hand-over had left on the old net, and a third kept a register across the
  FIFO.

The skew stage after the trim stage mends each on the extracted block; the fix stage's hand-over now
takes the moved pin's diodes along. What-if timing with the edits as arc delays, on run 027's final
database, put setup at +0.042 ns (from +0.083) when lane 0's estimator domains were delayed by 0.1
to 0.2 ns, so each delay and move is timed that way before it is taken, and kept only where setup
stays at 0.06 ns or no worse. A scratch run of the stage on run 027's trimmed block, before the
latest target came down from 2.62 to 2.55 ns, gave 2.055 to 2.599 ns and setup +0.031 ns, the worst
path launched by a register moved 0.18 ns later; the rule now takes the leaf nearest the floor and
times the move.

In run 028 the fix stage's hand-overs left no diode behind, and the skew stage took (the trial
build's stage took the same, with five of the CORDIC registers on one leaf):

.. code-block:: text

   [INFO FLW-0170] Registers of clk_core from 1.904 to 2.738 ns; targets 1.985 to 2.550 ns.
   [INFO FLW-0172] clkbuf_5_2__f_core_clk_regs drives loads across a macro: it hangs on clknet_4_4_0_core_clk_regs there (1.925 ns against 1.969).
   [INFO FLW-0172] clkbuf_4_7_0_u_slot_seq.slot_clk is fed from across a macro: it hangs on clknet_0_u_slot_seq.slot_clk there (1.888 ns against 2.299).
   [INFO FLW-0174] u_traj_eval.daccel_clk: 2.429 to 2.720 ns; delaybuf_34_clk_core (0.121 ns) goes from its gate's clock (setup +0.084 ns, hold -0.021 ns).
   [INFO FLW-0175] g_lane[1].u_corr_lane.u_window.kept_clk: 384 of 384 registers under the floor, 1.904 to 1.971 ns; 1 delay cells at its gate (setup +0.084 ns, hold -0.021 ns).
   [INFO FLW-0180] u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK is +0.475 ns off its schedule: schedule_plan_0_drive moves to clknet_3_2__leaf_core_clk (1.408 ns).
   [INFO FLW-0185] clknet_4_1__leaf_u_slot_seq.u_buffer.g_entry[1].entry_clk routed at 2.23 of its box: u_slot_seq.u_buffer.entries[143]_reg/CLK lies across a macro and goes to clknet_4_9__leaf_u_slot_seq.u_buffer.g_entry[1].entry_clk.
   [INFO FLW-0187] 2 branches moved, 1 delay buffers bypassed, 4 delay cells, 12 registers to other leaves, 1 feeds moved, 0 diodes moved, 3 leaf buffers centred.
   [INFO FLW-0188] 38 changed nets routed again.

The other delay cells went to lane 0's ``angle_one_clk``, ``angle_clk`` and ``reference_clk``
gates; six registers of lane 1's pipeline and five of lane 0's CORDIC domain moved to other leaves
of their domains. The hold of -0.021 ns in the stage's what-if was at scan inputs of
``u_cfg_regs.counter`` registers whose own clock the branch move brings forward, which the what-if
does not time; on the stage's extraction the fast-corner hold was +0.020 ns. On that extraction
``check-clocks`` read 1.986 to 2.521 ns (skew 0.535 ns) and a worst schedule error of -0.123 ns at
the Doppler table, ``check-clock-nets`` no leaf over 1.5 (worst 1.45), and setup was +0.076 ns.

2. Build and stages
-------------------

===================== ======= ================================================================
Stage                 Minutes Result
===================== ======= ================================================================
synthesis to patch    --      run 027's outputs, stage hashes unchanged (about 110 minutes there)
fix                   25      -0.172 ns before, +0.040 ns on its own extraction after two rounds
trim                  9       6 buffers, 12 nets routed again
skew                  12      section 1; setup +0.076 ns and hold +0.020 ns on its extraction
diodes                26      strict check: 2 gates in 1 cell, 4 diodes (as in run 027)
closure               7       1 slew buffer (``su_daccel[25]`` at its 2.51 ns limit), no hold buffer
final, gds            3       routed and extracted: setup +0.081 ns, hold +0.020 ns
===================== ======= ================================================================

The fix and trim stages ran beside scratch runs of the skew stage, and the later stages beside the
trial build's sign-off and CI.

3. Sign-off
-----------

The trial build's ``make signoff`` (on a clean checkout of ``44835eb``) failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 125 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_4_5__f_g_lane[0].u_corr_lane.u_pilot_est.u_cordic.state_clk/X 10 (at most 8)
   SIGNOFF FAIL dcd_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The skew stage had planned five moves of CORDIC registers against the load count of the unchanged
block, so all five went to one leaf. It now counts the logic loads that its planned edits add to
each net, as the sign-off's fanout check counts them, without the diodes. Every other check of the
trial build passed, DRC and LVS among them, and so did its own scripts.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``f978b63`` with the build folder of
run 028 (every stage stamp current, so nothing was built again) gave SIGNOFF PASS in 43 minutes,
the DRC ending last:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        39 of 39 items passed, 137 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  lvs          13 of 13 items passed, 911 s
   PASS  drc          3 of 3 items passed, 2545 s
   SIGNOFF PASS dcd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own scripts of ``make signoff`` then ran in the same command. All passed:

.. code-block:: text

   PASS insertion_delay    8680 sinks, 9 scheduled, 0 unclocked, latest 2.520 ns at g_lane[0].u_corr_lane.su_daccel[31]_reg/CLK, limit 2.7
   PASS unscheduled_skew   8671 registers from 1.986 to 2.520 ns, skew 0.534, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.123 ns at u_traj_store.u_doppler_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         860 hold cells, 14043 of 1286776 um2, 1.09%, limit 8%
   PASS leaf_ratio 0 of 1957 leaf nets over 1.5
   SCAN SHIFT PASS: 8 chains, 1702 shifts
   Strict antenna deck on /work/sg29/build/flow/6_final.gds: 19.3 minutes, 4 threads.
   ANTENNA CHECK PASS

``check-floorplan``, ``xcheck``, ``directed`` (with its listed miss, R26) and ``repairs`` (REPAIRS
PASS) passed as well, ``check-clocks-bad`` and ``check-clock-nets-bad`` failed their damaged cases
as they must, and the whole command ended without an error.

4. Before and after
-------------------

The figures of release 1.4 (run 023) and run 027 are listed beside run 028's.

====================================== ================ ================ ================
Figure                                 Run 023          Run 027          Run 028
====================================== ================ ================ ================
Cells at synthesis                     129,851          135,325          135,325
Die                                    2382.24 x        2371.20 x        2371.20 x
                                       1602.72 um       1595.16 um       1595.16 um
Cell area                              1,181,144 um2    1,286,791 um2    1,286,776 um2
Setup, func slow                       +0.083 ns        +0.083 ns        +0.081 ns
Setup, shift slow                      +1.718 ns        +1.804 ns        +1.801 ns
Hold, fast                             +0.032 ns        +0.031 ns        +0.020 ns
Clock-pin slew, typical                79.5 ps          141.7 ps         79.8 ps
Latest clk_core register               2.460 ns         2.739 ns         2.520 ns
Unscheduled skew                       0.513 ns         0.835 ns         0.534 ns
Worst schedule error                   -0.111 ns        +0.480 ns        -0.123 ns
Leaf nets over 1.5                     3 of 1,833       4 of 1,964       0 of 1,957
Power, workload (clock network)        63.0 (14.6) mW   64.4 (14.8) mW   64.3 (14.6) mW
Static IR drop, worst rail             0.054%           0.070%           0.074%
DRC violations                         0                0                0
====================================== ================ ================ ================

The fast-corner hold fell from +0.031 to +0.020 ns: the worst hold path runs from
``u_cfg_regs.counter[89]_reg``, one of the registers north of FIFO ch1 whose clock the branch move
brought forward (launch at 0.912 ns at the fast corner), to the scan input of lane 0's
``su_daccel[31]_reg`` (capture at 1.110 ns). The closure stage buffers endpoints under 0.02 ns only,
so it left this one. The clock-pin slew fell back to release 1.4's, since the slot buffer's entry
leaf no longer routes round FIFO ch1.

5. What was not done
--------------------

The views, the view checks, the insertion and pin tables and ``make release`` were not run, so run
028 is no release, and the build was not compared with a second one. The worst paths are in
``runs/028-worst-paths.rst`` and the layout in ``runs/028-layout.png``; ``runs/signoff.csv`` now
holds run 028's recorded figures. CI passed on ``fef1ad8`` and on ``f978b63`` with an empty HOME.
