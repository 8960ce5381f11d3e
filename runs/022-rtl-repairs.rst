022 RTL repairs
===============

Run 022 builds release 1.3: the block from synthesis to GDS on RTL that takes ECO 1's step hold
into ``rtl/`` and repairs five faults found by tests at the ports (``doc/spec.rst`` section 10,
``doc/design_review.rst`` rows R78 to R85). The flow, constraints and settings are run 021's
except where named below.

1. RTL and tests
----------------

``make repairs`` runs one port-level test for each fault on ``rtl/`` and on an unmended form, which
a sed script in ``tests/cases/`` makes from the repaired file. On the repaired RTL every test passes,
and every unmended form fails with its fault's message. The lines below are from the run on the
final RTL (commit ``5b3cc40``).

.. code-block:: text

   ctl_ready: 1205 reads taken, 1023 answered, 182 lost in the flush of the 1000 ns before a reset (earliest 453.0 ns before)
   ctl_ready: 0 words taken while the core was in reset, 0 of those reads unanswered; 0 owed reads lost
   ctl_ready: ctl_in_ready rises 7 to 8 clk_ctl cycles after rst_core_n rises (bound 10)
   ctl_ready: ctl_in_ready rises 10 to 11 clk_ctl cycles after rst_ctl_n rises (bound 12)
   lane_pick: 3 lanes, terminals 36 and 409 in slots of 406 at 300, 706, 1112 and 1518, 4 frames
   lane_pick: 32 slots, 32 reports
   plan_tear: 160 tries, 54 kept the old entry, 106 took the new one, 0 torn
   pilot_symbol: terminal 2 reported WRITTEN, df -8880, dr -914      (B after the cut burst M)
   pilot_symbol: terminal 4 reported WRITTEN, df -8880, dr -914      (B' after a well-formed burst)
   last_pilot: PILOT_OFFSET 40, PILOT_SPACING 64, PILOT_COUNT 1: WRITTEN, latency checks 1
   REPAIRS PASS

The unmended forms give, among others:

.. code-block:: text

   ERROR at 2443.7 ns: ctl_in took a word (2000002f) 20.0 ns after rst_core_n fell, while the core was in reset
   ERROR at 206147.3 ns: hop: slot of terminal 36 at start 1518 of frame 3 reported BROKEN
   ERROR at 39043.7 ns: PLAN_WRITE to 502 cut 38.8 ns after its last word reads 35d8196b 5c32f5b8, neither the old 58a8cdb1 5c32f5b8 nor the new 35d8196b 2e0c535c
   ERROR at 49765.7 ns: burst B with PILOT_COUNT 4 after the misfit burst: df -8880 dr -24236; after a well-formed burst: df -8880 dr -914
   ERROR: rtl/corr_lane.sv:851: corr_lane 0: 101 cycles from the last pilot read to the write-back

The plan write was first repaired by letting the second access follow the first whatever the memory
enable, with the access state cleared by the domain reset, and before that by a look-ahead on the
core reset synchronizer's first stage. The first fed logic from a synchronizer's first stage, which
the sign-off's crossing rules forbid; the second left a race on the reset edge that timing analysis
does not trace (R84). The access state now clears with the memory enable. The bench (18 runs,
196.92 Ms/s), coverage (99.05% of lines, 98.20% of branches), mutants (28 of 30, 19 of 20 control),
``make xcheck`` and ``make directed`` pass on the final RTL, with the same three surviving mutants
as release 1.2. The sign-off's crossing check passed on the placed netlist of this run with the
reset crossing's new entries (R83).

2. Build
--------

Build A ran ``make gds`` at 8 threads on a clean clone of ``5b3cc40`` on a 15-core machine, beside
CI and the simulations of the repairs. Its build folder held only stages of earlier commits, so
every stage ran afresh. Synthesis gives 128,357 cells
(``synth_cells``, 126,064 in run 021), and the floorplan, which sizes the core from the synthesized
cell area, makes the die 2378.88 x 1602.72 um (3,812,679 um2, within the outline goal of 3,745,000
to 3,820,000 um2). The pin placer then orders the pins by the new wiring, so pins and bus order
differ from release 1.2.

===================== ======= ==================================================================
Stage                 Minutes Result
===================== ======= ==================================================================
synth to place        7       placement with setup repair: -0.056 ns (flow's report, slow)
cts                   10      latest register 2.427 ns on placement parasitics (budget 2.35,
                              listed); 94 leaf buffers moved to their sinks, 3 far buffers across
                              a macro, 10 leaves left across one
route                 37      no overflow after global route; setup +0.479 ns there
eco_1                 20      -2.698 ns on the extraction before the round, as in runs 016 to 021
patch                 15      every clock net routed again
fix                   24      two rounds: setup +0.059 ns after round 1, hold +0.030 ns fast
final, gds            2       routed and extracted: setup +0.093 ns, hold +0.030 ns
===================== ======= ==================================================================

Build A signed off (SIGNOFF PASS, 29 passed, with the goals), and every own script passed but
``check-clock-nets``:

.. code-block:: text

   FAIL leaf_ratio 1 of 1818 leaf nets over 1.5
   Worst leaf ratio 1.53 (clknet_4_3__leaf_u_slot_seq.u_buffer.g_entry\[3\].entry_clk)

The slot buffer's entry leaves (``g_entry[0]`` to ``g_entry[3]``) each have registers on both sides
of an SRAM. After the patch stage three of them routed round the macro at 1.29 to 1.53 times their
box and one over it at 1.30. The fix stage's hand-over acts only on leaves whose pins spread wider
than 1.35 times their box, so it left these alone. A first change handed over the pins of leaves
across a macro from 1.45 times their box (trial T1, the fix stage alone on a copy of build A's
patch stage): it cleared ``g_entry[3]`` and ``g_entry[2]``, but the second round's routes then took
``g_entry[0]`` round the macro at 1.57. From 1.2 times the box (build B, ``a89054d``) the fix stage
moved one register each of ``g_entry[0]``, ``[2]`` and ``[3]`` to a sibling leaf off the macro and
found no move for ``g_entry[1]`` (1.29):

.. code-block:: text

   [INFO FLW-0131] clknet_4_3__leaf_u_slot_seq.u_buffer.g_entry\[3\].entry_clk routed at 1.53 of its box across a macro: u_slot_seq.u_buffer.entries\[342\]_reg to clknet_4_8__leaf_u_slot_seq.u_buffer.g_entry\[3\].entry_clk, 0 um2 of its box left over macros.
   [INFO FLW-0130] clknet_4_6__leaf_u_slot_seq.u_buffer.g_entry\[1\].entry_clk routed at 1.29 of its box across a macro: no pin to hand over.

Build B is a clean clone of ``a89054d`` that took build A's folder up to the patch stage, whose
stamps it shares, and ran the fix, final and gds stages again (24 minutes for the fix stage beside
build A's sign-off). Its block is release 1.3. The fix stage of ``flow/fix.tcl`` as later written
with the flow's own box helpers (``macro_boxes``, ``points_box``) ran again on build B's patch
database and gave the same fix and final databases, DEF and netlist byte for byte; its
extractions differ only in their dates.

3. Sign-off
-----------

Build B ran ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29 checks passed (not applicable
frozen, rebuilt, levels, faults and record), the power goals met, and every own script passed
(``check-clocks``, ``check-clock-nets``, ``check-floorplan``, ``xcheck``, ``directed``,
``repairs``, scan shift on the final netlist, and the bad cases of the clock checks).
``runs/signoff.csv`` was recorded from it (51 minutes). ``make release`` on the same checkout and
build folder then gave SIGNOFF PASS with 30 passed, ``record`` among them (15 minutes). The hand-off
views were written one corner a session and checked (``check-timing-model`` worst difference 23 ps,
``check-lef-gds`` 227 of 227 pins).

.. code-block:: text

   SIGNOFF PASS dcd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS insertion_delay    7794 sinks, 9 scheduled, 0 unclocked, latest 2.401 ns at g_lane[0].u_corr_lane.shadow_step_q[4]_reg/CLK, limit 2.7
   PASS unscheduled_skew   7785 registers from 1.871 to 2.401 ns, skew 0.529, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.137 ns at g_lane\[1\].u_corr_lane.u_window.u_sram.u_mem/A_CLK, limit 0.15
   PASS hold_share         483 hold cells, 7887 of 1172044 um2, 0.67%, limit 8%
   PASS leaf_ratio 0 of 1818 leaf nets over 1.5

The worst setup path runs through lane 0's pilot estimator multiplier, from ``angle_sum[6]_reg``
into ``product_sum[14]_reg`` (``runs/022-worst-paths.rst``). The correlator adders behind the
repaired pilot symbol (R85) are not among the worst paths of any corner.

4. Before and after
-------------------

The figures of release 1.2 (run 020) and run 021 (the previous flow on release 1.1's RTL) are
listed beside release 1.3's.

====================================== ================ ================ ================
Figure                                 Release 1.2      Run 021          Run 022
====================================== ================ ================ ================
Cells at synthesis                     125,528          126,064          128,357
Die                                    2373.12 x        2373.12 x        2378.88 x
                                       1598.94 um       1598.94 um       1602.72 um
Cell area                              1,227,910 um2    1,160,898 um2    1,172,044 um2
Setup, func slow                       +0.090 ns        +0.082 ns        +0.094 ns
Hold, fast                             +0.031 ns        +0.035 ns        +0.031 ns
Latest clk_core sink                   2.424 ns         2.507 ns         2.401 ns
Unscheduled skew                       0.393 ns         0.555 ns         0.529 ns
Schedule error, worst                  -0.064 ns        +0.124 ns        -0.137 ns
Clock leaf nets over 1.5               0 of 1,814       4 of 1,815       0 of 1,818
Clock-pin slew, typical                63.6 ps          79.1 ps          79.4 ps
Power, workload (clock network)        76.1 (27.9) mW   62.7 (14.6) mW   62.9 (14.4) mW
Static IR drop, worst rail             0.88 mV          0.65 mV          0.80 mV
Tree latency at placement              2.372 ns         2.479 ns         2.427 ns
====================================== ================ ================ ================

5. Not done
-----------

The block was built once, so ``make compare-builds`` was not run on it; build A and build B share
their stages up to the patch stage by stamp, not by a second build. The fix stage's new hand-over
was tried on this block only. The tables of the integration notes that name run 019 (port register
spread, IR drop by rail, the timing model's budget corrections and the hold at the SRAM inputs)
were not made again. Review row R85 (the context load ahead of the correlator's adders) is open,
and the receiving leaf's arrival in the hand-over across macros is not checked (R86).
