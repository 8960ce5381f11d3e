024 Channel return
==================

Run 024 lays out, from synthesis to GDS, the RTL in which a lane that changed channel at the claim
returns to its previous channel when the slot passes to another lane (``doc/interface.rst`` section
6.3, ``doc/lane.rst`` section 3.4, ``doc/design_review.rst`` rows R95 to R98). The flow, constraints
and settings are run 023's, with the trim stage's rule widened during the run. Its sign-off failed
on two faults of the flow (rows R99 and R100), so it is not a release.

1. RTL and tests
----------------

A port-level test with a legal plan met the fault: with two lanes, R87's plan on channel 1 and a
slot C on channel 0 whose first sample lies between 1580 and 1880. B's claim changed idle lane 0 to
channel 1 at 1702, the lane check passed B to lane 1, and lane 0 kept channel 1, so C, set up at
about 1931, found no lane holding its first samples and was reported BROKEN in every frame. The
change at the claim is now tentative. The lane keeps up to 16 pairs of its previous channel, and
when the evaluator drops it in step 9 of its computation it returns to that channel and writes the
kept pairs back through port B of its window SRAM. ``make repairs`` holds the new test
``old_channel`` (14 runs, two and three lanes, channels swapped in half of them). It compares slot
C's output beats of two- and three-lane runs, and a form that writes back the wrong channel's
samples must make the swapped pairs differ:

.. code-block:: text

   old_channel: the unmended form failed as expected (8 of 14 runs)
   old_channel_bad_restore: beats differ in 3 of 6 pairs, as expected
   REPAIRS PASS

The unmended form (``tests/cases/unmended_old_channel.traj_eval.sed``, no drop) gives, among others:

.. code-block:: text

   ERROR at 89772.4 ns: old_channel: slot C of terminal 344 at start 2000 of frame 0 reported BROKEN by lane 0
   ERROR at 90243.7 ns: old_channel: CNT_BROKEN 2

The bench (18 runs, 196.92 Ms/s), coverage (97.40% of lines, 95.95% of branches), mutants (27 of
30, 18 of 20 control), ``make xcheck``, ``make directed`` and ``make cases-check`` pass on the RTL of
``00eefbd``. Coverage fell because the bench does not reach the return, and a mutant that scrambles
the order of the kept pairs survives the bench; the same edit in a scratch copy fails the beat
comparison of ``old_channel`` (R98). The three claim edits of ``lane_pick``'s unmended form still
fail its ``spread`` plan each alone, with two and three lanes (scratch runs).

2. Build
--------

The block was built once at 8 threads on a clean clone of ``00eefbd`` on a 15-core machine, beside
a second build of the same commit (stopped before its trim stage), the tests and CI. The trim stage
ran at ``257ec62`` in that build folder, and then at ``9904ecd`` on a copy of it, from which the
final, gds and sign-off stages come. Synthesis gives 132,435 cells (129,851 in run 023). The floorplan
still sized the core from the netlist's own cell area (1,119,443 um2 against 1,054,107 um2 in run
023), so the die grew to 2422.08 x 1629.18 um (R99).

===================== ======= ==================================================================
Stage                 Minutes Result
===================== ======= ==================================================================
synth to place        9       placement with setup repair: -0.173 ns (run 023: -0.164 ns)
cts                   13      latest register 2.259 ns on placement parasitics (budget 2.35)
route                 42      no overflow; setup +0.039 ns at global route (run 023: -1.159 ns)
eco_1                 23      -2.363 ns on the extraction before the round (run 023: -8.579 ns)
patch                 16      every clock net routed again; setup -0.336 ns
fix                   30      two rounds: -0.316 ns before, -0.088 ns after
trim, 0.6 ns rule     26      4 buffers; final database -0.013 ns
trim, 0.35 ns rule    8       21 buffers, 42 nets routed again
final, gds            4       routed and extracted: setup +0.058 ns, hold +0.032 ns
===================== ======= ==================================================================

The fix stage left the evaluator's multiplier at -0.091 ns (``u_traj_eval.acc_sum[29]``), on a path
from ``step[0]_reg`` through two ``sg13g2_o21ai_1`` that drove 0.06 pF at slews of 0.9 and 1.0 ns.
The cell has no larger size and the wire was under the trim stage's 0.1 pF, so the stage first
took drivers over 0.6 ns as well. That buffered the two nets, and the final database then read
-0.013 ns in lane 0's pilot estimator behind an ``sg13g2_a22oi_1`` at 0.38 ns:

.. code-block:: text

   [INFO FLW-0140] _152950_ (sg13g2_o21ai_1) drives _071869_, 0.050 pF of wire at 0.89 ns, on a path to u_traj_eval.acc_sum[29]_reg/D at -0.091 ns.
   [INFO FLW-0140] _169191_ (sg13g2_o21ai_1) drives _087282_, 0.050 pF of wire at 0.98 ns, on a path to u_traj_eval.acc_sum[29]_reg/D at -0.091 ns.

The stage now takes a driver with no larger size and a transition over 0.35 ns (R101,
specification section 7.2). On the fix stage's database that took 21 nets, and the final database
read +0.058 ns at the slow corner.

3. Sign-off
-----------

``make signoff SIGNOFF_FLAGS=--record`` on the copy at ``9904ecd`` gave SIGNOFF FAIL with 27 checks
passed. Timing, DRC (0 violations), LVS, IR drop, power and the clock checks passed. Two checks failed:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
         fail synchroniser/u_ctl_link.u_in_fifo.u_ctrl.*_reg: u_ctl_link.u_out_fifo.u_ctrl.w_req_reg to u_ctl_link.u_out_fifo.u_ctrl.u_sync_w_hs.stage1[1]_reg: stage 1 of 2 (u_ctl_link.u_out_fifo.u_ctrl.u_sync_w_hs.stage1[1]_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_ctl_link.u_out_fifo.u_ctrl.w_req_seen_r_reg
   FAIL  goals        4 of 5 items passed
         fail die_area_um2/max: 3.946e+06 (at most 3.82e+06)
   SIGNOFF FAIL dcd_slice (not signed off): 27 passed; failed: crossings, goals; not applicable: frozen, rebuilt, levels, faults, record

Synthesis had put an inverter between ``w_req_reg`` and the synchronizer, and the scan stitching
looked for first stages through buffers only, so clock-domain chain 7 ended on the first stage (R100).
The die followed the grown netlist (R99). ``check-floorplan`` at ``e6df55f`` fails run 024's
placement on both (``frozen_core``: core 3,834,386 um2 against 3,672,781 um2 for the frozen netlist;
``scan_chains``: chain 7 ends on ``u_sync_w_hs.stage1[1]_reg``). The recorded figures were not
committed, since ``runs/signoff.csv`` holds release 1.4's. The worst paths are in
``runs/024-worst-paths.rst`` and the layout in ``runs/024-layout.png``.

Of the project's own scripts, run by ``make signoff`` at ``9904ecd``, ``xcheck`` and ``directed``
passed (with the listed miss of R26), and two failed on this layout:

.. code-block:: text

   FAIL schedule_error     9 scheduled pins, worst error -0.196 ns at u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK, limit 0.15
   Worst leaf ratio 1.60 (clknet_4_1__leaf_u_slot_seq.u_buffer.g_entry\[3\].entry_clk); worst trunk ratio 1.82
   FAIL leaf_ratio 2 of 1982 leaf nets over 1.5

The fix stage could not move the slot plan memory's scheduled clock buffer nearer its target (R102,
not traced), and two slot buffer entry leaves route over 1.5 times their box (R94 stands).
``repairs`` (REPAIRS PASS, ``old_channel`` among them) and the scan shift on the final netlist (8
chains, 1,701 shifts) passed, and ``check-floorplan`` passed with the scripts of ``9904ecd``, which
is how R99 and R100 went unseen there.

4. Before and after
-------------------

The figures of release 1.4 (run 023) are listed beside run 024's.

====================================== ================ ================
Figure                                 Run 023          Run 024
====================================== ================ ================
Cells at synthesis                     129,851          132,435
Die                                    2382.24 x        2422.08 x
                                       1602.72 um       1629.18 um
Cell area                              1,181,144 um2    1,261,932 um2
Setup, func slow                       +0.083 ns        +0.058 ns
Setup, shift slow                      +1.718 ns        +2.481 ns
Hold, fast                             +0.032 ns        +0.032 ns
Unscheduled skew                       0.513 ns         0.487 ns
Clock-pin slew                         79.5 ps          90.7 ps
Power, workload (clock network)        63.0 (14.6) mW   63.8 (14.8) mW
Static IR drop, worst rail             0.65 mV          0.72 mV
Tree latency at placement              2.448 ns         2.259 ns
Coverage, lines and branches           98.20%, 97.43%   97.40%, 95.95%
Mutants, all and control               28/30, 18/20     27/30, 18/20
====================================== ================ ================

5. Run 025 and what was not done
--------------------------------

Run 025 takes the floorplan and scan fixes of ``e6df55f`` from synthesis on: the die is 2371.20 x
1595.16 um (3,782,443 um2) at a starting utilization of 54.3%, and global route had no overflow and
+0.158 ns of setup. It was started and had not finished its detailed route when this record was
written, so no block with the channel return is signed off. The views, the view checks, the insertion
table, the pin tables and ``make release`` were not run on run 024, and its build was not compared
with a second one.
