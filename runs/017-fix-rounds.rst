017 Fourth tree form, closed in two fix rounds
==============================================

Run 017 is the block's database. Its flow is that of run 016 (``runs/016-trunk-wire-values.rst``:
late branches, 6-pin leaves, the scheduled buffer at the macro's pins with a second buffer at a far
driver, the tree stage's clock wires at 1.1 ohm a micron, the shift balance mended), now in
``flow/``, with a fix stage that repairs in two rounds and sizes the launch register of a path still
short. Three procedures of ``flow/clock.tcl`` were also merged or simplified (``tree_nets`` now
walks the tree with ``domain_nets``, ``clock_leaf`` takes the buffer and gate tests of the
late-branch step, the moved nets are a dictionary). The run took the synthesis, floorplan, grid and
placement stamps of run 012 and ran the tree stage to the GDS at 8 threads with the flow of commit
``639348b``.

The tree stage wrote a database byte for byte equal to run 016's (``4_1_tree.odb``, ``4_cts.odb``)
and the same reports, and the routed database of the route stage gives the same DEF, so the trees,
routes and ECO of run 016 stand and only the fix stage differs.

Cause and change
----------------

Run 016's final database missed in three places, and the sign-off command, run on it before this
change, read the same figures as the flow:

========================================= ==========================================================
Miss on run 016                           Cause
========================================= ==========================================================
Setup -0.017 ns at lane 0's               The launch register, ``inner2_q[1]_reg`` of the Farrow
``interpolated_i[13]_reg``                interpolator, is the scan flop of the smallest drive and
                                          fans out to 8 pins: 0.633 ns from clock to output at a
                                          0.451 ns slew. The fix stage held every clock sink's master,
                                          so no step could size it.
Hold -0.056 ns (slow) and -0.021 ns       The fix stage sized the driver of that input from
(fast) at ``A_DIN[29]`` of the            ``buf_2`` to ``buf_4`` for slew. Its net was routed again
Doppler table                             and came back 0.064 pF against 0.135 pF, 0.15 ns faster,
                                          but hold had been repaired on the old extraction
                                          (+0.160 ns read before the route).
Capacitance 304.2 fF against 300 at       A register output that the fix stage held; the flow read
``cfg_traj_rdata[63]_reg/Q`` (sign-off)   it at 0.30 pF.
========================================= ==========================================================

The flow's own fanout report also listed ``fanout22648`` at 13 loads against 8. Its net has 8 logic
loads and 5 antenna diodes; the sign-off's electrical check sets antenna diodes aside and passed the
net on run 016. The flow's report is unchanged and still lists it.

The fix stage now:

- repairs in two rounds, each on the extraction of the database before it (``5_patch``, then
  ``5_fix_1``), and routes only the changed nets in each, so hold is repaired again after the
  first round's route;
- sizes a register whose own output is over its load or slew limit to the scan flop of twice the
  drive (``sdfrbpq_1`` to ``sdfrbpq_2``: same function, scan and reset), on the same 3% wire margin
  as other drivers;
- gives the launch register of each endpoint under 0.05 ns that scan flop where the endpoint gains
  at least 5 ps and the worst setup elsewhere does not lose, before the capture leaves are sized;
- repeats the launch and leaf steps, at most three times, while an endpoint is short, since a
  sized leaf delays the launch clock of its other registers. A first try of this run read endpoint
  slack from a report of two decimals and passed over one at -0.0002 ns; the slack is now read to
  four.

Results
-------

The fix stage, flow extraction, slow corner:

============================== ============= ============= ==============================================
Point                          Setup WNS     Hold WNS      Changes
============================== ============= ============= ==============================================
``5_patch``, extracted         -0.122 ns     +0.184 ns     (fast hold +0.029 ns)
round 1, before its route      +0.014 ns     +0.160 ns     3 drivers and 2 registers sized for load or
                                                           slew, 2 launch registers to ``sdfrbpq_2``, 3
                                                           leaves sized, 1 hold cell; 41 nets routed
                                                           again, 11 of them clock nets
``5_fix_1``, extracted         +0.007 ns     -0.039 ns     (fast hold -0.016 ns, ``A_DIN[29]``)
round 2, before its route      +0.007 ns     +0.185 ns     1 hold cell; 4 nets routed again
final database, extracted      +0.007 ns     +0.185 ns     fast: setup +2.889 ns, hold +0.033 ns
============================== ============= ============= ==============================================

The launch registers went from -0.122 to +0.014 ns (``interpolated_i[13]``) and from -0.066 to
-0.037 ns (``product_carry[19]`` of the pilot estimator), and the leaves of lane 0's pipeline clock
and of the estimator's product registers did the rest, as in run 012. Four leaves fewer were sized
than in run 016 (three against seven), since the launch registers took most of the gap.

The clock checks on the final database, flow extraction:

.. code-block:: text

   PASS insertion_delay    7796 sinks, 9 scheduled, 0 unclocked, latest 2.628 ns at u_smp_ingress.b_addr[6]_reg/CLK, limit 2.7
   PASS unscheduled_skew   7787 registers from 2.134 to 2.628 ns, skew 0.494, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.134 ns at u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         508 hold cells, 8295 of 1241211 um2, 0.67%, limit 8%
   CLOCK CHECK PASS
   Leaf nets over 1.5: 18; leaf nets whose pin box overlaps a macro: 14
   Worst leaf ratio 1.70 (clknet_4_10__leaf_u_slot_seq.u_buffer.g_entry\[3\].entry_clk); worst trunk ratio 3.65
   FAIL leaf_ratio 18 of 1835 leaf nets over 1.5
   CLOCK NETS FAIL

The 15 worst leaf nets, which the report lists, are leaves of 5 or 6 clock pins in boxes of 32 to
110 um with no macro in the box; their routes are 1.5 to 1.7 times the box. The latest, earliest and
scheduled figures equal run 016's. The fix stage routed 11 clock nets again, those at the three
sized leaves and the four sized registers; the final database has 508 hold cells (run 016: 507).

In shift mode ``clk_smp`` and ``clk_ctl`` arrive 0.040 and 0.030 ns before ``clk_core``
(``final_clocks.rpt``).

Leaf nets over 1.5
------------------

A probe on the final database compared each leaf net's routed length with the rectilinear
spanning tree of its pins. The 18 nets over 1.5 route at 0.90 to 1.14 times their spanning tree,
and the median over all 1,835 leaves is 0.94, so the router takes no detour on them: the spread of
their pins makes the length, their spanning trees being 1.35 to 1.73 times their pin box.

A hand-over of register clock pins between leaves was then tried as a dry run of the fix stage's
first round on the patch database, the first version of the step that run 018 took into the flow
(``runs/018-leaf-handover.rst``): a
clock pin of a leaf routed over 1.45 times its box moves to a leaf whose buffer hangs on the same
parent net or on a net of the same grandparent, where both spanning trees stay within 1.35 times
their box, the receiving leaf keeps at most 8 loads and every other pin of the register has 0.2 ns
of setup and 0.1 ns of hold. It found a move for 11 of the 18 nets, and none for the other 7
(``clknet_leaf_222``, ``_208``, ``_282``, ``_384`` and ``_27`` of the core trees, ``_34`` of lane
0's shadow clock and ``clknet_4_2__leaf`` of the slot buffer's entry 2), so it would not have closed
the check in one run and was not routed. Run 018 adds trades of pins between leaves and a move in
two steps, which cover the 7.

Sign-off, on clean checkouts of commit ``7485a8a`` whose build folder held this run's stages:

============================== ================================================================
Run                            Result
============================== ================================================================
``make release``               SIGNOFF PASS, 30 checks passed, 4 not applicable, in 14 minutes
``make signoff``               SIGNOFF PASS, 30 checks passed, 4 not applicable; own scripts:
                               ``check-clocks``, ``check-floorplan``, ``xcheck``, ``directed``
                               (two listed misses) and ``scan-shift`` pass, ``check-clock-nets``
                               fails (18 leaf nets over 1.5), the bad-input cases fail as they
                               must; exit status 2 after 40 minutes
============================== ================================================================

The sign-off figures: setup +0.007 ns (func, slow), typical +2.096 ns, fast +2.889 ns, shift slow
+3.529 ns; hold +0.033 ns (fast, both modes), typical +0.093 ns, slow +0.185 ns; electrical 19 of 19
items; clock-pin slew 80.0 ps at the typical corner (run 012: 98.9 ps); IR drop 0.068%; DRC 0 and
LVS matched. The flow's extraction read the same setup and hold figures to the ps. The power figure
is 77.1 mW against 73.1 mW in run 012, the clock's share 28.4 mW against 24.4 mW; the trees have
1,835 leaf nets against 1,721. The worst paths of each mode and corner are in
``runs/017-worst-paths.rst``.

The stage times, with other runs on the machine, at 8 threads; the figures of cts to patch equal
run 016's:

======================== ================= ===============================================
Stage                    Time at 8 threads Result
======================== ================= ===============================================
cts                      9 min             +0.023 ns hold, -0.012 ns setup after repair
route                    32 min            no overflow, +0.204 ns setup at global route
eco_1                    18 min            -2.308 ns setup before the round
patch                    12 min            -0.122 ns setup after it
fix, two rounds          20 min            +0.007 ns setup, +0.185 ns hold (slow)
final and gds            2 min
======================== ================= ===============================================

Decision
--------

Run 017 is taken as the block's database. It is the first that meets every target of the clock
trees' acceptance but the leaf ratio, with the sign-off command passing in both ``make release`` and
``make signoff``. The leaf ratio (18 of 1,835 over 1.5, worst 1.70) and the tree latency budget at
placement (2.441 ns against 2.35 ns) stay in ``signoff/pending`` with their causes; the block is not
signed off as a whole while ``check-clock-nets`` fails. Run 018 (``runs/018-leaf-handover.rst``)
followed with the clock-pin hand-over, passed ``check-clock-nets`` and replaced it as the block's
database.
