014 Late branches brought forward
=================================

Runs 014 and 015 are the third form of the clock trees, as trials on side branches of the flow that
did not land. Both take the synthesis, floorplan and placement stamps of run 012 and rebuild the
trees and everything after them at 8 threads. The flow of run 016 (``runs/016-trunk-wire-values.rst``),
which holds the changes of runs 014 and 015 and the fixes made after them, is kept as a patch
against commit ``12dcfde`` in ``runs/014-trial-flow.diff``.

Cause
-----

On the placement of run 012 the latest ``clk_core`` register (2.872 ns) sat below an upper cluster
of the register tree that spans 321 x 404 um, under seven delay buffers at the root with which the
builder balances the ungated registers against its own estimate of the gated branches. All but 97
of the 7,787 registers came by 2.70 ns. The latest gated register (2.701 ns) also passed four delay
buffers, so the builder's balance, not the length of the tree, set the insertion delay.

.. code-block:: text

   sg13g2_buf_16   clkbuf_4_12_0_core_clk_regs        2.259 d 0.210  fo 4  box 198x261
   sg13g2_buf_16   clkbuf_6_48__f_core_clk_regs       2.559 d 0.300  fo 6  box 321x404
   sg13g2_buf_16   clkbuf_leaf_248_core_clk_regs      2.872 d 0.313  fo 3

Change
------

Run 014 (commit ``d1f9b47``) adds a step after the trees are built. The target is the mean register
latency plus 0.07 ns. For each register later than the target, the highest buffer or clock gate
above it whose registers lie no more than 0.15 ns under the target has its input moved to a trunk
net of the same gating domain that is reached earlier, within 400 um. A move is kept where its
registers come earlier and stay within 0.5 ns of the target. The run also takes the two changes of
run 013: leaves of 6 clock pins, and the scheduled macro buffer at the macro's pins where a macro
keep-out lies between the halfway point and the pins. On the tree of run 012 alone the step took the
latest register from 2.872 to 2.637 ns with 21 moves.

Run 015 (commit ``bdef543``) adds the fixes of a review of run 014's tree stage (``doc/design_review.rst``
section 4). A move may gain at most 50 ps more than it needs and keeps its registers within 0.5 ns of
the latest register, the domain's root net takes no move, and moves onto the clock path of a register
that a round made the latest go back. A scheduled buffer that stands at its macro's pins more than
400 um from its net's driver gets a second buffer next to the driver, which takes the wire off the
trunk net.

A third branch split leaves whose spanning tree exceeds 1.4 times their pin box (commit ``774c7b0``).
It found a free load for 121 of 243 such leaves only, and was stopped at the tree stage after the
review (row R36).

Results
-------

The tree stage, on placement parasitics at the slow corner, after timing repair:

========================================= ================= ================= =================
Figure                                    Run 012           Run 014           Run 015
========================================= ================= ================= =================
Latest clk_core register, before the step 2.872 ns          2.815 ns          2.815 ns
Latest after the step                     (no step)         2.603 ns          2.616 ns
Latest after the schedule and repair      2.841 ns          2.662 ns          2.648 ns
Earliest after repair                     2.246 ns          2.207 ns          2.249 ns
Worst schedule error                      +0.077 ns         -0.071 ns         +0.053 ns
Setup WNS after repair                    +0.005 ns         +0.035 ns         -0.001 ns
========================================= ================= ================= =================

The levels of the latest registers in run 014 (``cts_trees.rpt``):

.. code-block:: text

   clock    kind     pin_mux   trunk    gate   gated    leaf   total stages  register
   clk_core ungated    0.597   1.855   0.000   0.000   0.114   2.565     15  g_lane\[0\].u_corr_lane.u_window.u_sram.a_din\[13\]_reg/CLK
   clk_core gated      0.597   1.061   0.227   0.573   0.204   2.662     13  g_lane\[0\].u_corr_lane.u_rotator.i_part2_q\[21\]_reg/CLK

Routed and extracted, the trees did not keep their shape. The final database of run 014, on the
flow's extraction:

.. code-block:: text

   PASS insertion_delay    7796 sinks, 9 scheduled, 0 unclocked, latest 2.682 ns at u_smp_ingress.b_addr[6]_reg/CLK, limit 2.7
   FAIL unscheduled_skew   7787 registers from 2.061 to 2.682 ns, skew 0.621, limit 0.6
   FAIL schedule_error     9 scheduled pins, worst error -0.192 ns at u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         813 hold cells, 13276 of 1246213 um2, 1.07%, limit 8%
   FAIL leaf_ratio 23 of 1835 leaf nets over 1.5

The worst leaf is at 1.69 (``clknet_leaf_298_core_clk_regs``). Setup ended at -0.000 ns (slow, at
``g_lane[0].u_corr_lane.interpolated_i[13]_reg``) and hold at +0.045 ns (fast). The flow's report
also lists two ECO drivers at a fanout of 12 against 8. The sign-off command was not run on it.

Run 015 came out better on the clocks and worse on setup. Before its ECO round the latest register
was at 2.747 ns (run 014: 2.657 ns), but the patch stage, which routes every clock net again on the
default rule, brought it to:

.. code-block:: text

   PASS insertion_delay    7796 sinks, 9 scheduled, 0 unclocked, latest 2.638 ns at g_lane[0].u_corr_lane.in_ch0[12]_reg/CLK, limit 2.7
   PASS unscheduled_skew   7787 registers from 2.106 to 2.638 ns, skew 0.532, limit 0.6
   FAIL schedule_error     9 scheduled pins, worst error -0.154 ns at u_slot_seq.u_port.u_plan_mem.u_mem/A_CLK, limit 0.15
   PASS hold_share         781 hold cells, 12753 of 1245651 um2, 1.02%, limit 8%
   FAIL leaf_ratio 23 of 1835 leaf nets over 1.5

Its worst leaf is at 1.66. Setup ended at -0.126 ns (TNS -1.888 ns) on 11 ripple-carry captures of
lane 0's pilot estimator (``product_sum``, ``product_carry``), which the fix stage's capture leaf
sizing could not reach, and hold at +0.051 ns (fast).

Long trunk wires
----------------

The early side of run 014 is set by two long trunk wires, which the tree stage times three to four
times slower than they route. The plan macro's buffer, at the macro's pins, hangs from a trunk net
1.3 mm away, and the slot sequencer's SRAM capture gate stands 1 mm from its driver:

========================================= =================== ===================
Input wire delay                          Placement estimate  Routed, extracted
========================================= =================== ===================
``schedule_plan_0`` (plan macro)          0.239 ns            0.055 ns
``u_slot_seq.u_port.u_capture_gate``      0.162 ns            0.053 ns
========================================= =================== ===================

The flow's clock wire values (2.2 ohm and 0.15 fF a micron) are fitted to routed leaf nets, which
lie on Metal2 and Metal3 and are short, so vias weigh in their resistance. A long trunk net is routed
on Metal4 and Metal5, and its routed delay grows about in proportion to its length, not with its
square as the estimate does. The schedule and the late-branch step, both set on the estimate, put
the plan macro 0.19 ns early and the 32 capture registers 0.62 ns before the latest register. The
wire delay from driver to load of all 10,676 loads of ``clk_core`` clock nets that kept their names
compares as below, on the tree stage's database with the placement estimate and on the final
database with the flow's extraction (mean over the loads in each range of Manhattan distance from
the driver, slow corner).

============== =========== ======= ================== ================ =====
Net            Length (um) Pins    Estimate (ns)      Routed (ns)      Ratio
============== =========== ======= ================== ================ =====
leaf           under 100   8,073   0.001              0.002            0.82
leaf           100 to 200  253     0.010              0.006            1.56
leaf           200 to 400  61      0.030              0.013            2.22
trunk          under 100   1,450   0.005              0.010            0.49
trunk          100 to 200  546     0.020              0.021            0.96
trunk          200 to 400  260     0.042              0.028            1.48
trunk          400 to 800  29      0.073              0.044            1.66
trunk          over 800    2       0.200              0.054            3.72
============== =========== ======= ================== ================ =====

The next tree must time its clock nets with values that follow the routed delay by length, or on
global routes, before it sets the schedule and moves branches.

A trial in the fix stage of run 014 sized the plan macro's buffer and the capture leaves and their
parent to bring them later. It moved the plan macro from -0.192 to -0.186 ns and made the skew worse
(0.631 ns), because a smaller leaf lightens the net above it, and it was not kept.

Decision
--------

Neither run is taken. Run 014 meets the insertion limit and cuts the leaf nets over 1.5 from 43 to
23 (worst 4.23 to 1.69), but misses the skew limit, which run 012 meets, and the schedule error by
more than run 012, and its setup and fanout are not closed. Run 015 meets insertion (2.638 ns) and
skew (0.532 ns), misses the plan macro's schedule by 4 ps and the leaf ratio, and misses setup by
0.126 ns. The block stays at run 012. The three forms of the trees (runs 009 to 012, run 013, runs
014 and 015) each miss at least one clock target, and the misses stay in ``signoff/pending`` with
their best figures.

Run 014 took 1 h 58 min of flow from the tree stage (cts 7 min, route 42 min, eco_1 35 min, patch
19 min, fix 12 min, final and gds 3 min), with run 015 running beside it.
