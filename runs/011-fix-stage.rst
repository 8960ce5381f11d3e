011 Fix stage on the patched block
==================================

Run 011 adds one stage, ``fix``, between the patch stage and the final database (``flow/fix.tcl``,
commit ``4e963c3``). Synthesis to the patch stage are run 010's, reused through their
content-hashed stamps. Run 010 had left 5 setup endpoints at -0.045 ns in mode func at the slow
corner and the Doppler table's ``A_ADDR[0]`` at 0.726 ns against its 0.595 ns slew limit, both
made by the patch stage's own reroute of every clock net.

Cause
-----

The failing endpoints end ripple carries of about 40 levels in the lane 1 pilot estimator and the
trajectory evaluator. Their two-input cells are already at ``_2``, the largest drive the library
has, so sizing gains little. The capture registers sit on gated trees whose last buffer is 0.25 ns
earlier than the launch register's (2.228 against 2.476 ns in ``est_wb_doppler[58]``'s path), and
the patch stage's clock reroute settled that skew after its own setup repair had run.
``A_ADDR[0]`` is driven by a ``buf_1`` from the port logic 300 um away, and its net grew in the
same reroute.

Trials
------

Both trials start from run 010's ``5_patch`` and its extraction.

================================================ ==================== ====================
Figure (slow corner, flow extraction)            Trial 1 (``3d15717``) Trial 2 (``4e963c3``)
================================================ ==================== ====================
Data-path moves                                  4 sizes, 11 pin swaps 4 sizes
Clock leaf buffers sized down                    none                 2 (``buf_16`` to ``buf_2``)
Setup WNS after repair, before routing           +0.046 ns            +0.019 ns
Setup WNS routed and extracted                   -0.073 ns            +0.023 ns
Hold WNS routed and extracted (fast)             +0.031 ns            +0.031 ns
Nets routed again                                36                   22, 6 of them clock nets
================================================ ==================== ====================

In trial 1 the pin swaps gave their nets new pins, for which the extraction holds no wire, so the
repair timed them without wire and read 0.12 ns too well. Trial 2 sizes data-path cells only, whose
nets keep their extracted wire, and then sizes down the leaf buffer of each capture register left.
A size is kept only if the endpoints gain, no other setup or hold path loses and the leaf's clock
pins stay under 0.13 ns at the slow corner:

.. code-block:: text

   [INFO FLW-0102] wire22717 sized to sg13g2_buf_2.
   [INFO FLW-0104] clkbuf_3_0__f_g_lane\[1\].u_corr_lane.u_pilot_est.est_f_clk sg13g2_buf_16 to sg13g2_buf_2, 2 endpoints at 0.040 ns.
   [INFO FLW-0104] clkbuf_4_4__f_u_traj_eval.u_mult.acc_clk sg13g2_buf_16 to sg13g2_buf_2, 1 endpoints at 0.019 ns.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0101] 22 changed nets to route again, 6 of them clock nets.

The leaf nets' clock pins read 0.121 ns and 0.092 ns at the slow corner. The global router tracks
the edits (``global_route -start_incremental``), which also keeps the resizer's first resize on a
routed database from crashing in the router's change callback. Detailed routing of the changed nets
converged to no violation in four passes (84, 11, 15, 0), with no connectivity error, and no
antenna repair was needed. The recipe fails on a connectivity break that the router reports; the
guard was seen to fail once, by hand, on a log with such a line planted (not a CI case). The stage took 10 minutes with its extraction, and
the final database and GDS 3 minutes more, at 8 threads.

Final database
--------------

========================================= ================= =================
Figure (final database, flow extraction)  Run 010           Run 011
========================================= ================= =================
Setup WNS, TNS (slow)                     -0.045, -0.149 ns +0.023, 0 ns
Hold WNS (slow, fast)                     +0.177, +0.028 ns +0.192, +0.031 ns
clk_core latency, min to max (slow)       2.126 to 2.544 ns 2.126 to 2.544 ns
Slew and capacitance misses               2                 none
========================================= ================= =================

The flow's fanout report still lists one of the patch stage's fanout buffers at 10 loads, two of
them antenna diodes; sign-off does not count diodes against the limit of 8.

Sign-off
--------

Two clean checkouts of ``db38284``, whose build folders held this run's stages, ran the sign-off at
the same time. ``signoff run signoff/dcd_slice.toml --release`` (``make release``) took 19.7 minutes
and ``make signoff`` 58.8 minutes, sharing the machine with each other and with a flow run:

.. code-block:: text

   SIGNOFF PASS dcd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_msps=196.92 synth_cells=1.2614e+05 die_area_um2=3.8006e+06 core_area_um2=3.6911e+06
   cell_area_um2=1.2349e+06 wire_length_um=3.8595e+06 power_mw=73.106 period_ns=8.333
   setup_slack_ns=0.023149 hold_slack_ns=0.031138

Both runs gave this verdict. Setup is met at +0.023 ns (func, slow), +2.041 ns (typical) and
+2.860 ns (fast), and in shift at +2.054 ns; hold at +0.031 ns (fast, both modes), +0.089 ns
(typical) and +0.192 ns (slow). The worst clock-pin slew at the typical corner is 75.8 ps, up from
60.6 ps, at ``g_lane[1].u_corr_lane.est_wb_doppler[63]_reg`` of the pilot estimator's gated tree. The flow's extraction and the sign-off agree to the ps on
both slacks. The figures were then recorded (``--only slack,size,placement,record --record``).

The own scripts of ``make signoff``:

================== ======================================================================== =====
Script             Result                                                                   State
================== ======================================================================== =====
check-clocks       latest clk_core sink 2.544 ns (limit 2.7), skew 0.418 ns (0.6), schedule  pass
                   error 0.103 ns (0.15), 941 hold cells, 1.24% of cell area (8%)
check-clock-nets   50 of 1,702 leaf nets over 1.5, worst 3.44                               fail
check-floorplan    every item                                                               pass
xcheck             476 samples, no control output unknown                                   pass
directed           torn read, bound at constant steps; the falling-step miss reported       pass
scan-shift         8 chains, 8,472 registers, final netlist                                  pass
================== ======================================================================== =====

``make signoff`` therefore exits with an error, on ``check-clock-nets`` alone. Its bad-input cases
(``check-clocks-bad``, ``check-clock-nets-bad``) failed as they must.

Views
-----

``make views VIEWS_SOURCE=`` on the same checkout wrote the views from the final database in 13
minutes. The timing models agree with the flat block within 23 ps at every compared port (214 of
225 ports in func at the slow, typical and fast corners, 220 in shift at the slow corner), and the
LEF abstract matches the GDS. The damaged model and the moved pin failed as they must.

Comment change
--------------

Commit ``5cf4997`` changes only comments in ``flow/fix.tcl``, which changes the fix stage's hash. The
fix, final and gds stages were run again on run 011's patched block (12 minutes). The final DEF and
netlist are equal byte for byte to those that release 1.0 signed off, ``strmcmp`` finds the GDS
equal, and the final timing report is unchanged, so the sign-off of run 011 stands for the flow of
later commits as well.
