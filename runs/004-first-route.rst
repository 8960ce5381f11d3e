004 First route and the wire model
==================================

The block of run 003 was routed on Metal2 to Metal5 with layer
adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5).
Global routing finished without overflow after 12 extra iterations, with
Metal2 and Metal3 at 45% and 47% of their derated capacity and the upper
layers under 17%. Antenna repair placed 64 diodes, and detailed routing
converged to no violation in seven iterations, plus three after a second
antenna repair of 10 nets.

.. code-block:: text

   Metal2          237709        108079           45.47%             0 /  0 /  0
   Metal3          451032        209848           46.53%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 3935.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  routing      6 of 6 items passed, 480 s

The first routing attempt set up hold repair under the incremental
global router, which made no progress in 25 minutes, and the detailed
router refused the deprecated layer options. The route stage now repairs
nothing at global route and gives the layers through set_routing_layers.

Timing on the kit's extraction was far from the estimates of every
earlier stage. Nets of about 1.5 mm driven by single-strength cells carry
0.28 to 0.32 pF, and the SRAM read outputs drive up to 0.30 pF against
their 0.06 pF limit.

.. code-block:: text

   slow  setup WNS   -5.660 TNS  -1247.485   hold WNS   -0.915 TNS    -81.555
        3    0.280    3.586    2.694   10.678 ^ _208883_/Y (sg13g2_a22oi_1)
   u_smp_ingress.u_fifo_ch0.u_mem/B_DOUT[3]    0.06    0.30   -0.24 (VIOLATED)

The cause is the wire model. Placement, the clock tree and their repairs
used the technology LEF's layer values, while the extracted block has
0.164 fF/um and 3.0 ohm/um on average (18.8 ohm/fF on signal nets and
14.8 on clock nets). The LEF values give about a sixth of that
resistance and half the capacitance. Wire values fitted to this
extraction (3.0e-3 ohm and 1.65e-4 pF per um on signal nets, 2.2e-3 ohm and
1.50e-4 pF on clock nets) are the next run's change. A trial placement with
them read -0.885 ns at 0.45 ns uncertainty, and its report check found 234
unconstrained endpoints on SRAM BIST pins whose tie nets repair had
buffered, so the fitted model is not yet in the committed flow.

The table compares the estimates before routing with the extracted
block. Slacks are in ns at the slow corner unless marked.

==============================  ===================  ===============
Figure                          Estimated (003)      Extracted (004)
==============================  ===================  ===============
Setup WNS                       0.016                -5.660
Setup TNS                       0.000                -1247.5
Hold WNS slow, fast             0.065, 0.029         -0.915, -0.421
clk_core latest register        2.358                2.793
Signal R, C per um (model)      0.52 ohm, 0.093 fF   3.0 ohm, 0.164 fF
Router violations               not routed           0
Overflow                        not routed           0
==============================  ===================  ===============

No ECO was run on this database. Run 005 ran the sign-off command on it;
DRC and LVS were not run, because no GDS was streamed from it.
