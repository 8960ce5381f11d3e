026 Macro diodes
================

Run 026 lays out the RTL of run 024 (the channel return) with the floorplan and scan fixes of
``e6df55f`` and antenna diodes at the macros (``doc/spec.rst`` section 6.4, ``doc/design_review.rst``
rows R105 and R106). It was built at 8 threads from a clean build folder on a 15-core machine,
beside scratch checks and CI. It stopped in the fix stage, so it has no GDS and no sign-off.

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

3. Where it stopped
-------------------

The fix stage's first round stopped on its guard that no clock net outside its own changes may
change:

.. code-block:: text

   [ERROR FLW-0100] Clock net clknet_0_u_slot_seq.u_buffer.g_entry\[1\].entry_clk_split_1_net changed in the fix stage.

That net carries an antenna diode of the router's repair (``ANTENNA_204``) beside one of its leaf
buffers. The fix stage read -0.447 ns on the patch stage's extraction and -0.329 ns after its first
round of repair, before routing.

4. What was not done
--------------------

No GDS of run 026 exists, so ``make check-antennas`` has not run on a final GDS with the diodes, and
the sign-off, the views and the own checks of the layout were not run. Release 1.4 (run 023) stays
the signed-off block, and its GDS has the antenna fault above.
