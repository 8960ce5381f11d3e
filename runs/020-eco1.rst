020 ECO 1 on the routed block
=============================

Run 020 is ECO 1 (``doc/spec.rst`` section 11) made on release 1.1's routed database, and its
database is release 1.2. It is one ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads on a clean
clone of commit ``9f2cbcc``, started on an empty build folder on a 15-core machine: the block from
synthesis to GDS, the ECO's stages on the block's final database, the patched copy's synthesis, the
sign-off command on both databases and every own script on both. A second clone at ``7761913``
(which adds only the recorded figures and the pictures) took a copy of that build folder for
``make release``, the hand-off views and their checks.

Block stages
------------

Every stage of the block took the stamp of run 019 (synth ``57a81d96df05`` to gds
``c2f3605df4e8``), and the block's sign-off figures equal run 019's, so the start database is
release 1.1's. The block took 91.9 minutes from an empty folder.

ECO stages
----------

========== ======= ===========================================================================
Stage      Minutes Result
========== ======= ===========================================================================
eco1-map   0.0     ``flow/eco1_lane.sv`` mapped by Yosys: 59 cells a lane, 32 of them
                   multiplexers
eco1-route 13.6    selects found: lane 0 not load ``_040676_``, keep ``_040698_``; lane 1
                   ``_045595_``, ``_045612_``. 118 cells added, 78 D pins moved;
                   ``repair_design`` added 16 buffers on 3 nets over the fanout limit. Start cells
                   locked, new cells legalized with at most 15.1 um of displacement; 134 cells
                   added and 282 nets routed, then antenna repair
eco1-fix   8.7     on its own extraction: setup +0.072 ns before repair (release 1.1's worst path,
                   lane 0's ``su_step[19]_reg`` into ``u_traj_eval.acc_sum[37]_reg``, through
                   ``fanout21465``); one cell sized (``fanout21465``, ``sg13g2_buf_1`` to
                   ``sg13g2_buf_2``, one site over), one hold buffer; 4 nets routed again, none a
                   clock net
eco1-final 2.3     routed and extracted: setup +0.090 ns, hold +0.031 ns (flow's reports)
eco1-gds   0.2     GDS, ``runs/eco1-layout.png``, ``runs/eco1-cells.png``
========== ======= ===========================================================================

The patched copy's synthesis and design description (``eco1-synth``, ``eco1-design``) took 2.3
minutes. The flow part of ``make signoff`` thus took 119.0 minutes, the block's sign-off run 38.9,
the ECO's 39.3 and the own scripts of both 11.0: 208.1 minutes in all.

.. image:: eco1-cells.png
   :alt: the 135 cells that the ECO added, against the die and its SRAM macros

The added cells sit beside the registers that they feed, in two groups in the west half of the die
(x from 369 to 1,096 um), each holding cells of both lanes, with the select buffers among and
between them.

Sign-off
--------

``signoff run signoff/dcd_slice.toml`` gave ``SIGNOFF PASS dcd_slice: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` and ``signoff run signoff/dcd_slice_eco1.toml`` gave
``SIGNOFF PASS dcd_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``, with
``frozen`` (7 of 7, one placement change allowed by the except) and ``goals`` (7 of 7) passing. Both
recorded their figures in ``runs/signoff.csv``. The own scripts that ``make signoff`` runs passed on
both databases, and their bad-input cases failed as they must.

======================================== ======================== ========================
Figure                                   Release 1.1 (block)      ECO 1
======================================== ======================== ========================
Setup, func slow, typical, fast          +0.0856, +2.4365,        +0.0904, +2.4360,
                                         +3.0985 ns               +3.0982 ns
Setup, shift slow                        +2.5028 ns               +2.5017 ns
Hold, fast (func, shift)                 +0.0305, +0.0305 ns      +0.0305, +0.0306 ns
Hold, typical (func)                     +0.0778 ns               +0.0762 ns
Worst setup path                         ``su_step[19]_reg`` to   ``queue_count_q[0]_reg``
                                         ``acc_sum[37]_reg``      to the farrow's
                                                                  ``linear1_q[13]_reg``
Cells added, removed, resized, moved     (start)                  135, 0, 1, 1 (goals 160,
                                                                  0, 20)
Nets rerouted                            (start)                  389 (goal 400)
Placed cells                             72,402                   72,539
Cell area                                1,226,139 um2            1,227,910 um2
Wire length                              3,843,491 um             3,856,601 um
Power, workload                          76.04 mW                 76.06 mW
Static IR drop, worst rail               0.91 mV                  0.88 mV
synth_cells (``files.synth``)            126,064                  125,528
Equivalence, RTL comparison              pass                     pass; 251 of 27,771
                                                                  points on random cycles
Throughput                               196.92 Ms/s              196.92 Ms/s
Mutants caught, all and control          28 of 30, 19 of 20       28 of 30, 19 of 20
Line and branch coverage                 99.04%, 98.17%           99.05%, 98.18%
latest clk_core sink, skew               2.423 ns, 0.392 ns       2.424 ns, 0.393 ns
Scheduled latency error, hold cells      -0.064 ns, 535 (0.71%)   -0.064 ns, 536 (0.71%)
Clock leaf nets over 1.5                 0 of 1,814               0 of 1,814
Scan shift, final netlist                8 chains, 1,554 shifts   8 chains, 1,554 shifts
DRC, LVS                                 clean, matched           clean, matched
======================================== ======================== ========================

The nets rerouted (389) are the 282 that the route step routed, the 4 of the fix round and the nets
whose fill neighbours and antenna diodes changed, as the sign-off command counts them against the
start database. The worst paths of each mode and corner are in ``runs/020-worst-paths.rst``
(``make path-excerpts RUN=020 PATHS_FROM=build/signoff_eco1``).

The ECO's directed test (``make eco-directed`` on the patched copy) gave at most 26 cycles in the
eight step cases, 26 for the steps falling from 0.52 into the hold and 24 for the step rising from
1.45; the contended write-back at step 0.76 still counts 27 and is the one listed miss (R26). The
released RTL's ``make directed`` in the same run still lists both misses (R26 and R27).

.. image:: eco1-layout.png
   :alt: layout of the ECO's database
   :width: 480

Release and views
-----------------

On the second clone, ``make release`` ran both configurations with the release bars in 27.5
minutes: ``SIGNOFF PASS dcd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(14.3 minutes) and ``SIGNOFF PASS dcd_slice_eco1: 31 passed; not applicable: rebuilt, levels,
faults`` (13.2 minutes), ``record`` passing on both against the figures of this run. ``make
eco1-views`` (15 minutes) wrote the ECO's hand-off views and passed ``check-timing-model`` (225
ports, 214 compared in func and 220 in shift, worst difference 22 ps, limit 50) and
``check-lef-gds`` (227 pins). The ECO's LEF equals release 1.1's byte for byte (``make views`` on
the block in the same build folder). Of the 850 table values in each of the eight Liberty views,
none differs from release 1.1's by more than 6.4 ps (``scan_out[2]``, shift slow).
