027 Look-ahead read
===================

Run 027 lays out the RTL with the look-ahead read of a held terminal (``doc/interface.rst``
sections 5.3 and 6.3, ``doc/design_review.rst`` rows R109 and R110), with the flow's macro diodes
in their rows' orientation (R107), the tree stage's placement of clock gates at their root buffers
(R108) and the new closure stage. It was built once at 8 threads from a clean build folder on a
15-core machine: synthesis to placement at ``8745bed`` with the flow of ``ed51b88``, the tree stage
to the diodes stage with the flow of ``6e142c7``, and the closure, final and GDS stages at
``9df607f``. Each stage's inputs are the same in all three commits, so ``make`` at ``9df607f``
rebuilds the same database. A first build of the same RTL without the tree change, stopped after
its sign-off had shown what section 2 describes, is called the trial build below.

1. RTL and tests
----------------

With two lanes and R95's plan, terminal Q at a delay of -300 to -420 samples makes slot B's table
read wait for Q's hold, which A2 keeps until its write-back at about 1970. B's claim had changed
idle lane 0 to channel 1 at 1703, and lane 0 was dropped only after the wait, some 267 pairs later,
so it returned to channel 0 with 16 kept pairs. Slot C of channel 0, whose first sample came 387
pairs before its set-up, was then cut in every frame. A read of a held terminal is now first
granted as a look-ahead that sets no hold. The evaluator computes the starting position from it and
checks the lanes in step 9, so the claimed lane returns before the wait, and then reads the entry
again and waits for the hold. A scratch probe in the window showed the return 12 cycles after the
change, with 11 pairs kept, in both cases of the new test and in ``old_channel``.

The new test ``held_return`` in ``make repairs`` (seven runs, two and three lanes, both channel
assignments) requires A, A2, B and C served in both frames and compares C's output beats with a
three-lane run. On the RTL before the change C was reported BROKEN in all five two-lane runs:

.. code-block:: text

   ERROR at 89772.4 ns: held_return: slot C of terminal 344 at start 2000 of frame 0 reported BROKEN by lane 0
   ERROR at 89772.4 ns: held_return C (1 of 2): no output burst of terminal 344

Its unmended form (``tests/cases/unmended_held_return.traj_eval.sed``) fails 5 of 7 runs, and its
bad-restore form makes the swapped pair differ. ``make repairs`` gave REPAIRS PASS, and ``make
function`` the bench at 196.92 Ms/s, 97.42% of lines and 95.97% of branches, and 27 of 30 mutants,
with the survivors of run 024.

2. Clock gates at macros
------------------------

The trial build, with the flow of ``ed51b88``, showed run 026's clock fault again at other gates.
The tree builder moves every clock gate to the middle of its registers' box, and where that falls
on a macro the legalizer puts the gate on either side. The slot buffer's entry gates went across
FIFO ch1 from their parent buffers, so their leaves routed at 2.08 to 2.24 times their box, and the
trial build's sign-off and ``check-clocks`` read:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 190.34 ps (at most 150), u_slot_seq.u_buffer.entries[143]_reg/CLK; 2 of 9368 pins over
   FAIL insertion_delay    8680 sinks, 9 scheduled, 0 unclocked, latest 3.774 ns at u_slot_seq.u_buffer.entries[108]_reg/CLK, limit 2.7

The tree stage now places a gate whose net to its parent driver or to its root buffer crosses a
macro back at its root buffer, and a leaf across a macro with no free load above hands the sinks of
its smaller side to a sibling leaf on that side (specification section 7.1, R108). In run 027 it
moved six gates:

.. code-block:: text

   [INFO FLW-0038] 116 leaf buffers moved to their sinks, 2 far buffers across a macro, 7 sinks to a sibling leaf, 17 leaves left across one.
   [INFO FLW-0124] 6 clock gates moved to their root buffers across a macro.

The trial build also left a data slew over its limit and three hold misses of 8 to 22 ps, which the
flow's own reports had shown too:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[0].u_corr_lane.su_daccel[21]_reg/D 2.807 ns (at most 2.507)
   fail hold/func/fast_1p32V_m40C: -0.021951 ns (at least 0), plan_rsp_data[44]_reg/Q to u_slot_seq.u_buffer.entries[109]_reg/D

The closure stage after the diodes stage buffers such nets and endpoints on the routed block
(specification section 7.2). Its first run, on the trial build, placed one slew buffer and five hold
buffers and left no antenna violation. In run 027 it found one net at its limit:

.. code-block:: text

   [INFO FLW-0161] u_traj_eval.high_word[25] over its slew limit at g_lane[0].u_corr_lane.su_daccel[25]_reg/D (2.51 ns).
   [INFO FLW-0165] 1 slew buffers, 0 hold buffers, 2 changed nets to route again.

3. Build and stages
-------------------

The table below lists each stage with its time, beside the trial build, and the slow-corner setup
slack that it reported.

===================== ======= ================================================================
Stage                 Minutes Result
===================== ======= ================================================================
synthesis to place    10      135,332 cells at synthesis, 54.7% starting utilization
cts                   9       6 gates placed at their root buffers, 17 leaves across a macro
route                 39      no overflow; setup +0.229 ns and hold -0.134 ns at global route
                              (trial build +0.233 and -0.168 ns); 0 violations after routing
eco_1                 33      -2.373 ns on the extraction before the round (trial -4.477 ns)
patch                 16      -0.346 ns on the ECO round's extraction
fix                   18      -0.172 ns before, +0.040 ns on its own extraction after two rounds
trim                  8       6 buffers, 12 nets routed again
diodes                25      strict check on the trimmed block: 2 gates in 1 cell, 4 diodes
closure               8       1 slew buffer
final, gds            5       routed and extracted: setup +0.083 ns, hold +0.031 ns
===================== ======= ================================================================

4. Sign-off
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``9df607f`` with the build folder of
run 027 (every stage stamp current, so nothing was built again) gave SIGNOFF PASS in 48 minutes,
the DRC ending last:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 278 s
   PASS  lvs          13 of 13 items passed, 986 s
   PASS  drc          3 of 3 items passed, 2842 s
   SIGNOFF PASS dcd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The macro diodes in their rows' orientation leave the grid, IR, routing, DRC and LVS checks clean,
where run 026 broke all five. The own scripts of ``make signoff`` then ran in the same command, for
22 minutes. ``check-floorplan``, ``xcheck``, ``directed``, ``repairs`` (``held_return`` among them),
the scan shift on the final netlist (8 chains, 1,702 shifts) and the strict antenna check passed:

.. code-block:: text

   Strict antenna deck on /work/sg/build/flow/6_final.gds: 22.0 minutes, 4 threads.
   ANTENNA CHECK PASS

Two of them failed:

.. code-block:: text

   FAIL insertion_delay    8680 sinks, 9 scheduled, 0 unclocked, latest 2.739 ns at u_cfg_regs.counter[103]_reg/CLK, limit 2.7
   FAIL unscheduled_skew   8671 registers from 1.904 to 2.739 ns, skew 0.835, limit 0.6
   FAIL schedule_error     9 scheduled pins, worst error +0.480 ns at u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         861 hold cells, 14060 of 1286791 um2, 1.09%, limit 8%
   FAIL leaf_ratio 4 of 1964 leaf nets over 1.5

The latest registers hang from the register tree's root, which carries five of the builder's delay
buffers, through a buffer south of FIFO ch1 that drives leaf parents north of it (0.437 ns on that
net). The earliest are the gated domains of lane 1's window, pipeline and estimator, and the plan
memory's scheduled buffer hangs from a full leaf net through a drive buffer 870 um away, so the fix
stage could not raise its feed (review row R111). The worst leaf is a slot buffer entry leaf across
FIFO ch1, at 2.25 times its box.

5. Before and after
-------------------

The figures of release 1.4 (run 023) and run 026 are listed beside run 027's.

====================================== ================ ================ ================
Figure                                 Run 023          Run 026          Run 027
====================================== ================ ================ ================
Cells at synthesis                     129,851          132,435          135,325
Die                                    2382.24 x        2371.20 x        2371.20 x
                                       1602.72 um       1595.16 um       1595.16 um
Cell area                              1,181,144 um2    1,280,168 um2    1,286,791 um2
Setup, func slow                       +0.083 ns        -0.066 ns        +0.083 ns
Setup, shift slow                      +1.718 ns        +2.120 ns        +1.804 ns
Hold, fast                             +0.032 ns        +0.030 ns        +0.031 ns
Clock-pin slew, typical                79.5 ps          192.3 ps         141.7 ps
Latest clk_core register               2.460 ns         3.607 ns         2.739 ns
Unscheduled skew                       0.513 ns         1.672 ns         0.835 ns
Worst schedule error                   -0.111 ns        -0.108 ns        +0.480 ns
Leaf nets over 1.5                     3 of 1,833       7 of 1,977       4 of 1,964
Power, workload (clock network)        63.0 (14.6) mW   64.2 (15.2) mW   64.4 (14.8) mW
DRC violations                         0                44,873           0
====================================== ================ ================ ================

6. What was not done
--------------------

The clock misses of section 4 were not repaired, so run 027 is no release. The views, the view
checks, the insertion and pin tables and ``make release`` were not run, and the build was not
compared with a second one. The trial build's sign-off was stopped during its DRC, after the checks
quoted in section 2. The worst paths are in ``runs/027-worst-paths.rst`` and the layout in
``runs/027-layout.png``; ``runs/signoff.csv`` now holds run 027's recorded figures.
