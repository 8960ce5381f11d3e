016 Clock wires timed at their routed delay
===========================================

Run 016 is the fourth form of the clock trees, a trial on a side branch of the flow that did not
land. It takes the flow of run 015 (late branches, 6-pin leaves, the scheduled buffer at the macro's
pins with a second buffer at a far driver) and times the clock wires of the tree stage at 1.1 ohm a
micron instead of the fitted 2.2 (review row R37). It also mends the shift balance: a coarse delay
cell may not overshoot by more than 50 ps (row R39), and the undo takes out the cell it inserted
(row R38). It takes the synthesis, floorplan and placement stamps of run 012 and ran at 8 threads on
commit ``3838519``. Its flow is the patch ``runs/014-trial-flow.diff``.

Cause and change
----------------

Runs 014 and 015 timed long trunk wires three to four times slower than they route
(``runs/014-late-branches.rst``), so the builder, the late-branch step and the schedule balanced on
a wrong estimate, and the plan macro and a gated branch came early once routed. With half the
resistance the tree stage times trunk wires of 100 to 800 um at 0.5 to 0.9 of their routed delay
(0.96 to 1.66 with the fitted value) and leaf nets as before. The figure was taken from the wire
delays of run 014 before this run.

The first try of the shift-balance rule triggered the undo, which had never run before, and the
undo removed a tree buffer of ``clk_ctl`` instead of the cell (row R38). That try was stopped at the
tree stage and the undo mended.

Results
-------

The tree stage, on placement parasitics at the slow corner:

========================================= ================= ================= =================
Figure                                    Run 012           Run 015           Run 016
========================================= ================= ================= =================
Latest clk_core register, tree as built   2.872 ns          2.815 ns          2.500 ns
Latest after repair                       2.841 ns          2.648 ns          2.441 ns
Earliest after repair                     2.246 ns          2.249 ns          2.084 ns
Worst schedule error                      +0.077 ns         +0.053 ns         +0.062 ns
clk_smp and clk_ctl against clk_core      +0.109, +0.012 ns +0.191, +0.093 ns -0.022, +0.015 ns
========================================= ================= ================= =================

The latest registers by level (``cts_trees.rpt``), against the 2.35 ns budget of the
specification's section 7.1:

.. code-block:: text

   clock    kind     pin_mux   trunk    gate   gated    leaf   total stages  register
   clk_core ungated    0.548   1.773   0.000   0.000   0.121   2.441     15  u_smp_ingress.b_addr\[6\]_reg/CLK
   clk_core gated      0.548   1.385   0.209   0.172   0.127   2.440     14  g_lane\[0\].u_corr_lane.u_pilot_est.negated_angle\[19\]_reg/CLK

Routed, the trees kept their shape. The clock check on the final database, flow extraction:

.. code-block:: text

   PASS insertion_delay    7796 sinks, 9 scheduled, 0 unclocked, latest 2.628 ns at u_smp_ingress.b_addr[6]_reg/CLK, limit 2.7
   PASS unscheduled_skew   7787 registers from 2.134 to 2.628 ns, skew 0.494, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.134 ns at u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         507 hold cells, 8279 of 1241066 um2, 0.67%, limit 8%
   CLOCK CHECK PASS
   FAIL leaf_ratio 18 of 1835 leaf nets over 1.5

The worst leaf is at 1.70 (``clknet_4_10__leaf_u_slot_seq.u_buffer.g_entry[3].entry_clk``). In shift
mode ``clk_smp`` and ``clk_ctl`` arrive 0.040 and 0.030 ns before ``clk_core``. The same checks pass
at the route and patch stages (latest 2.527 and 2.628 ns, skew 0.440 and 0.494 ns, plan macro -0.147
and -0.134 ns).

The last stages did not close the block:

========================================= ==========================================================
Check, final database, flow's reports     Result
========================================= ==========================================================
Setup, slow                               -0.017 ns at ``g_lane[0].u_corr_lane.interpolated_i[13]_reg``
Hold, slow and fast                       -0.056 and -0.021 ns at ``u_traj_store.u_doppler_mem`` pin ``A_DIN[29]``
Fanout                                    13 against 8 at ``fanout22648``
Capacitance                               ``cfg_traj_rdata[63]_reg/Q`` at its 0.30 pF limit
========================================= ==========================================================

Before the ECO round the extracted setup was -2.308 ns (TNS -57.7 ns). The fix stage brought it
from -0.122 to -0.018 ns on lane 0's interpolator and pilot estimator ripple carries, whose capture
leaves it sized, but left one endpoint. The hold miss at the Doppler table's input appeared with
the fix stage's route and is not repaired after it. The sign-off command was not run on this
database.

======================== ================= ===============================================
Stage                    Time at 8 threads Result
======================== ================= ===============================================
cts                      12 min            +0.023 ns hold, -0.012 ns setup after repair
route                    39 min            no overflow, +0.204 ns setup at global route
eco_1                    26 min            -2.308 ns setup before the round
patch                    20 min            -0.122 ns setup after it
fix                      18 min            -0.018 ns setup before its route
final and gds            3 min
======================== ================= ===============================================

Decision
--------

Run 016 is the first tree that meets every limit of ``check-clocks`` on the routed block, and it
has the fewest leaf nets over 1.5 (18). It is not taken, because setup, hold at one SRAM input and
one fanout are not closed and the sign-off command has not passed it. The next step is a fix stage
that repairs hold after its own route and the last setup endpoint, on this database.
