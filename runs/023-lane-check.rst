023 Lane check
==============

Run 023 builds release 1.4: the block from synthesis to GDS on RTL that adds the lane check at the
offer (``doc/interface.rst`` section 6.3, ``doc/design_review.rst`` rows R87 to R94). The flow,
constraints and settings are run 022's, with a trim stage added after the fix stage.

1. RTL and tests
----------------

A port-level test with a legal plan met the fault: on channel 1, slots A (1000, 900), A2 (1900,
64) and B (1964, 400), B's terminal at a delay of -300 to -460 samples. B was set up in the idle
lane of the other channel, which changed channel after B's first samples had arrived, and was
reported BROKEN in the first frame. ``make repairs`` now holds the test ``early_samples`` (four
runs, two and three lanes) and a legal ``spread`` plan for ``lane_pick``. On the final RTL every
test passes and every unmended form fails with its message:

.. code-block:: text

   early_samples: B of frame 0 reported WRITTEN by lane 1
   early_samples: the unmended form failed as expected (4 of 4 runs)
   lane_pick: the unmended form failed as expected (5 of 5 runs)
   REPAIRS PASS

The unmended form of ``early_samples`` gives, among others:

.. code-block:: text

   ERROR at 89605.7 ns: early: slot B of terminal 501 at start 1964 of frame 0 reported BROKEN
   ERROR at 89605.7 ns: early B (2 of 2): no output burst of terminal 501
   ERROR at 90083.7 ns: early: CNT_BROKEN 1

The bench (18 runs, 196.92 Ms/s), coverage (98.20% of lines, 97.43% of branches), mutants (28 of
30, 18 of 20 control), ``make xcheck``, ``make directed`` and ``make cases-check`` pass on the final
RTL. Coverage fell from 99.05% and 98.20% because the bench does not reach the new logic, and the
mutant that takes the reset off the lane's fit register survives (R92).

2. Build
--------

The block was built once at 8 threads on a clean clone of ``32ec8a8`` on a 15-core machine, beside
CI and the simulations of the tests; the trim, final and gds stages ran at ``7e1ec46``. Synthesis gives 129,851 cells (128,357 in run 022), and the
floorplan makes the die 2382.24 x 1602.72 um (3,818,064 um2, within the outline goal of 3,745,000
to 3,820,000 um2). Pins and bus order follow the new wiring.

===================== ======= ==================================================================
Stage                 Minutes Result
===================== ======= ==================================================================
synth to place        8       placement with setup repair: -0.164 ns (run 022: -0.056 ns)
cts                   10      latest register 2.448 ns on placement parasitics (budget 2.35,
                              listed)
route                 43      no overflow; setup -1.159 ns at global route (run 022: +0.479 ns)
eco_1                 23      -8.579 ns on the extraction before the round (run 022: -2.431 ns)
patch                 15      every clock net routed again; setup -0.596 ns (run 022: -0.141 ns)
fix                   20      two rounds: -0.311 ns before, -0.018 ns after, one endpoint
trim                  11      one buffer, two nets routed again
final, gds            2       routed and extracted: setup +0.083 ns, hold +0.032 ns
===================== ======= ==================================================================

The evaluator's cells spread over about 450 by 350 um in this placement, and before the ECO round
its nets carried long wires from small drivers (a ``nand2_1`` and a ``nor2_1`` at 0.43 and 0.47 pF
on the worst path, slews of 4 to 6 ns). The ECO, patch and fix stages repaired them down to one
endpoint, the evaluator's ``su_daccel[30]`` register, which the sign-off of the fix stage's
database read at -0.0179 ns:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.017883 ns (at least 0), u_traj_eval.acc_carry[8]_reg/Q to g_lane[0].u_corr_lane.su_daccel[30]_reg/D; 1 of 17457 endpoints miss

Its last stage is an ``sg13g2_xor2_1``, which has no larger size, driving 0.19 pF of wire at a slew
of 2.5 ns (1.95 ns of delay). The fix stage only sizes cells, so the trim stage (``flow/trim.tcl``,
specification section 7.2) now buffers such nets at their drivers:

.. code-block:: text

   [INFO FLW-0140] _204363_ (sg13g2_xor2_1) drives u_traj_eval.high_word[30], 0.191 pF of wire, on a path to g_lane[0].u_corr_lane.su_daccel[30]_reg/D at -0.018 ns.
   [INFO FLW-0141] trim_buffer_0 (sg13g2_buf_4) placed at the driver of u_traj_eval.high_word[30].
   [INFO FLW-0143] 1 buffers, 2 changed nets to route again.

The build folder's stages up to the fix stage kept their stamps, so the trim, final and gds stages
ran on the same databases. A mistaken call with another thread count ran the floorplan and grid
stages again in that folder during the sign-off; no later stage was run again, and the two stages
were then run once more at 8 threads.

3. Sign-off
-----------

The fix stage's database, taken through final and gds without the trim stage, ran ``make signoff``
first: the sign-off failed on the one setup endpoint above (28 passed, ``slack`` failed), and
``check-clock-nets`` failed. With the trim stage, ``make signoff SIGNOFF_FLAGS=--record`` on the
same build folder gave SIGNOFF PASS, 29 checks passed (not applicable frozen, rebuilt, levels,
faults and record), the power goals met. Every own script passed but ``check-clock-nets``
(``check-clocks``, ``check-floorplan``, ``xcheck``, ``directed``, ``repairs``, scan shift on the
final netlist, and the bad cases of the clock checks). ``runs/signoff.csv`` was recorded from it.
The hand-off views were written one corner a session and checked (``check-timing-model`` worst
difference 24 ps, ``check-lef-gds`` 227 of 227 pins). ``make release`` on the same checkout and
build folder then gave SIGNOFF PASS with 30 passed, ``record`` among them (17 minutes).

.. code-block:: text

   SIGNOFF PASS dcd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS insertion_delay    7797 sinks, 9 scheduled, 0 unclocked, latest 2.460 ns at g_lane[0].u_corr_lane.su_daccel[6]_reg/CLK, limit 2.7
   PASS unscheduled_skew   7788 registers from 1.947 to 2.460 ns, skew 0.513, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.111 ns at g_lane\[1\].u_corr_lane.u_window.u_sram.u_mem/A_CLK, limit 0.15
   PASS hold_share         610 hold cells, 9961 of 1181144 um2, 0.84%, limit 8%
   Worst leaf ratio 1.99 (clknet_4_11_0_u_slot_seq.u_buffer.g_entry\[2\].entry_clk); worst trunk ratio 2.68
   FAIL leaf_ratio 3 of 1833 leaf nets over 1.5

The worst setup path runs through the evaluator, from ``add_select[5]_reg`` into the ``su_pos[31]``
register (``runs/023-worst-paths.rst``). The three leaf nets over 1.5 times their box are a slot
buffer entry leaf across an SRAM (1.99, two pins handed over, 1,550 um2 of its box still over the
macro), a second entry leaf (1.55) and a leaf of the evaluator's frequency register (1.53); they are
listed in ``signoff/pending``.

4. Before and after
-------------------

The figures of release 1.3 (run 022) are listed beside release 1.4's.

====================================== ================ ================
Figure                                 Run 022          Run 023
====================================== ================ ================
Cells at synthesis                     128,357          129,851
Die                                    2378.88 x        2382.24 x
                                       1602.72 um       1602.72 um
Cell area                              1,172,044 um2    1,181,144 um2
Setup, func slow                       +0.094 ns        +0.083 ns
Setup, shift slow                      +2.063 ns        +1.718 ns
Hold, fast                             +0.031 ns        +0.032 ns
Latest clk_core sink                   2.401 ns         2.460 ns
Unscheduled skew                       0.529 ns         0.513 ns
Schedule error, worst                  -0.137 ns        -0.111 ns
Hold cells                             483, 0.67%       610, 0.84%
Clock leaf nets over 1.5               0 of 1,818       3 of 1,833
Clock-pin slew, typical                79.4 ps          79.5 ps
Power, workload (clock network)        62.9 (14.4) mW   63.0 (14.6) mW
Static IR drop, worst rail             0.80 mV          0.65 mV
Tree latency at placement              2.427 ns         2.448 ns
Coverage, lines and branches           99.05%, 98.20%   98.20%, 97.43%
Mutants, all and control               28/30, 19/20     28/30, 18/20
====================================== ================ ================

5. Not done
-----------

The block was built once, so ``make compare-builds`` was not run on it. The clock leaf nets over
1.5 times their box (R94) are listed in ``signoff/pending`` and not mended. The evaluator's spread
in this placement was not traced to a cause. The tables of the integration notes that name run 019
were not made again.
