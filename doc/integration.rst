=================================
dcd_slice chip integration notes
=================================

1. Block
========

``dcd_slice`` is the burst demodulator front end for one carrier group of the return link. The
gateway demodulator chip places four of them. Each is one flat hardened block in IHP SG13G2 with
seven SRAM macros, its own clock trees from three clock multiplexers, a supply grid up to TopMetal1
and eight scan chains. The chip delivers the four clocks and three resets at the block pins, feeds
VDD and VSS on TopMetal2 and balances its ``clk_core`` tree to the insertion delays of section 3.

Measured figures are kept in tables, each with the run that made it. The block described here is
release 1.4, the final database of run 023 (``runs/023-lane-check.rst``), built whole from
synthesis to GDS. Its GDS breaks the kit's antenna rule at one SRAM input, ratio 225 against 200
(``doc/release.rst``, ``doc/design_review.rst`` R105). The outline, pins, straps and insertion delays of sections 2 to 4 and the checks
of its hand-off views are of that database. Tables and figures that name run 019 are of release 1.1
and were not made again for releases 1.3 and 1.4; section 1.1 gives how release 1.4 differs from
release 1.3. The RTL after release 1.4 adds the channel return (``doc/lane.rst`` section 3.4): a
lane that changed channel for a slot that then passes to another lane returns to its previous
channel with its samples whole, also when the slot's table read waits for a hold. A slot set up in
the idle lane of the other channel also passes to a lane of its own channel that fits and can start
the burst in time, so the idle lane keeps its channel's samples for a later slot
(``doc/interface.rst`` section 6.3). It adds no port, register or report field. Run 029 laid it
out on a die of 2371.20 x 1595.16 um and passed the sign-off and the project's own checks, the
``clk_core`` limits of section 3 among them (``runs/029-own-lane.rst``), but it is not released:
its hand-off views were not written, and its pins and outline differ from those below. The state that
matters to the chip is listed below. The worst hold path runs between registers, but hold at the
SRAM inputs rests on the fast SRAM view and is an estimate (section 7.2).

=================================== ================== ========================== =======
Figure                              Limit              Measured                   Run
=================================== ================== ========================== =======
outline, die                        3:2 at 52%         2382.24 x 1602.72 um       023
setup slack, every mode and corner  at least 0         +0.0827 ns                 023
hold slack, every mode and corner   at least 0         +0.0315 ns                 023
latest clk_core sink, slow          at most 2.7 ns     2.460 ns                   023
unscheduled clk_core skew, slow     at most 0.6 ns     0.513 ns                   023
clock-pin slew, typical             at most 150 ps     79.5 ps                    023
SRAM input and output limits, slow  0.595 ns, 64 fF    met                        023
DRC                                 no violation       0, SRAMs as black boxes    023
LVS                                 match              matched                    023
=================================== ================== ========================== =======

1.1 Release 1.4
---------------

Release 1.4 is a new layout of the block from RTL that adds the lane check of ``doc/interface.rst``
section 6.3 (``doc/spec.rst`` section 10). For the chip it replaces release 1.3 as listed below.

* Outline and pins: the die is 2382.24 x 1602.72 um (2378.88 x 1602.72 um before), and the pin
  placer orders the pins by the new wiring. The pin and strap tables of sections 2 and 4.1 are of
  run 023. The chip takes the pins from release 1.4's LEF.
* Ports and registers: no port, register, packet or report field is added.
* Function: a burst whose first samples arrive before its set-up, or before the lane chosen for it
  changes channel, is passed to a lane of its channel that holds them and is served. The evaluator
  holds such a slot until that lane can take it, and no later slot is set up meanwhile.
* Timing views and insertion: ``make views`` writes the views one corner a session, and on run 023
  ``check-timing-model`` finds them within 24 ps of the flat block at every compared port. The
  insertion delays of section 3.1 are of run 023 (latest ``clk_core`` register 2.460 ns at the slow
  corner, 2.401 ns in release 1.3); the chip's ``clk_core`` tree balances to them.

1.2 Release 1.3
---------------

Release 1.3 is a new layout of the block from RTL that holds ECO 1's step range and five repairs
(``doc/spec.rst`` section 10). For the chip it replaces release 1.2 as listed below.

* Outline and pins: the die is 2378.88 x 1602.72 um (2373.12 x 1598.94 um before), since the
  floorplan sizes the core from the synthesized cell area, and the pin placer orders pins by the
  new wiring. Its pins came from release 1.3's LEF (run 022).
* Ports and registers: no port, register, packet or report field is added. ``ctl_in_ready`` falls
  with ``rst_core_n`` without waiting for a ``clk_ctl`` edge, so the controller must not rely on it
  being steady while ``rst_core_n`` falls, and it rises at most 12 ``clk_ctl`` cycles after the later
  of the two resets rises (``doc/interface.rst`` section 8).
* Function: a PLAN_WRITE cut by a core reset leaves its entry old or new; an idle lane takes a
  slot's channel before a table read that waits for a hold, so such a slot is served; after a burst
  cut inside a pilot block the next burst's estimate is right; the lane holds its step within 0.5
  to 1.5 as release 1.2 did.
* Timing views: ``make views`` writes them one corner a session. On run 022 ``check-timing-model``
  found them within 23 ps of the flat block at every compared port.

1.3 Release 1.2 (ECO 1)
-----------------------

Release 1.2 is ECO 1 made on release 1.1 (``doc/spec.rst`` section 11, run 020,
``runs/020-eco1.rst``). For the chip it is a drop-in replacement of release 1.1:

* Ports, pins, pin order, outline, every start cell's place and the clock tree are kept; the
  sign-off's ``[frozen]`` check compared them with release 1.1's database, with one buffer sized
  and moved one site. The ECO's LEF equals release 1.1's byte for byte. No register, port,
  control register or report field is added, and scan chains are unchanged.
* The hand-off views of the ECO's database are made by ``make eco1-views`` in
  ``build/eco1/views/``, with the same names as section 8. Their Liberty tables differ from
  release 1.1's by at most 6.4 ps (``scan_out[2]``, shift slow). The insertion table of section
  3.1, made again on the ECO's database by ``make eco1-insertion-table`` one corner a session,
  differs from release 1.1's by at most 1 ps in any entry (latest ``clk_core`` register 2.424 ns
  against 2.423 ns at the slow corner). The other tables of sections 2 to 7 are of release 1.1.
* Function: only a burst whose step the delay acceleration carries to within 2^-9 of 0.5 or 1.5
  behaves differently. From that output on, the lane keeps the step and drops the acceleration, so
  its samples, residual reports and written-back Doppler words follow the held step instead of one
  leaving the range. Nothing signals the hold. On a link the step starts within 3 x 10^-5 of 1 and
  does not reach those edges within one burst.

Setup at the slow corner is +0.0904 ns and hold at the fast corner +0.0305 ns for release 1.2
(sign-off run of run 020).

2. Pins
=======

The signal pins are placed by interface, as ``doc/spec.rst`` section 6.3 describes: samples on the
west edge, the decoder stream on the east edge, and the control stream, clocks, resets and test
pins in the gap between the two tables on the south edge. The north edge has no signal pin.
``clk_core`` is placed at the centre of the south edge on a 0.3 x 1.0 um Metal4 shape. Every other
pin is 0.2 um wide and 0.72 um deep.

The pin placer orders the bits of a bus by the block's own wiring, not by index, so the chip's route
must bring each bit to its own position. ``clk_core`` is placed before the other pins, and the
others are kept 2 um clear of it on each side, so that their wires keep the Metal4 spacing to the
clock's. In run 023 its neighbours are ``ctl_out_data[23]`` at 2.88 um and ``ctl_in_data[10]`` at
4.32 um, so the chip's clock route enters between two control data pins.

.. pin table begin

Generated by ``scripts/pin_table.py`` from the final DEF of run 023. Regenerate it rather than edit
it.

The die is 2382.24 x 1602.72 um. The signal pins lie on the edges as summarized below.

===== ==== ====== ========== =========
Edge  Pins Layer  First (um) Last (um)
===== ==== ====== ========== =========
west  51   Metal3 748.02     853.02
south 96   Metal4 806.88     1284.48
east  78   Metal3 720.72     882.42
north 0    none
===== ==== ====== ========== =========

The signal pins are listed below by edge and position. The position is that of the pin centre, x on
the south and north edges and y on the west and east edges, from the lower-left corner.

===== ============= ================ ========= ======
Edge  Position (um) Pin              Direction Layer
===== ============= ================ ========= ======
west  748.02        clk_smp          input     Metal3
west  750.12        smp_data[21]     input     Metal3
west  752.22        smp_data[24]     input     Metal3
west  754.32        smp_data[40]     input     Metal3
west  756.42        smp_data[29]     input     Metal3
west  758.52        smp_data[16]     input     Metal3
west  760.62        smp_data[7]      input     Metal3
west  762.72        smp_data[41]     input     Metal3
west  764.82        smp_data[33]     input     Metal3
west  766.92        smp_data[25]     input     Metal3
west  769.02        smp_data[20]     input     Metal3
west  771.12        smp_data[10]     input     Metal3
west  773.22        smp_data[11]     input     Metal3
west  775.32        smp_frame        input     Metal3
west  777.42        smp_data[6]      input     Metal3
west  779.52        smp_data[46]     input     Metal3
west  781.62        smp_data[42]     input     Metal3
west  783.72        smp_data[39]     input     Metal3
west  785.82        smp_data[35]     input     Metal3
west  787.92        smp_data[31]     input     Metal3
west  790.02        smp_data[28]     input     Metal3
west  792.12        smp_data[47]     input     Metal3
west  794.22        smp_data[9]      input     Metal3
west  796.32        smp_data[17]     input     Metal3
west  798.42        smp_data[13]     input     Metal3
west  800.52        smp_data[0]      input     Metal3
west  802.62        smp_data[36]     input     Metal3
west  804.72        smp_data[3]      input     Metal3
west  806.82        smp_data[12]     input     Metal3
west  808.92        smp_data[14]     input     Metal3
west  811.02        smp_data[15]     input     Metal3
west  813.12        smp_data[37]     input     Metal3
west  815.22        smp_data[18]     input     Metal3
west  817.32        smp_data[19]     input     Metal3
west  819.42        smp_data[1]      input     Metal3
west  821.52        smp_valid        input     Metal3
west  823.62        smp_data[22]     input     Metal3
west  825.72        smp_data[23]     input     Metal3
west  827.82        smp_data[38]     input     Metal3
west  829.92        smp_data[26]     input     Metal3
west  832.02        smp_data[27]     input     Metal3
west  834.12        smp_data[5]      input     Metal3
west  836.22        smp_data[2]      input     Metal3
west  838.32        smp_data[30]     input     Metal3
west  840.42        smp_data[32]     input     Metal3
west  842.52        smp_data[34]     input     Metal3
west  844.62        smp_data[45]     input     Metal3
west  846.72        smp_data[43]     input     Metal3
west  848.82        smp_data[44]     input     Metal3
west  850.92        smp_data[4]      input     Metal3
west  853.02        smp_data[8]      input     Metal3
south 806.88        scan_in[0]       input     Metal4
south 809.28        scan_in[1]       input     Metal4
south 811.68        scan_in[2]       input     Metal4
south 814.08        scan_in[3]       input     Metal4
south 816.48        scan_in[4]       input     Metal4
south 818.88        scan_in[5]       input     Metal4
south 821.28        scan_in[6]       input     Metal4
south 823.68        scan_in[7]       input     Metal4
south 826.08        scan_out[0]      output    Metal4
south 828.48        scan_out[1]      output    Metal4
south 830.88        scan_out[2]      output    Metal4
south 833.28        scan_out[3]      output    Metal4
south 835.68        scan_out[4]      output    Metal4
south 838.08        scan_out[5]      output    Metal4
south 840.48        scan_out[6]      output    Metal4
south 842.88        scan_out[7]      output    Metal4
south 1092.48       clk_ctl          input     Metal4
south 1094.88       test_mode        input     Metal4
south 1097.28       ctl_out_first    output    Metal4
south 1099.68       ctl_out_data[8]  output    Metal4
south 1102.08       ctl_out_data[6]  output    Metal4
south 1104.48       ctl_out_data[4]  output    Metal4
south 1106.88       ctl_out_data[27] output    Metal4
south 1109.28       ctl_out_data[24] output    Metal4
south 1111.68       ctl_out_data[1]  output    Metal4
south 1114.08       ctl_out_data[19] output    Metal4
south 1116.48       rst_smp_n        input     Metal4
south 1118.88       ctl_out_data[13] output    Metal4
south 1121.28       ctl_out_data[0]  output    Metal4
south 1123.68       ctl_out_data[16] output    Metal4
south 1126.08       ctl_out_valid    output    Metal4
south 1128.48       ctl_in_first     input     Metal4
south 1130.88       ctl_out_ready    input     Metal4
south 1133.28       ctl_in_data[8]   input     Metal4
south 1135.68       ctl_out_data[31] output    Metal4
south 1138.08       scan_en          input     Metal4
south 1140.48       ctl_in_data[4]   input     Metal4
south 1142.88       ctl_in_data[9]   input     Metal4
south 1145.28       ctl_in_data[30]  input     Metal4
south 1147.68       ctl_in_ready     output    Metal4
south 1150.08       ctl_in_data[28]  input     Metal4
south 1152.48       ctl_out_data[15] output    Metal4
south 1154.88       ctl_in_data[26]  input     Metal4
south 1157.28       ctl_in_data[24]  input     Metal4
south 1159.68       ctl_in_data[23]  input     Metal4
south 1162.08       ctl_out_data[17] output    Metal4
south 1164.48       ctl_in_data[20]  input     Metal4
south 1166.88       ctl_in_data[1]   input     Metal4
south 1169.28       ctl_in_data[19]  input     Metal4
south 1171.68       ctl_out_data[2]  output    Metal4
south 1174.08       ctl_out_data[9]  output    Metal4
south 1176.48       ctl_in_data[15]  input     Metal4
south 1178.88       ctl_out_data[20] output    Metal4
south 1181.28       ctl_in_valid     input     Metal4
south 1183.68       ctl_in_data[11]  input     Metal4
south 1186.08       ctl_in_data[0]   input     Metal4
south 1188.48       ctl_out_data[23] output    Metal4
south 1191.36       clk_core         input     Metal4
south 1195.68       ctl_in_data[10]  input     Metal4
south 1198.08       ctl_in_data[14]  input     Metal4
south 1200.48       ctl_in_data[2]   input     Metal4
south 1202.88       ctl_out_data[26] output    Metal4
south 1205.28       ctl_out_data[22] output    Metal4
south 1207.68       ctl_in_data[29]  input     Metal4
south 1210.08       ctl_in_data[3]   input     Metal4
south 1212.48       ctl_in_data[16]  input     Metal4
south 1214.88       ctl_in_data[6]   input     Metal4
south 1217.28       ctl_out_data[10] output    Metal4
south 1219.68       ctl_in_data[17]  input     Metal4
south 1222.08       ctl_out_data[18] output    Metal4
south 1224.48       ctl_in_last      input     Metal4
south 1226.88       ctl_out_data[25] output    Metal4
south 1229.28       ctl_out_data[29] output    Metal4
south 1231.68       ctl_out_data[3]  output    Metal4
south 1234.08       ctl_out_data[7]  output    Metal4
south 1236.48       ctl_out_data[28] output    Metal4
south 1238.88       rst_ctl_n        input     Metal4
south 1241.28       clk_scan         input     Metal4
south 1243.68       ctl_in_data[13]  input     Metal4
south 1246.08       rst_core_n       input     Metal4
south 1248.48       ctl_in_data[22]  input     Metal4
south 1250.88       ctl_in_data[27]  input     Metal4
south 1253.28       ctl_in_data[31]  input     Metal4
south 1255.68       ctl_in_data[7]   input     Metal4
south 1258.08       ctl_out_data[11] output    Metal4
south 1260.48       ctl_out_data[21] output    Metal4
south 1262.88       ctl_out_data[30] output    Metal4
south 1265.28       ctl_out_last     output    Metal4
south 1267.68       ctl_in_data[12]  input     Metal4
south 1270.08       ctl_in_data[21]  input     Metal4
south 1272.48       ctl_in_data[5]   input     Metal4
south 1274.88       ctl_out_data[12] output    Metal4
south 1277.28       ctl_out_data[5]  output    Metal4
south 1279.68       ctl_in_data[18]  input     Metal4
south 1282.08       ctl_out_data[14] output    Metal4
south 1284.48       ctl_in_data[25]  input     Metal4
east  720.72        dec_valid        output    Metal3
east  722.82        dec_term[4]      output    Metal3
east  724.92        dec_data[8]      output    Metal3
east  727.02        dec_data[61]     output    Metal3
east  729.12        dec_data[60]     output    Metal3
east  731.22        dec_term[6]      output    Metal3
east  733.32        dec_data[55]     output    Metal3
east  735.42        dec_data[51]     output    Metal3
east  737.52        dec_data[4]      output    Metal3
east  739.62        dec_data[7]      output    Metal3
east  741.72        dec_data[46]     output    Metal3
east  743.82        dec_data[44]     output    Metal3
east  745.92        dec_data[42]     output    Metal3
east  748.02        dec_data[40]     output    Metal3
east  750.12        dec_data[43]     output    Metal3
east  752.22        dec_last         output    Metal3
east  754.32        dec_data[37]     output    Metal3
east  756.42        dec_data[36]     output    Metal3
east  758.52        dec_data[35]     output    Metal3
east  760.62        dec_data[33]     output    Metal3
east  762.72        dec_data[62]     output    Metal3
east  764.82        dec_data[31]     output    Metal3
east  766.92        dec_data[48]     output    Metal3
east  769.02        dec_data[29]     output    Metal3
east  771.12        dec_data[28]     output    Metal3
east  773.22        dec_data[47]     output    Metal3
east  775.32        dec_data[50]     output    Metal3
east  777.42        dec_data[24]     output    Metal3
east  779.52        dec_data[22]     output    Metal3
east  781.62        dec_data[21]     output    Metal3
east  783.72        dec_term[2]      output    Metal3
east  785.82        dec_data[19]     output    Metal3
east  787.92        dec_data[18]     output    Metal3
east  790.02        dec_data[17]     output    Metal3
east  792.12        dec_data[15]     output    Metal3
east  794.22        dec_term[1]      output    Metal3
east  796.32        dec_data[13]     output    Metal3
east  798.42        dec_data[57]     output    Metal3
east  800.52        dec_data[10]     output    Metal3
east  802.62        dec_data[12]     output    Metal3
east  804.72        dec_data[58]     output    Metal3
east  806.82        dec_data[1]      output    Metal3
east  808.92        dec_data[23]     output    Metal3
east  811.02        dec_data[27]     output    Metal3
east  813.12        dec_data[6]      output    Metal3
east  815.22        dec_data[14]     output    Metal3
east  817.32        dec_data[38]     output    Metal3
east  819.42        dec_data[41]     output    Metal3
east  821.52        dec_data[45]     output    Metal3
east  823.62        dec_data[32]     output    Metal3
east  825.72        dec_data[52]     output    Metal3
east  827.82        dec_data[56]     output    Metal3
east  829.92        dec_data[5]      output    Metal3
east  832.02        dec_data[63]     output    Metal3
east  834.12        dec_data[54]     output    Metal3
east  836.22        dec_ready        input     Metal3
east  838.32        dec_term[3]      output    Metal3
east  840.42        dec_term[7]      output    Metal3
east  842.52        dec_error        output    Metal3
east  844.62        dec_term[5]      output    Metal3
east  846.72        dec_data[20]     output    Metal3
east  848.82        dec_data[25]     output    Metal3
east  850.92        dec_data[2]      output    Metal3
east  853.02        dec_data[34]     output    Metal3
east  855.12        dec_data[3]      output    Metal3
east  857.22        dec_data[49]     output    Metal3
east  859.32        dec_data[59]     output    Metal3
east  861.42        dec_data[9]      output    Metal3
east  863.52        dec_term[8]      output    Metal3
east  865.62        dec_data[16]     output    Metal3
east  867.72        dec_data[26]     output    Metal3
east  869.82        dec_data[39]     output    Metal3
east  871.92        dec_data[53]     output    Metal3
east  874.02        dec_data[11]     output    Metal3
east  876.12        dec_data[30]     output    Metal3
east  878.22        dec_term[0]      output    Metal3
east  880.32        dec_first        output    Metal3
east  882.42        dec_data[0]      output    Metal3
===== ============= ================ ========= ======

.. pin table end

3. Clocks
=========

3.1 Insertion delay
-------------------

Each clock enters at its pin, passes the domain's clock multiplexer (``clk_scan`` when
``test_mode`` is 1) and then its own tree. The port budgets of ``doc/spec.rst`` section 5 count
from the mean clock arrival at the domain's registers, so the chip's tree must make the mean
arrival of each slice agree with that of its neighbours and the decoder. The specification puts
every ``clk_core`` sink, scheduled SRAM clock pins included, at most 2.7 ns after the pin at the
slow corner, so that the slices and the decoder can be matched to one figure.

The insertion delays of the final database of run 023 are listed below, as ``make
insertion-table`` measures them with the flow's extraction (whose slacks equal the sign-off's to the
ps at the slow corner) and the cell Liberty that the sign-off command reads, one corner a session.
They run from the pin, driven by the ``sg13g2_buf_4`` of the block's constraints, to the register
clock pins (SRAM clock pins and clock gates left out). Earliest is the early arrival with the 0.95
derate, latest the late arrival with the 1.05 derate, and mean the midway arrival averaged over the
registers, which is the figure the port budgets count from. The functional clocks are measured in
mode ``func``, ``clk_scan`` in mode ``shift``. The typical corner takes the nominal extraction, the
slow and fast corners its copies with 12% more and 12% less wire capacitance.

========== ======= ========= ============= ========= =========== =======
Clock      Corner  Registers Earliest (ns) Mean (ns) Latest (ns) Run
========== ======= ========= ============= ========= =========== =======
clk_core   slow    7,788     1.758         2.139     2.460       023
clk_core   typical 7,788     1.105         1.351     1.551       023
clk_core   fast    7,788     0.740         0.904     1.037       023
clk_smp    slow    193       1.731         1.856     1.992       023
clk_smp    typical 193       1.081         1.163     1.251       023
clk_smp    fast    193       0.722         0.777     0.837       023
clk_ctl    slow    504       1.638         1.781     1.993       023
clk_ctl    typical 504       1.035         1.123     1.247       023
clk_ctl    fast    504       0.695         0.753     0.839       023
clk_scan   slow    8,485     2.073         2.470     2.808       023
clk_scan   typical 8,485     1.307         1.561     1.774       023
clk_scan   fast    8,485     0.884         1.053     1.196       023
========== ======= ========= ============= ========= =========== =======

The latest ``clk_core`` sink of run 023, scheduled SRAM clock pins included, is the register
``g_lane[0].u_corr_lane.su_daccel[6]_reg`` at the slow corner (2.460 ns), 0.240 ns within the
specification's 2.7 ns.

Most registers are clocked through a clock gate (``sg13g2_slgcp_1``), whose delay is part of their
arrival. The registers behind a gate are counted below for each clock. The counts are the same at
every corner.

========== ========= ============= =======
Clock      Registers Behind a gate Run
========== ========= ============= =======
clk_core   7,788     5,621 (72.2%) 023
clk_smp    193       0 (0%)        023
clk_ctl    504       437 (86.7%)   023
clk_scan   8,485     6,058 (71.4%) 023
========== ========= ============= =======

The spread between port registers of one clock is listed below, as the sign-off run of run 019
measures it at the slow corner against the mean arrival.

========== ============== ======== ======== =======
Clock      Port registers Limit    Skew     Run
========== ============== ======== ======== =======
clk_core   84             0.5 ns   0.125 ns 019
clk_smp    51             0.5 ns   0.016 ns 019
clk_ctl    458            0.6 ns   0.023 ns 019
clk_scan   600            1.2 ns   0.129 ns 019
========== ============== ======== ======== =======

3.2 Skew schedule
-----------------

The SRAM clock pins of ``clk_core`` are clocked early on purpose, so that each 5.3 to 6.6 ns read
reaches its first register within the period and the macros need less hold on their inputs. The
schedule is kept in ``flow/skew_schedule.csv``. An offset is the pin's latency less the mean
register latency of the domain at the slow corner, and the achieved offset must land within 150 ps
of it. These pins are the earliest ``clk_core`` sinks of the block. The chip has nothing to do for
them, but a chip-level report of the block's clock tree will show them as skew. The groups are
listed below.

=========== ======= =============================================================================
Group       Offset  Reason
=========== ======= =============================================================================
window      -0.5 ns 512-word read of 6.6 ns into the Farrow tap registers, and a lower data hold
                    at the write port
table       -0.5 ns 512x64 read of 6.6 ns into the evaluator and estimator, and a lower address
                    hold (up to 1.38 ns)
plan        -0.5 ns slot plan read of 6.6 ns into the look-ahead decode, and a lower address hold
fifo_read   -0.5 ns 256-word read of 5.3 ns across the west column into the core, and a lower
                    address hold
=========== ======= =============================================================================

The offsets achieved at the slow corner (late arrivals) are listed below. The FIFO write ports
(A_CLK, ``clk_smp``) are not scheduled.

=========== ================================================ =========== ========== =======
Group       Instance                                         Pins        Offset     Run
=========== ================================================ =========== ========== =======
window      ``g_lane[0].u_corr_lane.u_window.u_sram.u_mem``  A_CLK B_CLK -0.529 ns  019
window      ``g_lane[1].u_corr_lane.u_window.u_sram.u_mem``  A_CLK B_CLK -0.564 ns  019
table       ``u_traj_store.u_delay_mem.u_mem``               A_CLK       -0.502 ns  019
table       ``u_traj_store.u_doppler_mem.u_mem``             A_CLK       -0.463 ns  019
plan        ``u_slot_seq.u_port.u_plan_mem.u_mem``           A_CLK       -0.500 ns  019
fifo_read   ``u_smp_ingress.u_fifo_ch0.u_mem``               B_CLK       -0.478 ns  019
fifo_read   ``u_smp_ingress.u_fifo_ch1.u_mem``               B_CLK       -0.447 ns  019
=========== ================================================ =========== ========== =======

3.3 Start-up and resets
-----------------------

Each domain has its own reset input, synchronized inside the block (``doc/interface.rst`` section
2.2). The requirements on the chip for each domain are listed below.

========== =============== ===================================== =====================================
Clock      Reset           While the reset is low                After the reset rises
========== =============== ===================================== =====================================
clk_core   ``rst_core_n``  The clock must run for at least four  The domain leaves reset on the third
                           cycles (33.3 ns). ``dec_valid`` is 0, rising edge. Sample pairs are
                           and ``ctl_in_ready`` falls with       discarded until the sample side has
                           ``rst_core_n``.                       seen the FIFO flush end, up to ten
                                                                 ``clk_smp`` cycles later.
clk_smp    ``rst_smp_n``   The clock must run for at least four  The domain leaves reset on the third
                           cycles (40 ns). Offered pairs are     rising edge. The first pair written
                           discarded without counting.           carries a discontinuity.
clk_ctl    ``rst_ctl_n``   The clock must run for at least four  The domain leaves reset on the third
                           cycles (80 ns). ``ctl_in_ready`` and  rising edge. ``ctl_in_ready`` rises
                           ``ctl_out_valid`` are 0.              within 12 ``clk_ctl`` cycles of the
                                                                 later of the two releases
                                                                 (``doc/interface.rst`` section 8).
========== =============== ===================================== =====================================

At power-up, ``test_mode`` and ``scan_en`` are held at 0 and all three resets low while the clocks
start. Once each clock has run four cycles, the resets may be released in any order, because a
reset of one domain alone is specified (``doc/interface.rst`` section 8). Configuration packets
are sent once ``ctl_in_ready`` is 1, and samples may be offered at any time. The first transfer is
accepted in the first cycle in which the port's ready is 1.

``test_mode`` may change only while the functional clocks and ``clk_scan`` are stopped low. Each
clock multiplexer is a plain ``sg13g2_mux2_2``, so a change with a clock running can cut a pulse
short at every register of the domain.

4. Power
========

4.1 Supply pins
---------------

The block has one supply domain, VDD and VSS at 1.2 V nominal, with each SRAM's VDDARRAY on VDD.
Metal1 rails follow the rows, Metal5 straps cross the SRAMs' Metal4 supply pins, and TopMetal1
straps run north to south over the whole block. The TopMetal1 straps are the supply pins. The rows
are filled with plain fill cells only, because the kit's decoupling cells break a Metal1 spacing
rule (M1.b) in this layout, so the block adds no decoupling capacitance to the chip's supply.

.. strap table begin

Generated by ``scripts/pin_table.py`` from the final DEF of run 023. Regenerate it rather than edit
it.

The supply pins are the straps listed below, each running from the south edge to the north edge.
Positions are strap centres in x.

=== ========= ====== ========== ============ ========== ===========
Net Layer     Straps Width (um) First x (um) Pitch (um) Last x (um)
=== ========= ====== ========== ============ ========== ===========
VDD TopMetal1 31     5.00       69.80        75.60      2337.80
VSS TopMetal1 31     5.00       32.00        75.60      2300.00
=== ========= ====== ========== ============ ========== ===========

.. strap table end

4.2 Feed points and IR drop
---------------------------

The block's static IR drop is computed with its supply fed only where the chip's TopMetal2 straps
cross its TopMetal1 straps. The chip's straps are assumed to run east to west over the block, at
least 5 um wide, one VDD strap at y = 25 + 100 k um and one VSS strap at y = 75 + 100 k um
(k = 0 to 15) in the block's own coordinates, with a TopVia2 array at every crossing with a block
strap of the same net. That gives 496 feed points on each net. ``scripts/power_sources.tcl`` writes
them into ``signoff/power_sources.toml``, which the sign-off IR analysis reads. The chip must feed
the block at every one of these crossings. A mirrored placement moves them with the block, and a
different strap pitch needs the analysis run again.

The drop from the feed points to the worst cell adds to the chip's own drop from its pads to the
feed points, and the specification's limit of 3% per rail covers both. The share of the limit that
the block uses is listed below, as the sign-off run of run 019 computes it at the typical corner
with the activity of the bench's sustained workload.

============================ ================= ================= =======
Figure                       VDD               VSS               Run
============================ ================= ================= =======
block power, both rails      76.0 mW                             019
clock network's part         27.9 mW, 36.7%                      019
current                      63.4 mA           63.4 mA           019
worst drop in the block      0.801 mV, 0.067%  0.911 mV, 0.076%  019
share of the 3% limit        2.2%              2.5%              019
left to the chip (36 mV)     35.20 mV, 2.933%  35.09 mV, 2.924%  019
============================ ================= ================= =======

The clock network is the tree buffers, clock gates and clock multiplexers. Of the rest, the
registers take 21.5 mW, the SRAM macros 17.6 mW and the combinational logic 9.0 mW.

5. Routing over the block and keep-outs
=======================================

Metal1 to TopMetal1 belong to the block over its whole outline, and the LEF abstract obstructs them
there. The block's signals use Metal2 to Metal5, and its grid uses Metal1, Metal5 and TopMetal1.
Nothing of the block is on TopMetal2.

TopMetal2 belongs to the chip over the whole outline. It carries the supply straps of section 4.2,
and chip signals may use the space between them, up to 45 um wide. Chip wires must not be placed
on Metal1 to TopMetal1 inside the outline.

The signal pins are at the die edge on Metal3 (west and east) and Metal4 (south), so the chip
reaches them from outside the outline and must leave routing room along those three edges. The
north edge has no signal pin and may abut another block. The TopMetal1 straps end at both the north
and the south edge. A second slice mirrored about the x axis and abutted at the north edge puts
VDD straps against VDD straps and VSS against VSS, but no abutted pair has been checked for DRC.

The GDS carries no metal fill, and the block's density has not been checked. The chip's fill must
therefore cover the outline, or the density be checked with the block in place.

6. Test
=======

Scan test uses the ports listed below. In shift mode every register of the block is on a chain and
every tree carries ``clk_scan``.

=============== ===== ======================================================================
Port            Width Use
=============== ===== ======================================================================
``test_mode``   1     1 selects ``clk_scan`` at every clock multiplexer and bypasses the reset
                      synchronizers, static
``scan_en``     1     1 while the chains shift
``clk_scan``    1     25 MHz shift clock
``scan_in``     8     chain inputs, on ``clk_scan``
``scan_out``    8     chain outputs, on ``clk_scan``
=============== ===== ======================================================================

In shift mode the reset inputs act on the registers directly, so they must be held at 1 while the
chains shift. The tester and board may take 16 ns, 40% of the shift period, on each side of every
port, scan and functional alike. Of the test modes only shift is signed off. Capture with
``scan_en`` = 0 is not timed, and no test patterns are delivered. The SRAM arrays are not covered,
since the macros' BIST inputs are tied inactive. In functional mode ``scan_out[k]`` follows the
last register of chain k.

The chains are listed below as the flow stitched them, by placement and within one domain each.

===== ========= ======== =======
Chain Clock     Length   Run
===== ========= ======== =======
0     clk_core  1,298    023
1     clk_core  1,298    023
2     clk_core  1,298    023
3     clk_core  1,298    023
4     clk_core  1,298    023
5     clk_core  1,298    023
6     clk_smp   193      023
7     clk_ctl   504      023
===== ========= ======== =======

A load of the longest chain takes as many cycles of ``clk_scan`` as it has registers. The scan
shift simulation (``make scan-shift``) passed through every chain of the final netlist of run 023.
The first and last register of each chain are in ``scan_chains.txt`` among the views.

7. Timing models
================

7.1 Contents
------------

``make views`` writes the Liberty models with OpenSTA's ``write_timing_model``, from the routed
block with its parasitics: one for mode ``func`` at each corner and one for mode ``shift`` at the
slow corner. A ``func`` model gives setup and hold checks at the inputs, clock-to-output arcs at
the outputs, indexed by output load, and the minimum and maximum clock-tree path of ``clk_core``,
``clk_smp`` and ``clk_ctl``. VDD and VSS are ``pg_pin`` entries with a voltage map, as the LEF
gives them.

Each model comes in two files. ``write_timing_model`` keeps only the latest clock-to-output delay
of each output, which is what the plain model (``dcd_slice_func_slow.lib``) holds. A copy with the
suffix ``_min`` (library ``dcd_slice_func_slow_min``) holds the earliest clock-to-output delay in
the same tables and is otherwise the same. Hold at the chip registers that capture the block's
outputs must be timed with the ``_min`` copy (section 7.3).

The written model is corrected in four places before it is handed off. The error that each
correction removes is listed below, for the slow ``func`` model of run 019.

+------------------------+--------------------------------------------+--------------------------------+---------+
| Arcs                   | Correction                                 | Error without it               | Run     |
+========================+============================================+================================+=========+
| clock-to-output, hold  | ``_min`` copy with the earliest delay of   | hold at ``ctl_out_data``       | 019     |
|                        | each output                                | optimistic by up to 2.29 ns    |         |
+------------------------+--------------------------------------------+--------------------------------+---------+
| reset setup            | delay and recovery time of the worst path  | capture clock latency of       | 019     |
|                        | alone                                      | 1.86 to 2.14 ns counted in     |         |
+------------------------+--------------------------------------------+--------------------------------+---------+
| clock-to-output, setup | output loads of the block's SDC held back  | the SDC's ``set_load`` counted | 019     |
|                        | while the model is written                 | twice, up to 92 ps             |         |
+------------------------+--------------------------------------------+--------------------------------+---------+
| input setup and hold,  | the input transition that the driving      | the driving cell's delay added |         |
| clock-tree paths       | cell (``sg13g2_buf_4``) gives, without its | to every input arc, clock      |         |
|                        | delay                                      | ports included                 |         |
+------------------------+--------------------------------------------+--------------------------------+---------+

The reset inputs are bounded at 8.0 ns from the port with clock latency ignored
(``constraints/common.sdc``). ``write_timing_model`` counts the latency of the capturing clock
into their setup arcs all the same, so each reset's setup arc is written again from its worst
path, as the path delay plus the recovery time at its endpoint.

The models leave out the following:

- The other mode. In a ``func`` model ``clk_scan``, ``scan_en``, ``scan_in`` and ``test_mode``
  carry no arc, and shift timing at the typical and fast corners needs the netlist, SPEF and shift
  SDC of section 8.1.
- The block's internal paths. Register-to-register and SRAM paths and the domain crossings with
  their 8.0 ns bounds are signed off inside the block.
- The reset inputs' asynchronous action. Each reset appears only as a setup check against the
  clock of the synchronizer it reaches, with no hold check.
- OCV derating. The arcs are nominal delays (section 7.3).
- The clock arrival at the block's reference registers, against which the port budgets are set
  (section 7.3).
- Dependence on the input transition. Setup, hold and clock-tree paths are single values, taken at
  the transition of the block's driving cell.
- Power, leakage, pin transition and capacitance limits, and noise.
- The outline. The model's area attribute is not the die area, which the LEF gives.

7.2 Corners and SRAM views
--------------------------

The corners are listed below. The kit's extraction rules are nominal only, so the slow and fast
parasitics are the nominal extraction with its capacitance scaled. The models, and the SDC written
with them, use the cell Liberty that the sign-off reads. This is the flow platform's copy of the
kit's standard-cell library, release 0.1.3, in which each input pin has a single capacitance. The
SRAM views are the kit's, release 1.0.4.

======== ============== ======================== ======= ============================ ============
Corner   Supply, temp.  Cell Liberty             Release SRAM Liberty                 Capacitance
======== ============== ======================== ======= ============================ ============
slow     1.08 V, 125 C  ``slow_1p08V_125C``      0.1.3   ``slow_1p08V_125C``          x 1.12
typical  1.20 V, 25 C   ``typ_1p20V_25C``        0.1.3   ``typ_1p20V_25C``            x 1.00
fast     1.32 V, -40 C  ``fast_1p32V_m40C``      0.1.3   ``fast_1p32V_m55C``          x 0.88
======== ============== ======================== ======= ============================ ============

The kit's release 0.1.4 of the cell library gives each input pin a capacitance range. A chip that
times the block flat, from its netlist and SPEF, with that release will read worse setup than the
models hold. The worst setup slack with each release is listed below, on the final database of
run 019 with its parasitics, at the slow corner in mode ``func``.

=============================== ================== ================================ =======
Cell Liberty                    Input capacitance  Setup slack                      Run
=============================== ================== ================================ =======
platform copy, release 0.1.3    single value       +0.0856 ns, as signed off        019
kit, release 0.1.4              range              -0.4583 ns, 0.544 ns worse       019
=============================== ================== ================================ =======

The kit has no fast SRAM view at -40 C, so the fast corner uses the one at -55 C while the cells
stay at -40 C. Every fast-corner figure of a path that starts or ends at a macro rests on that view
and is an estimate. In run 019 the worst hold path of both modes (+0.0305 ns, fast corner) runs
between two registers, ``u_slot_seq.u_buffer.entries[346]_reg`` and ``ev_report_drop[1]_reg``,
and does not depend on it. The worst hold slack at a macro input is +0.0314 ns in both modes, at
read address pin B_ADDR[5] of the second sample FIFO (``u_smp_ingress.u_fifo_ch1.u_mem``).

7.3 Use at the chip
-------------------

Each corner's model is read as a pair, the plain model for late timing and the ``_min`` copy for
early timing. In OpenSTA this is done as follows:

.. code-block:: tcl

   read_liberty -max dcd_slice_func_slow.lib
   read_liberty -min dcd_slice_func_slow_min.lib

If the plain model is read alone, hold at the chip registers fed by the block's outputs is
optimistic by the spread between the earliest and the latest launch of each output.

The models carry no OCV derate, so the chip must apply its own derate to the block's arcs as to
its cells. The block is signed off with the 0.95 and 1.05 derates of section 3.1.

The port budgets of ``doc/spec.rst`` section 5 count from the clock arrival at a reference register
of the domain (``-reference_pin`` in the SDC of section 8.1), which the model does not contain. At
the chip each budget becomes a delay from the clock edge at the block pin. The reference register's
clock arrival is added to an input delay and taken from an output delay, the latest arrival for
setup and the earliest for hold. The integrator therefore needs that arrival for each clock and
corner, without derate. The reference registers are chosen near the mean register arrival of their
domain, so the mean column of section 3.1 gives it for every clock and corner. In run 019 the
reference registers of the SDC of section 8.1, which are chosen at the slow corner, arrive within
0.001 ns of the mean column at the slow corner, within 0.003 ns at the typical and fast corners
for the functional clocks, and within 0.006 ns for ``clk_scan``. The final stage also reports the
mean register latency of the functional clocks in ``final_clocks.rpt`` (column ``mean_ns``), but
only at the slow corner and as the late, derated arrival, which in run 019 lies 0.10 to 0.11 ns
above the figure that the budgets use. The model check writes the converted constraints of each
view to ``build/views/check/<mode>_<corner>.wrapper.sdc``, and these can serve as the chip's
starting point.

The reset inputs keep the 8.0 ns bound of the block's constraints at the chip, from the port with
clock latency ignored. Their setup arcs then give the block's slack. The outputs' arcs hold no
load of the block's constraints, so the chip's load on each output is counted once.

7.4 Check against the block
---------------------------

``make check-timing-model`` compares each model with the flat block, port by port. The block is
timed in OpenROAD with its SPEF and the SDC of the mode, and the model in a wrapper module in
OpenSTA, with the budgets converted as in section 7.3 and the ``_min`` copy read for early timing.
Both sides are timed without derate. At each port the setup and hold slack are compared, and at a
clock port the latest and earliest insertion delay. The check fails when a difference exceeds
50 ps, when a port is missing from the model or timed on one side only, or when no port is timed.
The results of run 023 are listed below.

================== =========== ================ ================== ====== ===
View               Ports timed Worst difference At                 Result Run
================== =========== ================ ================== ====== ===
func, slow         214 of 225  +0.017 ns        clk_core early     pass   023
func, typical      214 of 225  +0.014 ns        clk_core late      pass   023
func, fast         214 of 225  +0.013 ns        clk_core late      pass   023
shift, slow        220 of 225  +0.024 ns        clk_scan late      pass   023
damaged func, slow 213 of 225  -0.819 ns        ctl_in_ready setup fail   023
================== =========== ================ ================== ====== ===

The ports left untimed in each mode are listed below. They carry no arc in the model and no path
in the block.

====== ===============================================================
Mode   Untimed ports
====== ===============================================================
func   ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``clk_scan``
shift  ``clk_core``, ``clk_smp``, ``clk_ctl``, ``test_mode``, ``scan_en``
====== ===============================================================

``make check-timing-model-bad`` damages the slow ``func`` model in two places: ``dec_valid`` is
removed and the clock-to-output tables of ``ctl_in_ready`` are lengthened by 20%. The check must
fail on these two ports and no other, which it does.

8. Hand-off views
=================

8.1 Views
---------

``make views`` builds the hand-off views from the final database into ``build/views/``, after
``make gds``. ``make views VIEWS_SOURCE=`` takes the database in ``FLOW_BUILD`` as it is, without
running the stages again. None of the views is committed. Each Liberty model is written in an OpenROAD
session of its own, so that no view takes another corner's delays. The views of run 019 were
built from its final database in 1 minute 45 seconds. The views and the checks on them are listed
below.

+----------------------------+----------------------------------+-----------------------------------------------+
| View                       | File                             | Made by                                       |
+============================+==================================+===============================================+
| GDS, with the kit's cell   | ``dcd_slice.gds``                | copy of the flow's ``6_final.gds``, streamed  |
| and SRAM layouts merged    |                                  | by KLayout in ``flow/gds.py``                 |
+----------------------------+----------------------------------+-----------------------------------------------+
| LEF abstract               | ``dcd_slice.lef``                | ``write_abstract_lef -bloat_occupied_layers`` |
|                            |                                  | in ``flow/views.tcl``                         |
+----------------------------+----------------------------------+-----------------------------------------------+
| Liberty, mode func, per    | ``dcd_slice_func_slow.lib``,     | ``write_timing_model`` in ``flow/views.tcl``, |
| corner, latest delays      | ``dcd_slice_func_typ.lib``,      | one session per mode and corner, corrected    |
|                            | ``dcd_slice_func_fast.lib``      | as in section 7.1                             |
+----------------------------+----------------------------------+-----------------------------------------------+
| Liberty, mode func, per    | ``dcd_slice_func_slow_min.lib``, | the same session as the latest delays         |
| corner, earliest delays    | ``dcd_slice_func_typ_min.lib``,  |                                               |
|                            | ``dcd_slice_func_fast_min.lib``  |                                               |
+----------------------------+----------------------------------+-----------------------------------------------+
| Liberty, mode shift, slow  | ``dcd_slice_shift_slow.lib``,    | the same                                      |
|                            | ``dcd_slice_shift_slow_min.lib`` |                                               |
+----------------------------+----------------------------------+-----------------------------------------------+
| netlist without power pins | ``dcd_slice.v``                  | ``write_verilog`` in ``flow/views.tcl``,      |
|                            |                                  | fill cells removed                            |
+----------------------------+----------------------------------+-----------------------------------------------+
| netlist with power pins    | ``dcd_slice_power.v``            | ``write_verilog -include_pwr_gnd`` in         |
|                            |                                  | ``flow/views.tcl``, fill cells removed        |
+----------------------------+----------------------------------+-----------------------------------------------+
| SPEF per corner            | ``dcd_slice_slow.spef``,         | copies of the extraction of                   |
|                            | ``dcd_slice_typ.spef``,          | ``flow/final.tcl``                            |
|                            | ``dcd_slice_fast.spef``          |                                               |
+----------------------------+----------------------------------+-----------------------------------------------+
| SDC per mode               | ``dcd_slice_func.sdc``,          | ``constraints/func.sdc`` and ``shift.sdc``,   |
|                            | ``dcd_slice_shift.sdc``          | read and written again by ``flow/views.tcl``  |
|                            |                                  | in the slow session of the mode               |
+----------------------------+----------------------------------+-----------------------------------------------+
| scan chains                | ``scan_chains.txt``              | copy of the flow's ``scan_chains.rpt``        |
+----------------------------+----------------------------------+-----------------------------------------------+
| model check                | ``check/<mode>_<corner>.log``    | ``make check-timing-model``, with             |
|                            |                                  | ``scripts/check_timing_model.tcl``            |
+----------------------------+----------------------------------+-----------------------------------------------+
| model check, damaged case  | ``check/bad/timing_model.log``   | ``make check-timing-model-bad``, must fail    |
|                            |                                  | on ``dec_valid`` and ``ctl_in_ready``         |
+----------------------------+----------------------------------+-----------------------------------------------+
| LEF against GDS            | standard output                  | ``make check-lef-gds``, with                  |
|                            |                                  | ``scripts/check_lef_gds.py``                  |
+----------------------------+----------------------------------+-----------------------------------------------+
| LEF against GDS, damaged   | ``check/bad/lef_gds.log``        | ``make check-lef-gds-bad``, must fail on      |
| case                       |                                  | ``clk_core`` alone                            |
+----------------------------+----------------------------------+-----------------------------------------------+

The checks read the views in ``build/views/`` and, for the model check, the final database of the
same ``FLOW_BUILD``. They are run by hand after ``make views`` and are not part of
``make signoff``.

The written SDC holds each port budget against a reference register whose clock arrives near the
mean of its domain (``-reference_pin``), as the block's constraints place them. It loses the
comments of the source files, so the reasons for the timing exceptions are read in
``constraints/``. The input transitions that stood in for the driving cells while the models were
written are removed from it, so it keeps the driving cells of the source files.

8.2 LEF abstract
----------------

The abstract is written with ``-bloat_occupied_layers``, so the whole outline is one obstruction on
each layer that the block uses, Metal1 to TopMetal1, with the pin shapes cut out of it. TopMetal2
carries nothing of the block and is left free for the chip (section 5). The supply pins are the
TopMetal1 straps of section 4.1.

``make check-lef-gds`` compares the abstract with the GDS. Each LEF pin must match a labelled pin
shape of the GDS by name, layer and position, the LEF size must equal the GDS outline, the LEF
must obstruct the layers on which the GDS draws, and every GDS shape on those layers must lie
inside an obstruction or a pin. The results of run 023 are listed below.

================== ================================================ ======================= =======
Item               Compared                                         Result                  Run
================== ================================================ ======================= =======
pins               227 (225 signal, 2 supply), by name, layer and   all match               023
                   position
size               LEF size against GDS outline                     equal, 2382.24 x        023
                                                                    1602.72 um
layers             layers drawn in the GDS against layers           Metal1 to TopMetal1 on  023
                   obstructed in the LEF                            both
obstructions       GDS shapes outside obstructions and pins         none                    023
damaged abstract   ``clk_core`` moved 2 um along the south edge     fails on ``clk_core``   023
                                                                    alone
================== ================================================ ======================= =======
