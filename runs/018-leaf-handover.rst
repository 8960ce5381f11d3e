018 Clock pins handed between leaves
====================================

Run 018 is the block's database. It is run 017 (``runs/017-fix-rounds.rst``) with a hand-over of
register clock pins between leaf nets in the fix stage's first round, on the flow of commit
``3188273``. It took the stamps of run 017 up to the patch stage and ran the fix, final and GDS
stages at 8 threads.

Cause and change
----------------

On run 017's final database 18 of 1,835 leaf nets routed over 1.5 times their pins' box (worst
1.70). A probe compared each leaf's routed length with the rectilinear spanning tree of its pins:
the 18 route at 0.90 to 1.14 times their spanning tree and the median over all leaves is 0.94, so
the router takes no detour on them. Their pins are spread so that the spanning tree alone is 1.35 to
1.73 times the box. The remedy regroups pins. It needs no new buffer, for which the leaf split of
review row R36 found no free load above half the leaves it flagged.

In its first round the fix stage now takes each leaf routed over 1.45 times its box and hands one
register clock pin to a leaf whose buffer hangs on the same parent net or on a net of the same
grandparent buffer, so the register keeps its gating domain and its depth in the tree:

- a move is taken where the spanning tree of both nets is then at most 1.35 times their box, the
  pin lies within 120 um of the receiving buffer, the receiving leaf keeps at most 8 loads, and
  every other pin of the register has 0.2 ns of setup and 0.1 ns of hold (both nets' extraction is
  stale until the second round);
- where no move qualifies, a pin of each net trades places under the same bars;
- where neither does, a first move within 240 um that takes the leaf's spanning tree 0.08 nearer
  may be followed by a second.

A dry run of a first version with single moves only, on run 017's patch database, found a move
for 11 of the 18 nets. A trial of the whole fix stage with the trades and the two-step move added
left no leaf over 1.5 (worst 1.48) and setup, hold and ``check-clocks`` as in run 017. The flow's
version differs from the trial's in finding the receiving leaves again before each move, so that
none passes 8 loads, and in the order in which it tries them.

Results
-------

The first round found 36 leaves routed over 1.45 times their box and changed each: 24 gave one pin
to a neighbouring leaf, one gave two, and 11 traded a pin with a neighbour. No leaf was left without
a move, but ``clknet_leaf_282_core_clk_regs`` found no second move after its first and kept a
spanning tree of 1.42 (it routed under 1.5). With the register sizing and leaf sizing of run 017, round 1 routed 112 nets again, 82 of
them clock nets; round 2 added one hold cell at the Doppler table's ``A_DIN[29]`` and routed 4 nets.

============================== ============= ============= ==============================================
Point, flow extraction, slow   Setup WNS     Hold WNS      Changes
============================== ============= ============= ==============================================
``5_patch``, extracted         -0.122 ns     +0.184 ns     (run 017's patch stage)
round 1, before its route      +0.014 ns     +0.160 ns     37 hand-overs on 36 leaves, sizing as in run
                                                           017, 1 hold cell
``5_fix_1``, extracted         +0.007 ns     -0.038 ns     (fast hold -0.016 ns, ``A_DIN[29]``)
final database, extracted      +0.007 ns     +0.185 ns     fast: setup +2.888 ns, hold +0.033 ns
============================== ============= ============= ==============================================

The clock checks on the final database, flow extraction:

.. code-block:: text

   PASS insertion_delay    7796 sinks, 9 scheduled, 0 unclocked, latest 2.628 ns at u_smp_ingress.b_addr[6]_reg/CLK, limit 2.7
   PASS unscheduled_skew   7787 registers from 2.134 to 2.628 ns, skew 0.494, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.134 ns at u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         508 hold cells, 8295 of 1241211 um2, 0.67%, limit 8%
   CLOCK CHECK PASS
   Leaf nets over 1.5: 0; leaf nets whose pin box overlaps a macro: 14
   Worst leaf ratio 1.48 (clknet_4_14__leaf_u_dec_out.skid_clk); worst trunk ratio 3.65
   Routed clock wire 346593 um, leaf 188875 um
   PASS leaf_ratio 0 of 1835 leaf nets over 1.5
   CLOCK NETS PASS

After the hand-over, round 1 read the patch stage's extraction again, which puts the 48 moved pins
on their old nets (768 STA-1651 warnings): its repairs timed them without wire on the receiving
nets, and round 2 repaired on the new routes. The review of this step (design review rows R40 to
R47) lists this and the other open points.

The routed clock wire grew by 2,217 um (0.6%) against run 017. The latest, earliest and scheduled
clock figures and the shift-mode arrivals (``clk_smp`` and ``clk_ctl`` 0.040 and 0.030 ns before
``clk_core``) are those of run 017. The fix stage took 20 minutes and the final and GDS stages 2.

Sign-off
--------

On clean checkouts of commit ``396a533`` whose build folder held this run's stages:

============================== ================================================================
Run                            Result
============================== ================================================================
``make release``               SIGNOFF PASS, 30 checks passed, 4 not applicable, in 15 minutes
``make signoff``               SIGNOFF PASS, 30 checks passed, 4 not applicable; own scripts:
                               ``check-clocks``, ``check-clock-nets``, ``check-floorplan``,
                               ``xcheck``, ``directed`` (two listed misses reported) and
                               ``scan-shift`` pass, the bad-input cases fail as they must; exit
                               status 0 after 39 minutes
============================== ================================================================

The sign-off figures: setup +0.007 ns (func, slow), typical +2.096 ns, fast +2.888 ns, shift slow
+3.528 ns; hold +0.033 ns (fast, both modes), typical +0.093 ns, slow +0.185 ns; electrical 19 of 19
items; clock-pin slew 97.9 ps at the typical corner (run 017: 80.0 ps; the handed pins lengthen a
few leaves); IR drop 0.068%; power 77.2 mW; DRC 0 and LVS matched. The flow's extraction read the
same setup and hold figures to the ps. The worst paths of each mode and corner are in
``runs/018-worst-paths.rst``. CI (``.ci/run`` on a clean clone with an empty HOME) passed on
``396a533`` in 15 minutes.

Decision
--------

Run 018 is taken as the block's database. ``make signoff`` passes with every own script, so the
clock-tree acceptance is met in full but for the tree latency budget at placement (2.441 ns against
2.35 ns), which stays in ``signoff/pending`` with the contended predict-correct latency (review row
R26).
