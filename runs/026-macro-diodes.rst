026 Macro diodes
================

Run 026 lays out the RTL of run 024 (the channel return) with the floorplan and scan fixes of
``e6df55f`` and antenna diodes at the macros (``doc/spec.rst`` section 6.4, ``doc/design_review.rst``
rows R105 to R108). It was built once at 8 threads from a clean build folder on a 15-core machine,
beside scratch checks and CI, from ``3f4bda6`` to the patch stage and from ``dcbbba6`` on. Its
sign-off failed, on timing by 0.066 ns and on the supply of the macro diodes, so it is not a
release.

1. Antenna fault
----------------

The GDS of release 1.4 broke the kit's antenna rule at one SRAM input on a tie net, measured with
the kit's deck changed so that a diffusion counts only from the layer that joins the gate:

.. code-block:: text

   u_traj_store.u_doppler_mem.u_mem/A_BIST_ADDR[2] (net tielo_macro_276_net): 225 on Metal2, against 200

The SRAM's own wiring behind an input takes up to 41% of the ratio and ``check_antennas`` does not
see it. ``make check-antennas`` now runs that changed deck on the final GDS
(``scripts/check_antennas.py``), and ``make check-antennas-bad``, in CI, shows it failing on a gate
with no diode and on one whose diode joins only through Metal3, which the kit's own deck passes:

.. code-block:: text

   FAIL Ant.b_Metal2 gate at 0.715 0.960 um: ratio 248.6 against 200
   ANTENNA CHECK FAIL 2 gates, worst ratio 248.6
   ANTENNA CHECK PASS

2. Diodes at the macros
-----------------------

The route stage groups the macro ties at their pins and then places a diode at each of the 1,953
macro inputs and beside each of the 259 gates that a macro output drives, before global routing:

.. code-block:: text

   [INFO FLW-0072] 576 tie cells at macro pins, 2 left in place.
   [INFO FLW-0057] Diodes at 1953 macro inputs and 259 gates driven by macros, 0 left to the legalizer.

In a first build the input diodes stood in the rows just past the pin halos. They took about 300
sites along each FIFO edge from the ingress logic, and two nets of the slot plan port that cross
FIFO ch1 (``_072025_`` from ``_153126_`` at 418, 353 um to ``_153128_`` at 420, 679 um) grew at global
route from 0.16 to 0.25 pF. Setup at global route went from +0.158 ns (a scratch global route of the
same tree database without diodes) to -2.592 ns, and the routed block read -11.03 ns before the ECO
round, so that build was stopped (R106). The diodes now stand inside the pin halos, FIRM, after the
hard keep-outs are removed:

====================================== ============== ============== ==============
Setup, slow corner                     No diodes      Past the halo  In the halo
====================================== ============== ============== ==============
Global route                           +0.158 ns      -2.592 ns      -0.461 ns
Routed and extracted, before ECO       not built      -11.028 ns     -8.527 ns
ECO round's database, extracted        not built      not built      -0.305 ns
====================================== ============== ============== ==============

The strict check on a GDS streamed from the routed database (before the ECO round, scratch) found
no failing gate inside a macro, and three ordinary cells whose driver joins the lower metal only
through a higher layer:

.. code-block:: text

   FAIL Ant.b_Metal3 gate at 230.045 1185.885 um: ratio 364.0 against 200
   FAIL Ant.b_Metal3 gate at 1840.445 828.840 um: ratio 320.3 against 200
   FAIL Ant.b_Metal2 gate at 158.045 825.075 um: ratio 207.2 against 200
   ANTENNA CHECK FAIL 6 gates, worst ratio 364.0

The new diodes stage after the trim stage (``flow/diodes.tcl``) runs the same check on the trimmed
block and gives each signal input of a failing cell a diode. Run on that routed database in a
scratch folder it found the same six gates and placed three diodes (at ``fanout6812``,
``place19945`` and ``place19891``), and the changed nets routed with no violation.

3. Build and stages
-------------------

The fix stage's first round stopped at first on its guard that no clock net outside its own changes
may change:

.. code-block:: text

   [ERROR FLW-0100] Clock net clknet_0_u_slot_seq.u_buffer.g_entry\[1\].entry_clk_split_1_net changed in the fix stage.

The hold repair legalizes the whole block around its buffers, and after the sizing it had moved
leaf clock buffers of the slot buffer and slot clocks by 1.4 to 4.8 um (a scratch copy of the stage
printed the changed nets). Unchanged cells are now locked through the hold repair (``dcbbba6``),
and the fix, trim, diodes, final and GDS stages were run again from the patch stage's database.

===================== ======= =================================================================
Stage                 Minutes Result
===================== ======= =================================================================
route                 42      no overflow; setup -0.461 ns at global route
eco_1                 23      -8.527 ns on the extraction before the round
patch                 16      -0.305 ns on the ECO round's extraction
fix                   30      -0.447 ns before, -0.276 ns on its own extraction after two rounds
trim                  15      33 buffers, 66 nets routed again
diodes                37      strict check on the trimmed block: 6 gates in 2 cells, 7 diodes
final, gds            6       routed and extracted: setup -0.067 ns, hold +0.015 ns
===================== ======= =================================================================

The diodes stage found two cells on the trimmed block, both at ratios just over the limit on Metal4:

.. code-block:: text

   FAIL Ant.b_Metal4 gate at 1413.355 458.600 um: ratio 200.9 against 200
   ANTENNA CHECK FAIL 6 gates, worst ratio 201.0
   [INFO FLW-0156] 2 cells, 7 diodes, 7 changed nets to route again.

4. Sign-off
-----------

``signoff run signoff/dcd_slice.toml --record`` on the final database (``dcbbba6``, run beside the
own scripts rather than through ``make signoff``, to save time) gave SIGNOFF FAIL with 22 checks
passed. Timing missed by one endpoint, and the macro diodes broke the supply and the well rules:

.. code-block:: text

   FAIL  grid         5 of 7 items passed
         fail connected/VSS: 1828 pins and shapes are cut off: diode_macro_1457/VSS, ...
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.066418 ns (at least 0), g_lane[0].u_corr_lane.su_daccel[5]_reg/Q to g_lane[0].u_corr_lane.su_pos[31]_reg/D
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 192.28 ps (at most 150), g_lane[0].u_corr_lane.su_daccel[28]_reg/CLK
   ERROR ir           0 of 2 items passed
         error drop/VDD: VDD is not in one piece; see the check grid
   FAIL  routing      5 of 6 items passed
         fail shorts: 1 shorts: VDD to VSS on Metal1 at 14.880 646.380 um
   FAIL  drc          3 of 15 items passed
         fail rule/NW.d: 12620 of 'Min. NWell space to external N+Activ not inside ThickGateOx = 0.31' at (1771.44, 1342.34) ...
   FAIL  lvs          12 of 13 items passed
         fail shorts: 1 shorts: VDD [FILLER_413_3388/VDD (1640.16, 1578.15)] with VSS [FILLER_413_3388/VSS (1640.16, 1578.15)]
   SIGNOFF FAIL dcd_slice (not signed off): 22 passed; failed: grid, routing, ir, drc, lvs, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The route stage placed the macro diodes FIRM without an orientation, so in the flipped rows they
stood R0, with their supply pins on the other net's rail and their NWell on the wrong side of the
row (R107). That gave the cut-off supply pins, the short and the 44,873 NWell and pSD violations in
the pin halo rows. Each diode now takes its row's
orientation (``8fedc59``). A scratch run of the route stage at that commit on run 026's tree
database placed 2,268 diodes (the router's repair included), all in their rows' orientation;
``check_power_grid`` found every VDD and VSS shape of the filled database connected, and the
detailed route reached no violation. Global route read -0.589 ns of setup. No layout with the fix
went past the route stage, so DRC and LVS of the fixed diodes are not known.

The clock slew and the setup miss both sit at lane 0's ``su_daccel`` registers. Their leaf,
``clknet_3_1__leaf_u_traj_eval.daccel_clk``, routed at 2.34 times its pin box across a macro, and the
fix stage found no pin to hand over (R108, not traced).

Of the own scripts, ``check-antennas`` (the strict antenna check on the final GDS),
``check-floorplan`` and the scan shift on the final netlist (8 chains, 1,701 shifts) passed, and two
failed. The antenna check passed with the diodes in the wrong orientation, so it must be run again
on a layout with ``8fedc59``.

.. code-block:: text

   FAIL insertion_delay    8678 sinks, 9 scheduled, 0 unclocked, latest 3.607 ns at g_lane[0].u_corr_lane.su_daccel[31]_reg/CLK, limit 2.7
   FAIL unscheduled_skew   8669 registers from 1.935 to 3.607 ns, skew 1.672, limit 0.6
   PASS schedule_error     9 scheduled pins, worst error -0.108 ns at g_lane\[1\].u_corr_lane.u_window.u_sram.u_mem/A_CLK, limit 0.15
   FAIL leaf_ratio 7 of 1977 leaf nets over 1.5
   Strict antenna deck on /work/bG/build/flow/6_final.gds: 21.9 minutes, 4 threads.
   ANTENNA CHECK PASS

``xcheck``, ``directed`` and ``repairs`` were not run on this build; they read only the RTL and
passed in CI on ``dcbbba6``.

5. Before and after
-------------------

The figures of release 1.4 (run 023) and run 024 are listed beside run 026's.

====================================== ================ ================ ================
Figure                                 Run 023          Run 024          Run 026
====================================== ================ ================ ================
Cells at synthesis                     129,851          132,435          132,435
Die                                    2382.24 x        2422.08 x        2371.20 x
                                       1602.72 um       1629.18 um       1595.16 um
Cell area                              1,181,144 um2    1,261,932 um2    1,280,168 um2
Setup, func slow                       +0.083 ns        +0.058 ns        -0.066 ns
Setup, shift slow                      +1.718 ns        +2.481 ns        +2.120 ns
Hold, fast                             +0.032 ns        +0.032 ns        +0.030 ns
Power, workload (clock network)        63.0 (14.6) mW   63.8 (14.8) mW   64.2 (15.2) mW
DRC violations                         0                0                44,873
====================================== ================ ================ ================

6. What was not done
--------------------

No layout with the diodes in their rows' orientation was built, so no block with the antenna fix is
signed off. The views, the view checks, the insertion and pin tables and ``make release`` were not
run, and the build was not compared with a second one. The worst paths are in
``runs/026-worst-paths.rst`` and the layout in ``runs/026-layout.png``. The recorded sign-off figures were not
committed, since ``runs/signoff.csv`` holds release 1.4's. Release 1.4 (run 023) stays the
signed-off block, and its GDS has the antenna fault of section 1.
