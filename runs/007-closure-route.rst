007 Route of the closure flow and a sign-off run on it
======================================================

The flow of commits ``53e03ab`` and ``ce88a38`` was run from the synthesis
of run 006 (unchanged RTL) to GDS on 8 threads, with the single-round ECO
of commit ``61045a4``. The sign-off command was then run on it in both
modes at three corners, every check included (record in
``build/signoff_a``).

Placement and trees. Setup repair at placement took the trial slack from
-0.685 ns (flow uncertainty, before repair) to -0.192 ns at the trial
uncertainty of 0.45 ns, inside the gate of -0.42 ns. The trees of the
new settings and their repair:

=============================  ==========================
Figure                         Placement parasitics (slow)
=============================  ==========================
Trial setup WNS, TNS           -0.192, -6.200 ns
clk_core latency, min to max   1.978 to 2.391 ns
clk_core mean                  2.217 ns
clk_smp, clk_ctl in shift      2.753, 2.693 against 2.652
Scheduled pins, worst error    +0.055 ns
Setup WNS after repair         +0.003 ns
Hold WNS slow, fast            +0.009, +0.020 ns
Standard-cell area             1,224,209 um2
=============================  ==========================

Route. Global routing had no overflow (Metal2 46.2%, Metal3 46.7%,
Metal4 14.5%, Metal5 17.0%); detailed routing reached no violation in
14.6 minutes, antenna repair put in 95 diodes, and the second detailed
route after it ended clean with no antenna violation.

.. code-block:: text

   == global route
   slow  setup WNS    0.183 TNS      0.000   hold WNS   -0.308 TNS     -6.710
   == routed, extracted (before the ECO)
   slow  setup WNS   -1.722 TNS   -163.877   hold WNS   -0.191 TNS     -1.353
   fast  setup WNS    2.764 TNS      0.000   hold WNS   -0.264 TNS     -5.466

ECO, one round. Sizing took setup to -0.133 ns on the extraction (92
cells up), 193 buffers mended hold, and 657 nets were routed again. The
resizer could not build a buffer tree under the extraction
(``RSZ-0075 makeBufferedNet failed``, about a thousand times), so slew and
capacitance misses stayed. After the final extraction:

.. code-block:: text

   == routed, extracted
   slow  setup WNS   -0.392 TNS     -5.433   hold WNS    0.025 TNS      0.000
   fast  setup WNS    2.765 TNS      0.000   hold WNS    0.001 TNS      0.000

Sign-off (``build/signoff_a``). lvs passes; so do equiv, rtl, gatesim,
crossings, routing, antenna, grid, ir, power, constrained, sdc and
exceptions. Setup misses by 0.154 ns at 5 endpoints in ``func`` at the
slow corner; hold passes in both modes at every corner. Open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.15364 ns ... 5 of 17399 endpoints miss
   fail slew/func/slow_1p08V_125C: 50 pins over; worst ...su_daccel[19]_reg/D 3.272 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 69 pins over; worst u_smp_ingress.u_fifo_ch0.u_mem/B_DOUT[5] 229.7 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 40 pins over; worst u_smp_ingress.u_fifo_ch1.u_mem/B_BM[2] 1.172 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C: 372.12 ps (at most 150), u_slot_seq.u_buffer.entries[50]_reg/CLK; 53 of 8456 pins over

Diagnosis. Three causes, each read off the routed database:

- Tie cells at the SRAMs. Placement grouped tie loads by their cell's
  place, which for a macro is its origin, so one ``sg13g2_tiehi`` at
  (15, 486) drove eight FIFO bit-mask pins from x = 65 to 697 um through
  0.60 pF of wire.
- Router detours around the west FIFO column. A leaf clock net whose
  buffer stands at (698, 486), south of FIFO 1, and whose six registers
  lie at y = 739 to 845 um north of it, was routed down to y = 331, east
  to x = 1282, up and back west: about 2 mm and 0.39 pF. Several leaf nets
  of the slot buffer, evaluator and ingress clocks and some evaluator data
  nets near that column show the same, 0.12 to 0.35 pF each.
- SRAM read outputs (64 fF limit) driving long nets unbuffered, which the
  resizer could not buffer under the extraction.

The ECO of commit ``d3d114b`` answers each (run 008).
