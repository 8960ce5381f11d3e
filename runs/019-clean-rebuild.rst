019 Rebuilds from empty build folders
=====================================

Run 019 is the block's database and release 1.1. It is the flow of commit ``3a5958d`` (whose flow
files are those of ``0d4df29``) built twice side by side from empty build folders on clean clones,
builds A and B, at 8 threads each on one 15-core machine. Build A ran ``make signoff
SIGNOFF_FLAGS=--record`` and build B ``make gds``, then the views, their checks and ``make release``.

Cause
-----

A rebuild of commit ``c25d700`` from an empty build folder ran every stage with run 018's stamps
and still ended on another database: sign-off setup +0.0126 ns against run 018's +0.0070 ns, 8,824
excepted endpoints against 8,826, and the plan memory's clock 0.151 ns early against the 150 ps
limit of ``check-clocks``. The stages were compared here with run 018's build (``make
compare-builds``) on a second rebuild of ``c25d700``:

===================== ===========================================================================
Stage output          Rebuild of ``c25d700`` against run 018
===================== ===========================================================================
``1_synth.v``         differs in 8,592 lines, equal when sorted: the buffers that ``insbuf`` adds
                      carry the same nets under other instance names
``2_floorplan.v``     equal (the floorplan removes those buffers), the database equal as DEF
``4_place.odb``       six registers of ``u_ctl_link.u_outbuf`` mirrored the other way
``4_cts.odb``         equal as DEF
``5_1_grt.odb``       equal as DEF, but its global-route guides differ
``5_2_fill.odb``      differs as DEF after antenna repair and legalization, and so does every
                      later stage
===================== ===========================================================================

Two more syntheses of ``c25d700`` gave two more netlists, each differing from the others only in
that pairing. Synthesis with ``YOSYS_MAX_THREADS=1``, with ``read_slang -j 1`` or with address
randomization off (``setarch -R``) still differed. Design dumps of two syntheses were equal up to
the flattened design's ``opt -purge`` and differed in object order after ``splitnets``, which
creates the single-bit wires in the order of a map keyed by wire addresses. The order then reaches
the netlist and, through the database's object order, the antenna repair and the legalizer.

The route stage itself repeats: from run 018's own tree-stage database it gave run 018's route DEF.

Change
------

``flow/synth.tcl`` sorts the design's objects by name after each ``splitnets``. Five syntheses of
the new flow gave one netlist. The order change also changes what ABC maps: the sign-off figure
``synth_cells`` is 126,064 against run 018's 127,447.

The plan memory's 0.151 ns was closed at its cause, in the fix stage (``doc/spec.rst`` section
7.3). The tree stage aims each scheduled macro on placement parasitics, and in run 018 the route
raised the mean register latency by 0.067 ns while the plan memory's 1.2 mm feed came 0.037 ns
sooner. Both fix rounds now aim every scheduled macro again on the routed extraction, changing the
master of the macro's own clock buffer. A dry run of round 1 on run 018's patch database took the
plan memory from -0.134 ns to +0.003 ns with ``sg13g2_dlygate4sd1_1`` and left the second window
memory at -0.101 ns, for which no cell met the slew limit.

Rebuilds
--------

Both builds started at 12:37 from empty folders. Each stage took the same stamp in both, and
``make compare-builds`` compared them stage by stage:

========== ============== ====== ====== ======================================================
Stage      Stamp          A min  B min  Outputs of A against B
========== ============== ====== ====== ======================================================
synth      57a81d96df05   1.8    1.8    netlist equal
floorplan  4d112ebba25d   0.1    0.1    database and netlist equal
pdn        0ee24a271b10   0.1    0.1    database equal
place      cc776272d5f0   5.0    5.0    database, netlist and scan chains equal
cts        c02ef4318cc1   7.3    7.3    database equal
route      a3b505782821   30.8   30.9   ``5_1_grt`` equal; ``5_2_fill`` and ``5_route`` equal as
                                        DEF, not in their bytes
eco_1      b967cd608377   18.0   18.0   extraction equal; database equal as DEF
patch      c21f6a8054e0   12.0   11.9   extraction equal; database equal as DEF
fix        ad28bd4bb86a   15.5   15.6   extractions equal; databases equal as DEF
final      d08f2b75f287   1.8    1.8    netlist, DEF, SDC and the three extractions equal;
                                        database equal as DEF
gds        c2f3605df4e8   0.2    0.2    GDS equal (dates of writing cleared)
========== ============== ====== ====== ======================================================

``make gds`` took 92.7 minutes in build B and the flow part of build A's ``make signoff`` 92.6. Every netlist, DEF, extraction and the GDS of the two
builds are equal. The comparison exits with an error all the same, because it counts the seven
databases from ``5_2_fill`` on, which differ in their bytes and not as DEF:

.. code-block:: text

   FAIL differs route/5_2_fill.odb in its bytes, DEF same
   ...
   same final/6_final.def
   same gds/6_final.gds
   BUILD COMPARE FAIL: 7 difference(s)

The differing bytes were traced in the two ``5_2_fill`` databases. Nets, wires, global-route guides,
pin flags and instance records are equal, but the pin-access pattern index (``getPinAccessIdx``) of
180 instances differs, and all 180 are antenna diodes that ``repair_antennas`` inserted. The
router's pin access gives new instances their pattern in parallel after the repair, so the index
follows the threads' order. From ``5_route`` on, the
databases are 48 bytes apart in length, and the difference lies in one table of instance-pin
lists whose position and form are those of the access points' records; it was not decoded
further. Both builds ran at 8 threads, so the threads' order is the likely source but was not tested by
a build at another count. The order reached no route: the DEF and extractions of both builds agree, and so does every timing, area and
power figure of their sign-off runs. Only run times differ (the sign-off's ``rtl_simulation_s``
1.65 s in A against 2.26 s in B).

Results
-------

The figures of build A at each stage, flow extraction or estimate, slow corner unless named (build
B's reports are equal):

================================ ============ ============ ==========================================
Point                            Setup WNS    Hold WNS     Note
================================ ============ ============ ==========================================
placement, trial gate            -0.175 ns    (not timed)  TNS -1.868 ns, against the -0.42 ns gate
tree stage, after its repair     +0.027 ns    +0.028 ns    fast hold +0.024 ns; latest register
                                                           2.372 ns, schedule within 0.073 ns
global route                     +0.247 ns    -0.086 ns    estimate, for the record only
routed and extracted             -3.628 ns    -0.037 ns    slew up to 7.1 ns on long nets that
                                                           carry antenna diodes; repaired by eco_1
``5_patch``, extracted           +0.042 ns    +0.142 ns    fast hold +0.017 ns
``5_fix_1``, extracted           +0.086 ns    +0.143 ns    fast hold +0.029 ns
final database, extracted        +0.086 ns    +0.143 ns    fast: setup +3.099 ns, hold +0.031 ns
================================ ============ ============ ==========================================

The fix stage's first round handed 34 register clock pins to neighbouring leaves and traded 12,
sized two drivers and two registers, and re-aimed one scheduled macro:

.. code-block:: text

   [INFO FLW-0113] schedule_table_1 sg13g2_buf_8 to sg13g2_dlygate4sd1_1: u_traj_store.u_doppler_mem.u_mem/A_CLK -0.107 to +0.037 ns from its target 1.755 ns.
   [INFO FLW-0101] 128 changed nets to route again, 94 of them clock nets.
   [INFO FLW-0101] 2 changed nets to route again, 0 of them clock nets.

The clock checks of the final database:

.. code-block:: text

   PASS insertion_delay    7796 sinks, 9 scheduled, 0 unclocked, latest 2.423 ns at g_lane[1].u_corr_lane.shadow_daccel_q[12]_reg/CLK, limit 2.7
   PASS unscheduled_skew   7787 registers from 2.031 to 2.423 ns, skew 0.392, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.064 ns at g_lane\[1\].u_corr_lane.u_window.u_sram.u_mem/B_CLK, limit 0.15
   PASS hold_share         535 hold cells, 8736 of 1226139 um2, 0.71%, limit 8%
   CLOCK CHECK PASS
   Worst leaf ratio 1.49 (clknet_5_30__leaf_smp_clk_regs); worst trunk ratio 1.89
   PASS leaf_ratio 0 of 1814 leaf nets over 1.5
   CLOCK NETS PASS

Against run 018 the rebuilt block has another synthesis netlist, so its placement, trees and routes
differ throughout:

================================== ==================== ====================
Figure                             Run 019              Run 018
================================== ==================== ====================
die                                2373.12 x 1598.94 um 2378.88 x 1602.72 um
sign-off setup, func slow          +0.086 ns            +0.007 ns
sign-off setup, func typical, fast +2.436 ns, +3.098 ns +2.096 ns, +2.888 ns
sign-off hold, fast, slow          +0.031 ns, +0.143 ns +0.033 ns, +0.185 ns
latest clk_core sink, routed       2.423 ns             2.628 ns
unscheduled skew                   0.392 ns             0.494 ns
worst schedule error               -0.064 ns            -0.134 ns
hold cells                         535, 0.71%           508, 0.67%
tree stage, latest register        2.372 ns             2.441 ns
clock leaf nets over 1.5, worst    0 of 1,814, 1.49     0 of 1,835, 1.48
excepted endpoints                 8,844                8,826
power, clock                       76.04 mW, 27.89 mW   77.16 mW, 28.5 mW
================================== ==================== ====================

Sign-off
--------

Build A's ``make signoff SIGNOFF_FLAGS=--record`` on the clean clone of ``3a5958d``, started on an
empty build folder, ran 131.4 minutes (flow 92.6, sign-off command 33.8, own scripts 5) and exited 0:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcd_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script in it passed: ``check-clocks`` and ``check-clock-nets`` with the figures above and
their bad cases failing as they must, ``check-floorplan``, ``xcheck`` (476 samples, none unknown),
``directed`` (with its two listed misses, R26 at 27 cycles and R27 at 27 cycles, reported) and
``scan-shift`` on the final netlist (8 chains, 8,484 registers, 1,554 shifts). The recorded
figures were committed as ``runs/signoff.csv`` (``41d84ad``).

With that record committed, build B's clone was brought to ``41d84ad`` (which changes no stage
input, so every stamp stood) and ran ``make release`` in 13.5 minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared build B's figures with those recorded from build A. Build B also ran
``make views`` (1.8 minutes), ``check-timing-model`` (worst difference 22 ps, ``dec_data[34]`` hold
in shift), ``check-lef-gds`` (227 of 227 pins) and their bad cases, which fail as they must, and
``make insertion-table``. The worst paths of the sign-off run are in ``runs/019-worst-paths.rst``.

Not run
-------

``make compare-builds`` was not run against run 018's build, whose folder was not kept; the cause
section's comparison was made on an earlier rebuild of ``c25d700``. The thread count was 8 in both
builds, and no build at another thread count or on another machine was compared.
