=======================
dcd_slice specification
=======================

1. Design
=========

``dcd_slice`` is the burst demodulator front end for one carrier group of a multi-frequency TDMA
return link. It takes two channelized sample streams, corrects each scheduled burst for its
terminal's predicted delay, delay rate, Doppler and Doppler rate, and passes the corrected samples to
the burst decoder. Pilot blocks in each burst give a residual frequency and frequency rate, which are
reported and written back into the terminal's trajectory, so the terminal's next burst starts from the
corrected prediction. Four slices are placed on the gateway demodulator chip.

The block is built in IHP SG13G2 as one flat hardened level and closed at 120 MHz. It holds seven
SRAM macros and 52,917 logic cells at synthesis with ``LANES`` = 2, which become 73,896 standard
cells as placed and routed in run 008, with tie cells, clock trees and repair and hold buffers. A
flat level is used because the two correction lanes gain nothing from being hardened apart and a
second level would split every port budget and the IR-drop limit. Flat timing across a hierarchy
therefore does not apply.

The plan put the block at about 31,000 cells, and its estimates by unit added up to 35,200. The
logic that implements the function specified here is 1.5 times those estimates. Most of the
difference lies in the two pilot estimators and in the lanes' interpolators and rotators. Each pilot
estimator is 7,660 cells against 3,500: 3,313 in its correlators and control, 1,677 in its
multiplier, 1,534 in the CORDIC arctangent and 1,123 in three adders. Each lane without its
estimator is about 11,930 cells against 8,500, of which the Farrow interpolator takes 3,501 and the
rotator 3,227. A third lane would add about 19,600 cells and a window SRAM, so ``LANES`` stays 2.

The counts by unit are listed below. They come from the map by unit (``synth_units.rpt``) of the
synthesis of run 006, which runs 007 and 008 build on, and leave out the mapper's buffers, which the
floorplan removes. The sign-off size check counts 59,948 cells in the flat netlist mapped for delay,
buffers and ties aside. A derivative of the block starts from the last column, the synthesized
counts rounded to 50. In runs 006 to 008 each logic cell gave 19.6 um2 of cell area at the
floorplan and 1.4 standard cells as placed.

================================ ========== ============== ==================
Unit                             Planned    Run 006        Plan for a
                                                           derivative
================================ ========== ============== ==================
``smp_ingress``                  1,500      1,305          1,300
``ctl_link``                     1,500      1,262          1,250
``cfg_regs``                     2,500      3,480          3,500
``slot_seq``                     1,500      2,344          2,350
``traj_store``                   800        849            850
``traj_eval``                    2,500      2,548          2,550
``corr_lane``, lanes 0 and 1     8,500 each 11,929, 11,937 11,950 each
``pilot_est``, lanes 0 and 1     3,500 each 7,660 each     7,650 each
``dec_out``                      500        956            950
``report_tx``                    400        972            950
clock muxes, reset synchronizers none       15             15
total at ``LANES`` = 2           35,200     52,917         52,915
one more lane, window aside      12,000     19,589, 19,597 19,600
================================ ========== ============== ==================

The ports, packets, registers and the behaviour at them are specified in ``doc/interface.rst``. The
arithmetic of the correction lanes is in ``doc/lane.rst``, that of the evaluator and the pilot
estimator in ``doc/estimator.rst``. Chip integration is covered by ``doc/integration.rst``.

2. Data flow and units
======================

2.1 Units
---------

The units are listed below in data-flow order. ``LANES`` sets the number of correction lanes and is 2.

================ ================== ================================================================
Unit             Clock              Function
================ ================== ================================================================
``smp_ingress``  clk_smp, clk_core  sample capture, frame marker, overflow count, two dual-clock
                                    FIFOs on 2P 256x32 SRAMs, gateway time
``ctl_link``     clk_ctl, clk_core  ``ctl_in`` receive, ``ctl_out`` store-and-forward, two flop
                                    FIFOs across the domains
``cfg_regs``     clk_core           packet decode, registers, carrier table, counters, responses
``slot_seq``     clk_core           slot plan SRAM (two banks), fetch ahead into four entries, start
                                    on gateway time, lane assignment
``traj_store``   clk_core           two 512x64 trajectory SRAMs, port arbiter, terminal holds
``traj_eval``    clk_core           starting values of each burst from the trajectory
``corr_lane``    clk_core           sample window (2P 512x32), delay and phase accumulators,
                                    piecewise-parabolic interpolator, rotator
``pilot_est``    clk_core           pilot correlation, differential phase, arctangent, frequency and
                                    rate, gated and clamped write-back, one for each lane
``dec_out``      clk_core           packing and lane arbitration onto ``dec_*``
``report_tx``    clk_core           residual and bank reports and responses towards ``ctl_out``
================ ================== ================================================================

2.2 Burst flow
--------------

Samples of both channels enter the core one pair a cycle at most and advance the gateway time. Each
lane records one channel into its window at the address given by the gateway time. The sequencer
fetches slot entries ahead, and for each slot the evaluator reads the terminal's trajectory and gives
the chosen lane its starting values. The lane holds them in a shadow set until the burst's first
sample, so it can take the next burst of its channel while the current one drains. From the first
sample on, the delay accumulator gives the input position of every output sample, the interpolator
reads four window taps around it, and the rotator removes the Doppler phase. Corrected samples go to
the decoder and to the lane's pilot estimator, which writes the corrected Doppler terms back into
the table.

Two lanes give two corrected samples a clock, 240 Ms/s, against the 200 Ms/s that two channels offer.
The 20% margin lets a lane whose start was delayed by the terminal interlock catch up from its
window.

2.3 Predict-correct latency
---------------------------

The latency from the last pilot sample to the corrected trajectory in the table is counted from the
cycle in which the last pilot sample's last tap is read from the window, because the time a sample
waits in the window is the delay correction itself. It must be at most 26 cycles without contention.
The stage counts are listed below.

============================================================ =======
Step                                                         Cycles
============================================================ =======
window read into its register                                1
interpolator coefficients and two Horner multiplies          3
rotator table and complex multiply                           3
last correlation accumulate                                  1
arctangent (CORDIC vectoring, two iterations a cycle)        7
residual frequency and rate, each clamped                    4
rate times reference time                                    2
corrected coefficients                                       1
grant at the table arbiter                                   1
SRAM write                                                   1
total                                                        24
============================================================ =======

The differential phase between pilot blocks is taken as the difference of the CORDIC angles, which
needs no complex multiply and saves two cycles against the plan's stage list. The arctangent runs two
iterations a cycle instead of three, because three missed the clock by about 2 ns at the slow corner.

The 24 cycles apply when the taps take the newest tap of the last pilot output (``x[m+2]``) in the
cycle after its window read. The cycles between that point and the cycle in which the output leaves
the taps are the lag, which adds to the 24. Two effects make the lag. A sample read ahead of the taps
waits in the lane's read-ahead queue until the samples ahead of it are taken, and an output whose
integer advance is 0 reuses the taps of the output before it, one cycle later. The read-ahead limit
(``doc/lane.rst`` section 3.3) follows the current step, which the delay acceleration moves during
the burst: three samples while the step is 0.75 or above, two below it. The worst case without
contention is listed below by the step around the last pilot sample. Each range includes its lower
end only.

==================== ========== ========== ======= ==========
Step                 Read-ahead Queue wait Lag     Latency
==================== ========== ========== ======= ==========
1.0 or above         3          0          0       24
0.8 to 1.0           3          1          1       25
0.75 to 0.8          3          1          2       26
0.5 to 0.75          2          1          2       26
==================== ========== ========== ======= ==========

The bound of 26 therefore holds without contention for every step from 0.5 to 1.5, also where the
step crosses 0.75 within the burst. The evaluator gives no starting step outside that range, and the
lane holds the step inside it where the acceleration would carry it out (``doc/lane.rst`` section
4.1, review row R27). The directed latency test (``make directed``) drives eight step cases to their
longest uncontended wait at eight start phases each. The constant steps 0.75, 0.76 and 0.55 and a
step rising from 0.62 to 0.82 reach 26 cycles, a step falling from 0.76 to 0.56 reaches 25, and two
steps that cross 0.75 at the steepest allowed change (2^-10 a sample) within eight outputs of the
last pilot output reach 26 and 25. Steps driven into the hold, falling from 0.52 at two slopes and
rising from 1.45, reach 26, 26 and 24. The test must fail on two altered forms of ``corr_lane``. With
the read-ahead limit held from the burst start the falling step reaches 27, and without the step
hold the step falling from 0.52 reaches 27.

Contention is any cycle, from the cycle before the window read of the newest tap to the table write,
in which the lane's pipeline is held because its output is not taken (``dec_ready`` is 0, or
``dec_out`` serves the other lane), or in which the write-back waits for the table grant behind the
other lane's write-back. The limit does not count contended write-backs. A held cycle also lets the
queue fill while the taps stand still, so its effect can outlast it. The assertion in ``corr_lane``
checks the bound on every write-back in every simulation and leaves out the held cycles and the
cycles spent waiting for the grant.

At step 1.0 a held output leaves no full queue behind it. The read-ahead limit counts the reads
still in flight with the queue, and the taps take a sample every cycle after the hold, so the queue
drains at once. The directed test holds ``dec_ready`` at 0 for 3 to 10 cycles, ending 1 to 39
outputs before the last pilot output, at step 1.0 in 40 bursts. Each of the 30 write-backs with no
held cycle in its counted window took 24 cycles, and the 7 contended ones at most 25 with the held
cycles left out. At slower steps the window keeps reading during a hold until the limit is
reached, and a contended write-back at step 0.76 counts 27 cycles with the held cycles left out, so
the assertion fires on it (review row R26, a listed miss of ``make directed``).

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. They are asynchronous to each other in functional mode, and the
interface holds with each clock up to 300 ppm off its rate.

=========== ======== ============================= =======================================
Clock       Period   Source and pin                Domain
=========== ======== ============================= =======================================
clk_core    8.333 ns chip pad, south edge centre   all processing, SRAMs except FIFO writes
clk_smp     10.0 ns  channelizer, west edge        sample capture, FIFO write ports
clk_ctl     20.0 ns  controller bus, south edge    control stream in and out
clk_scan    40.0 ns  test controller, south edge   every register in scan shift
=========== ======== ============================= =======================================

The ingress FIFOs fill and drop sample pairs (``doc/interface.rst`` section 3.1) only while
``clk_smp`` runs faster than ``clk_core``.

Each functional clock passes a clock multiplexer at its root (``u_clk_mux_core``, ``u_clk_mux_smp``,
``u_clk_mux_ctl``), which selects ``clk_scan`` when ``test_mode`` is 1.

3.2 Modes
---------

The sign-off modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0, three functional clocks) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1, only ``clk_scan``). The flow constraints leave
``test_mode`` and ``scan_en`` free and declare the functional clocks and ``clk_scan`` physically
exclusive at the multiplexer outputs, so placement, tree and repair serve both modes.

3.3 Resets
----------

Each domain has its own reset input, synchronized in ``dcd_reset_sync`` in both directions. The SRAM
enables are cleared one cycle before the registers of the domain. Registers that drive SRAM inputs
have no reset, so a reset never changes a macro input inside its hold window. A plan entry write
that has written its first word writes its second on the next edge (``doc/interface.rst`` section
2.2). Interface section 8
lists what a reset of one domain alone does. In scan test the reset inputs act directly.

3.4 Crossings
-------------

Crossings use three schemes. FIFO pointers cross in Gray code through two-stage synchronizers
(``dcd_sync``), control words cross in small flop FIFOs of the same kind, and the reset status of
one domain reaches the other through a two-stage synchronizer. Every crossing is bounded in the
constraints by a maximum delay of at most 8.0 ns, measured without clock latency.

4. Memories
===========

The seven macros are listed below. Every macro's ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST
inputs are tied inactive, and the bit masks are all ones.

====================== ================================= ===== ================= ================
Use                    Macro                             Count Ports             Size (um)
====================== ================================= ===== ================= ================
ingress FIFO           RM_IHPSG13_2P_256x32_c2_bm_bist   2     A clk_smp, B core 702.83 x 136.97
slot plan              RM_IHPSG13_1P_512x32_c2_bm_bist   1     clk_core          416.64 x 191.34
trajectory tables      RM_IHPSG13_1P_512x64_c2_bm_bist   2     clk_core          784.48 x 191.34
sample windows         RM_IHPSG13_2P_512x32_c2_bm_bist   2     clk_core          685.49 x 219.77
====================== ================================= ===== ================= ================

Their total area is 873,760 um2. A read takes 5.3 ns (256 words) to 6.6 ns (512 words) of the
8.333 ns period at the slow corner, so every read goes straight into a register placed at the
macro's pins. The macros need 0.85 to 1.38 ns of hold on their inputs at the slow corner, which the
skew schedule (section 7.3) reduces by clocking the macros early.

5. Timing budget
================

At the slow corner (1.08 V, 125 C) with 5% derates, 250 ps of setup uncertainty and a scan
register's setup time, a register-to-register stage has about 6.5 ns of logic. The trial placement
is judged with a further 0.2 ns of setup uncertainty, standing for the skew and clock-path derate
that the tree brings, and must reach a worst setup slack of -0.42 ns or better.

The port budgets are listed below. They count from the mean clock arrival at the port registers,
which are not skewed. Minimum delays are 0 ns.

============= ========= ======== ========= ===========================================
Interface     Clock     Input    Output    Note
============= ========= ======== ========= ===========================================
``smp_*``     clk_smp   4.0 ns   --        registered at the port
``dec_*``     clk_core  3.8 ns   3.8 ns    ``dec_ready`` held to the output's budget
``ctl_*``     clk_ctl   9.0 ns   9.0 ns    registered at the port
============= ========= ======== ========= ===========================================

The delay and phase accumulators are loops. Each update is a 32-bit three-input add with its load
select and is written as a carry-save stage and one fast adder, so it completes in one cycle.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall because data flows from west to east. Its core area
is set by a starting utilization of 52%, counted as standard-cell area plus macro area over core
area, from the standard-cell area of the frozen netlist after synthesis and the removal of the
mapper's buffers (``frozen_cell_area`` in ``flow/settings.tcl``). Later netlists keep the outline,
which the sign-off holds as a goal, so their starting utilization is higher. The figures below come
from the floorplan of flow runs 003 to 005.

=========================================== ===============
Quantity                                    Value
=========================================== ===============
standard-cell area at the floorplan         1,036,088 um2
macro area (seven macros)                   873,760 um2
core area at 52%                            3,673,200 um2
core, width x height                        2347.2 x 1564.9 um
north row: macros, gap between them         1787.6 um, 279.8 um
south row: two tables, centre pin gap       1569.0 um, 778.2 um
=========================================== ===============

The logic is about 1.8 times the planned 580,000 um2 of standard cells, mostly in the two pilot
estimators and the interpolators, so the core is 15% larger on each side than the plan's
2,050 x 1,365 um. Every row and column of the plan still fits.

6.2 Macro placement
-------------------

Every macro pin lies on the macro's bottom edge. The north row stands in R0 with its pins facing
south: the slot plan and the two lane windows. The two FIFOs stand on the west edge in R0 and MX,
facing each other across the ingress logic, where the sample pins enter. The south row stands in MX
with its pins facing north: the delay table at the west end and the Doppler table at the east end,
with the gap between them at the centre for the control, clock and test pins. Each macro has at least
40 um of halo on its pin side, and the channel mouths between macros carry soft placement blockages.

6.3 Pins
--------

The pins are placed by interface: ``smp_*`` and ``clk_smp`` on the west edge, ``dec_*`` on the east
edge, and ``ctl_*``, ``clk_ctl``, ``clk_core``, ``clk_scan``, the resets and the test pins in the
centre of the south edge. The north edge has no signal pins.

6.4 Antenna diodes
------------------

A macro input's own wiring inside the SRAM takes up to 41% of the kit's cumulative antenna ratio of
200, and ``check_antennas`` does not count it. A driver's diffusion, and a diode's, protects a gate
only from the metal layer through which it joins the gate, so a route that climbs above Metal2 and
comes down at the pin leaves the pin's Metal2 unprotected. The route stage therefore places a
``sg13g2_antennanp`` diode at every macro input, inside the pin halo in one of the seven rows
nearest the pin that the row cut leaves, under the pin or up to 12 diode widths along the edge.
There it takes no site from the logic and joins the pin's first wire on Metal2. The diodes stay
FIRM, so no later legalization moves them, and each takes its row's orientation, which the
legalizer would otherwise set. The macros' hard keep-outs are removed at that point,
since they have served placement and the rows within 10 um of a macro stay cut. Every gate that a
macro output drives gets a diode beside it, on the side of its pin. The macro tie cells are grouped
at their pins (one tie for up to four pins within 60 um) before the diodes go in, so each diode
stays on its pin's net. Antenna repair after global and detailed routing works as before.

The router's antenna repair judges a net as the kit's deck does, so an ordinary net whose driver
joins a gate's lower metal only through a higher layer can pass it. On the routed block of run 026,
before the ECO round, the strict check below found three such cells, with ratios of 207 to 364. The
diodes stage after the trim stage therefore streams the trimmed block out, runs that check on it,
and gives every signal input of each failing cell a diode beside the cell, then routes the changed
nets (``flow/diodes.tcl``). A failing gate inside a macro or on a clock net is reported and left.

``make check-antennas`` runs the kit's antenna deck on the final GDS, changed so that a diffusion
counts only from the layer that joins it (``scripts/check_antennas.py``), and lists each failing gate
with its lowest failing layer and ratio. It takes the macros' wiring from the GDS.
``make check-antennas-bad`` builds three small layouts (``tests/cases/antenna_cases.py``): a gate under
60 um2 of Metal2 with no diode, with a diode joined only through Metal3, and with the diode joined on
Metal2. The check must fail the first two, the kit's own deck passes the second, and the third must
pass.

7. Clock trees
==============

7.1 Trees
---------

Each domain has its own tree from its clock multiplexer, with a fanout of 8 at most at every level.
In shift mode every tree carries ``clk_scan``, so the ``clk_smp`` and ``clk_ctl`` trees are built to
``clk_core``'s insertion delay within 0.3 ns. The ``clk_core`` insertion delay is at most 2.7 ns at
every sink, and unscheduled ``clk_core`` registers stay within 0.6 ns of skew.

The tree builder places the buffers and sets the levels; it is given ``buf_4``, ``buf_8`` and
``buf_16`` with a ``buf_16`` root, and gives nearly every buffer the ``buf_16`` (2,417 of the 2,442
tree buffers of run 019). A ``buf_16`` presents 17.0 fF at its input at the typical corner, more
than the five register clock pins (2.9 fF each) that a leaf usually drives, and its internal power
is paid at every clock edge; on run 019's placement the leaf buffers alone drew more than half of
the clock network's power. Each tree buffer is therefore sized to its load once the tree is built,
leaves first and then each level above the one below it, so that a buffer sees the input pins of
its loads as sized. It takes the smallest of ``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16`` whose
output transition at the slow corner, read from the Liberty table at its load (the wire of its net
on placement parasitics and the pin capacitance of its loads), stays within 80 ps at a leaf and
50 ps above the leaves, with the input transition taken as the limit of the level above. A buffer
that no size brings within its limit keeps the ``buf_16``. The clock
gates (``slgcp_1``, the only size) and the delay cells keep their cells. The builder's dummy loads,
buffers that drive nothing and only even out the leaves' loads for its own delay model, are not
used.

The largest load that each buffer drives within those limits, from the library's tables at an input
transition of 50 ps, and its input capacitance:

============ =============== ================= ================= =====================
Buffer       Input, typical  Load within 80 ps Load within 50 ps Load within 150 ps,
                             (slow)            (slow)            typical (input 80 ps)
============ =============== ================= ================= =====================
``buf_2``    2.6 fF          20 fF             10 fF             69 fF
``buf_4``    3.7 fF          35 fF             14 fF             137 fF
``buf_8``    8.6 fF          77 fF             37 fF             277 fF
``buf_16``   17.1 fF         153 fF            72 fF             549 fF
============ =============== ================= ================= =====================

The clock-pin bar is 150 ps at the typical corner. A leaf of 6 clock pins and up to 100 um of wire is
about 20 to 35 fF on placement parasitics, which a ``buf_4`` drives within 80 ps at the slow corner,
about 50 ps at the typical one. The limit that binds a routed leaf is the fix stage's 0.13 ns at the
slow corner (section 7.2), which a ``buf_2`` reaches at 36.5 fF, a ``buf_4`` at 69 fF and a ``buf_8``
at 145 fF. A leaf sized at its limit thus has 16 to 68 fF left for the wire that routing adds, about
110 um for a ``buf_2`` and 230 um for a ``buf_4``. A leaf routed round a macro, or one that takes a
pin in the fix stage's hand-over, can use more (``doc/design_review.rst`` R74), and the clock-pin
slew of the routed block is judged by sign-off at every corner. The limit above the leaves is tighter because trunk nets are long: a trunk buffer then
drives its net about as fast as the builder's ``buf_16`` drove the heavier net before, and the
latency stays where it was. In trials on the tree of run 019, limits of 100 ps at a leaf and 70 ps
above made the latest register 0.07 ns later than these limits, and 120 and 80 ps 0.09 ns later,
for 15% and 24% less clock power at placement parasitics; tighter limits (60 and 40 ps) gained at
most 0.06 ns for 18% to 23% more.

The latency of the latest ``clk_core`` register is budgeted by level of the tree at the slow corner
on the flow's fitted wire values (placement parasitics), as below. The sum leaves 0.35 ns of the
2.7 ns for routing. A register without a clock gate has no gate levels, and its trunk also carries
the delay buffers with which the builder balances it against the gated registers; those are sized
like the other buffers, and at their light loads they take ``buf_2`` and ``buf_4``, slower than the
builder's ``buf_16`` (a trial that kept the builder's cells for them left the latest register
within 0.03 ns of this). The figures measured on each run are listed in
``cts_trees.rpt`` by level and in the run record.

=================================================== ========
Level                                               Budget
=================================================== ========
``clk_core`` pin, port wire and clock multiplexer   0.52 ns
trunk, to the clock gate                            1.12 ns
clock gate                                          0.23 ns
buffers below the clock gate                        0.30 ns
leaf buffer and leaf wire                           0.18 ns
total, at most                                      2.35 ns
=================================================== ========

The multiplexer is moved by the tree builder to the middle of its sinks and the tree is built from
there. A multiplexer held at the south pin, or fed by a buffer at the pin, makes the builder balance
every branch to the sink farthest from the pin, which cost 0.13 ns and 0.42 ns in trial runs on the
placement of run 008.

Leaf clusters are built for at most 6 clock pins (a few ``clk_smp`` leaves take 7), with a target
diameter of 60 um that the builder meets for most leaves but not all (in a trial tree on the
placement of run 008, 571 of 1551 register leaves spanned more than 60 um, the largest 451 um). The
rectilinear Steiner tree of pins spread over a box is on average about 1.4 times the box's half
perimeter for 9 pins (a buffer and 8 sinks) and about 1.25 for 7, so 8-pin leaves left many routed
leaf nets over the 1.5 limit of section 7.2 (43 in run 012). At the extracted wire values (about
0.15 fF and 2.2 ohm a micron) 6 clock pins and 100 um of wire are about 35 fF, against the 137 fF at
which a ``buf_4`` leaf reaches the 150 ps clock-pin slew of the typical corner, so a leaf wire may be
several hundred microns long before the slew limit, and a leaf that the sizing gives a ``buf_8`` more.
A leaf net that is routed around a macro is not. Each leaf buffer whose net reaches across a macro or its keep-out is
therefore moved to the median of its sinks. A leaf whose sinks lie on both sides of a macro gets a
second buffer for the far side, driven from the net above when that net has a free load, so both
sides keep one leaf level. Otherwise the sinks on the smaller side join the nearest leaf of the same
net above that lies wholly on their side and has room for them, and only where there is none does
the leaf stay across the macro, counted in the clock-tree log.

The builder moves each clock gate to the middle of its registers' box. Where that middle falls on a
macro, the legalizer puts the gate on either side, and the gate, an ``sg13g2_slgcp_1``, can then
drive its output round the macro. A gate whose net to its parent driver or to its root
buffer crosses a macro is therefore placed back at its root buffer before the tree is legalized.

The tree stage times clock wires at 1.1 ohm a micron, half the fitted value of the leaf nets. Long
trunk nets are routed on Metal4 and Metal5 and their routed delay grows about in proportion to their
length, so the fitted value timed trunk wires of 200 to 800 um 1.5 to 1.7 times slower than they
routed, and wires over 800 um 3.7 times (run 014). The builder, the late-branch step and the skew
schedule all work on that estimate.

The builder balances the ungated register tree against the gated branches with delay buffers at its
root, on its own estimate of the gated branches, and some of its upper clusters span 300 to 400 um,
so the registers below them come after the rest of the tree. After the trees are built, the late
``clk_core`` registers are therefore brought forward in rounds. The target is the mean register
latency before the first round plus 0.07 ns. For each register later than the target, the highest
buffer or clock gate above it whose registers lie no more than 0.15 ns under the target has its
input moved to a trunk net of the same gating domain that is reached earlier and lies within 400 um,
never to the domain's root net (the clock multiplexer or clock gate output). The move may gain at
most 50 ps more than its latest register needs. It is kept only where its registers come earlier
and none falls more than 0.5 ns under the latest register of the round, and the moves onto the clock
path of a register that the round made the latest are taken back. A move never crosses a clock
gate, because the receiving net lies in the moved cell's own gating domain. Branches with no such
net within reach stay as built and are listed in the clock-tree log.

In shift mode ``clk_scan`` runs through all three trees, so the ``clk_smp`` and ``clk_ctl`` trees get
delay cells at their roots, coarse ones first, until their mean register latency is within 20 ps of
``clk_core``'s. A cell that leaves the domain later than it was early, or more than 50 ps after
``clk_core``, comes out again and a finer one is tried, so the balance does not overshoot.

7.2 Clock routing
-----------------

Every clock net that drives only buffers and clock gates (the trunk) is routed on Metal4 and Metal5
with a non-default rule of double width and double spacing (``clock_trunk``). Leaf nets, and the few
nets that drive buffers and registers together, use the signal layers and the default rule, so they
reach the clock pins directly. The global router routes the clock nets before the signal nets, and
detailed routing follows its guides. The ratio of routed length to the pins' bounding box is
reported for every clock net (``scripts/clock_nets.py``), and no leaf net may exceed 1.5. The ECO
stages may size clock buffers but add none to a leaf net; the skew stage below adds delay cells at
clock gate inputs only.

The patch stage routes every clock net again, after the signal routes are finished, because the
router reported broken clock nets on any database that an ECO round had written (run 009). It does
so on the default rule: on the wide rule, among the finished signal routes, trunk nets detoured up
to 4.3 times their box and the latest register came 1 ns late. The trunk of the final database is
therefore on the default rule, and its latency (2.628 ns at the latest register in run 017, 2.719 ns
in run 012, 2.544 ns in runs 010 and 011) comes from the tree as built and routed, with no buffer
added after the trees before the skew stage.

The fix stage after the patch repairs in two rounds, each on the extraction of the database before
it, and routes only the nets that it changed. A net whose driver is sized is routed again, and its
old extraction no longer holds (in run 016 an SRAM data input came back 0.07 pF shorter and missed
hold by 0.056 ns), so the second round repairs hold, slew and setup again on the first round's
routes. The resizer's sizing leaves the clock nets' drivers and sinks as they are. A register whose
own output is over its load limit, or that launches a path still short of 0.05 ns, takes the scan
flop of twice the drive, which has the same function, scan and reset; a launch register is kept at
it only where its endpoint gains at least 5 ps and setup elsewhere does not lose. A capture register
still short may then have its leaf buffer sized down to delay its clock. A size is kept only if no
other setup or hold path loses and the leaf's clock pins stay under 0.13 ns at the slow corner. A
sized leaf also delays the launch clock of its other registers, so the two steps repeat, at most
three times, while an endpoint is short. In run 012 three leaves of lane 0 were sized, two of the
pipeline clock (``pipe_clk``, to ``buf_2`` and ``buf_8``) and one of the estimator's product
registers (``result_clk``, to ``buf_2``), whose net also carried the tree builder's dummy load
(dummy loads are no longer used). A
load that drives nothing does not keep a leaf from being sized. In run 017 two launch registers of
lane 0 took the flop of twice the drive (the interpolator's ``inner2_q[1]_reg``, whose endpoint went
from -0.122 to +0.014 ns, and the pilot estimator's ``angle_carry[5]_reg``), and three leaves were
sized, two of the pipeline clock and one of the product registers; the second round added one hold
cell at the Doppler table's data input.

Sizing cannot mend a path whose last net is long and whose driver has no larger size. The trim stage
after the fix stage therefore reads the fixed block's extraction and, on the worst path to each
endpoint under the fix stage's setup margin (0.08 ns), puts an ``sg13g2_buf_4`` at the driver of
every net whose driver is a logic cell and that has over 0.1 pF of wire, or whose driver has no
larger size in the library and a slow-corner transition over 0.35 ns. Only the new buffers move,
and only the changed nets are routed again; no clock net may change. In run 023 the fix stage left
one endpoint at -0.018 ns, the evaluator's ``su_daccel[30]`` register, fed by an ``sg13g2_xor2_1``
through 0.19 pF of wire at a slew of 2.5 ns, and the trim stage buffered that net alone. In run 024
it left the evaluator's multiplier at -0.091 ns, on a path through two ``sg13g2_o21ai_1`` driving
0.06 pF at 0.9 and 1.0 ns, and with those buffered, lane 0's pilot estimator at -0.013 ns behind an
``sg13g2_a22oi_1`` at 0.38 ns. The rule of 0.35 ns took 21 nets in run 024 and left the final
database at +0.058 ns.

The tree builder balances ``clk_core`` on its own estimate of the wires, and on the routed block of
run 027 the registers spread from 1.904 to 2.739 ns at the slow corner: the latest register over the
2.7 ns limit, the skew over the 0.6 ns limit, and the plan memory 0.48 ns after its schedule. The
causes were few and local (``doc/design_review.rst`` R111), so the skew stage after the trim stage
mends them on the extracted block, aiming the latest register at 2.55 ns and the earliest at 0.565 ns
under it:

- a tree buffer whose loads all lie across a macro from it moves to its loads and hangs on a trunk
  net of its own domain on their side, reached no later than its old input, within 300 um and with
  fewer than 8 loads; a leaf buffer fed from across a macro keeps its place and takes such a net on
  its own side (in run 027, ``clkbuf_5_2__f_core_clk_regs`` drove the register tree's leaf parents
  north of FIFO ch1 from south of it, 0.44 ns, and the slot register's leaf buffer was fed round the
  FIFO's east end);
- a late gated domain whose gate is driven by one of the builder's delay buffers alone loses that
  buffer, where its earliest register stays over the floor (the evaluator's ``daccel_clk``, whose
  registers north of FIFO ch1 came at 2.67 to 2.71 ns);
- a gated domain with at least a tenth of its registers under the floor takes ``sg13g2_buf_1`` cells
  (0.10 ns each at the slow corner) at its gate's clock pin, as many as lift its earliest register
  over the floor, where its latest stays under 2.55 ns; otherwise its early registers, like those
  of the ungated tree, go one by one to a leaf of their domain within 150 um whose registers lie
  within the targets and that has a free load, the leaf nearest the floor first;
- a scheduled buffer more than 0.15 ns late whose feed comes through a drive buffer has the drive
  moved beside the nearest pin of the trunk net of its domain, within 500 um, whose arrival plus
  0.35 ns (the drive and the scheduled buffer) comes nearest the schedule (the plan memory's drive
  sat 870 um from its scheduled buffer, on a full leaf net); a scheduled buffer more than 0.15 ns
  early takes the fewest ``sg13g2_buf_1`` cells at its input that bring it 0.05 ns inside the limit,
  since each cell takes hold margin from the macro's inputs (in the build of the mended lane choice
  lane 1's window came 0.194 ns early, and a what-if of one cell put its data inputs at -0.02 ns
  of hold);
- a diode on a clock net more than 40 um from every other pin of that net goes to the net of the
  clock pin beside it, a register across a macro from its leaf buffer on a leaf routed over 1.45
  times its box goes to a leaf of its domain on its side within 150 um, and a leaf over that ratio
  with no macro in its box hands its registers more than 20 um from the middle of its registers to
  the nearest leaf of their domain within 150 um whose registers lie within the targets, and its
  buffer moves to the middle of the rest (in the build of the mended lane choice a leaf of six
  registers, two of them some 20 um east of the others, stayed at 1.53 of its box after centring).

The bypass, each delay and each move of an early or far register are first timed on the extracted block as
a change of the delay of the arc concerned (the full step at the slow corner, half of it at the fast
one) and kept only where setup stays at 0.06 ns or no worse than before, and hold no worse than
before or at most 0.03 ns under zero, which the closure stage mends. The branch moves, the feed
moves and the leaf clean-up are not timed ahead; the final database's timing and clock checks judge
them. Registers stay in their gating domain, and the loads that the
edits add to a net keep it within the fanout limit of 8, counted as the sign-off counts it, without
the diodes (a trial build of run 028 moved five registers onto one leaf, 10 loads, which the
sign-off's fanout check failed). Only the
moved and new cells are legalized, and only the changed nets are routed again. The fix stage's hand-over of leaf
pins takes along the diodes of the old net that lie nearer to the moved pin than to any other pin of
that net, within 40 um: in run 027 two diodes left behind kept two of the slot buffer's entry leaves
routed round FIFO ch1 at 2.09 and 2.16 times their box.

The trim, skew and diodes stages route new nets after the fix stage's last repair, so the closure stage
after the diodes stage reads the extraction of the block with its diodes. Each signal net over its
slew limit at the slow corner takes an ``sg13g2_buf_8`` at its driver, and each endpoint under
0.02 ns of hold takes an ``sg13g2_buf_1`` at its pin where its setup slack is at least 0.25 ns. A
macro input takes an ``sg13g2_dlygate4sd3_1`` instead, where its setup slack is at least 1 ns,
because an SRAM's hold time grows as its input slew falls: in the build of the mended lane choice a
``sg13g2_buf_1`` at lane 1's window ``A_DIN[8]`` added 0.15 ns, and the hold time rose from 0.84 to
0.99 ns at the slow corner. The hold target also covers the typical corner, which the flow does not
time. Only the new buffers move,
only the changed nets are routed again, and no clock net may change.

The leaf nets that still route over 1.5 times their pin box after the patch stage do so because of
the spread of their pins: in run 017 the 18 such nets routed at 0.90 to 1.14 times the rectilinear
spanning tree of their pins (median 0.94 over all leaves), and their spanning trees were 1.35 to
1.73 times their box. In its first round the fix stage therefore hands register clock pins between
leaves. Each leaf whose pins' spanning tree is over 1.35 times its box and that routes over 1.45
times it gives one register clock pin to a leaf whose buffer hangs on the same parent net, or on
another net driven by a buffer on the grandparent net, so the register keeps its gating domain and
its depth in the tree. A move is taken where the spanning tree of both nets is then at most 1.35
times their box, the pin lies within 120 um of the receiving buffer, the receiving leaf keeps at
most 8 loads, and every other pin of the register has 0.2 ns of setup and 0.1 ns of hold; where none
qualifies two pins trade places, and where neither does a first move within 240 um that takes the
leaf's spanning tree 0.08 nearer may be followed by a second, which may not be found. No buffer is
added, and the second round repairs on the routes that follow. In run 018 the first round changed
36 leaves (26 moves and 11 trades); one leaf kept a spanning tree of 1.42 after a first move, and no
leaf net routed over 1.5 times its box afterwards (worst 1.48).

A leaf whose pin box covers part of a macro routes round the macro whatever the spread of its pins
(the slot buffer's entry leaves in runs 021 and 022 routed at 1.65 and 1.53 times their box), and a
later round's routes can take it over the macro or round it. Each such leaf that routes over 1.2
times its box after the patch stage hands its pins one at a time, at most four, to leaves
under the same parent or grandparent net, taking each time the pin whose move leaves the least of
its box over a macro. The receiving leaf's buffer lies within 120 um of the pin, its box stays off
the macros, its spanning tree within 1.35 times its box and its loads at 8, and the register keeps
the slack margins of the other moves. The hand-over ends when the leaf's box is clear of the macros
or no move lessens its cover. The open findings on this step are
rows R40 to R47 of the design review.

7.3 Skew schedule
-----------------

Skew is scheduled only where the placed or routed timing shows the need. An SRAM read is repaired by
an earlier clock at the macro, which also lowers the hold needed at every macro input. A later clock
at a capture register is used only where an early macro clock cannot serve. The schedule lists each
offset with its reason in ``flow/skew_schedule.csv``. The achieved latency must land within 150 ps of
the schedule at the slow corner. Port registers are never scheduled.

The clock pins of a scheduled macro are taken off the tree before it is built and get a buffer
(``buf_8``) of their own afterwards, once the tree buffers are sized, so each offset is aimed on the
sized tree. Its input joins the tree net whose arrival, with the buffer's delay, lands
nearest the offset, and it stands halfway between that net's driver and the macro's pins. Where a
macro or its keep-out lies between that point and the pins, the buffer stands at the pins instead,
because a buffer legalized on the far side of the macro leaves its leaf net running round it. Where
the buffer then stands more than 400 um from the net's driver, a second buffer next to the driver
takes the long wire, which would otherwise load the trunk net.

The tree stage aims each macro on placement parasitics, and the route moves both the target and the
arrival. In run 018 the routed tree raised the mean register latency by 0.067 ns while the plan
memory's 1.2 mm feed routed faster than estimated, which left that memory 0.134 ns early. In each
of its two rounds the fix stage therefore aims every scheduled macro again on the routed block's
extraction. A macro more than 80 ps from its target may take, on its own buffer, the buffer or delay
cell that brings it nearest, provided its clock pins stay within the leaf slew limit (0.13 ns at
the slow corner) and the worst setup slack does not fall below the lower of zero and its value
before the change. Hold at the macro's inputs is repaired after it. A macro for which no cell
qualifies keeps its buffer. A macro still late after that, whose buffer is fed from a net driven by
a tree buffer, has its buffer's input moved one level up to that driver's input net, where the net
keeps at most 8 loads and the driver's own delay brings the macro nearer its target. Only the first
round moves a buffer, so that the second aims the macro again, by its sizes, on its new routes.

8. Power
========

The supplies are VDD and VSS, with each SRAM's VDDARRAY on VDD. Metal1 rails follow the rows, Metal5
straps run horizontally and cross the SRAMs' Metal4 supply pins, and TopMetal1 straps run vertically
and are the block's supply pins. Signals route on Metal1 to Metal5, and TopMetal2 is left to the chip.
Static IR drop stays within 3% of the supply per rail, fed at the points where the chip's TopMetal2
straps cross the block's TopMetal1 pins (``doc/integration.rst``).

At the sustained workload (the bench's ``test=workload`` run on the final netlist, the typical
corner, extracted parasitics) the block draws at most 68.4 mW, of which the clock network (tree
buffers, delay cells, clock gates and clock multiplexers, with the nets they drive) at most
19.5 mW: 10% and 30% below the block of release 1.1 (76.04 and 27.89 mW). Both are goals of the
block's sign-off configuration.

9. Test
=======

Every register is a scan register and every clock gate is the kit's gate with a test enable, driven
by ``scan_en``. There are eight chains: six in ``clk_core``, one in ``clk_smp`` and one in
``clk_ctl``, so no chain crosses a clock tree and no lockup latch is needed. Chains are stitched by
placement and never end on a synchronizer's first stage. The scan ports stand in the RTL with
``scan_out`` tied low there and are listed as inserted in the sign-off configuration.

10. RTL freeze
==============

The RTL is frozen at the contents of ``rtl/`` in commit ``5756af3``. The runs on the full-size block
after that commit called for no RTL change for timing: placement with setup repair meets the trial
timing gate, and the remaining timing, clock and electrical work is physical. A later change to
``rtl/`` needs a reason from a report line, a review finding or a failing test, named in its commit
message and in ``doc/design_review.rst``, and is followed by the bench, coverage, mutant, equivalence
and gate-level checks of CI.

The changes made after the freeze are listed below with their reasons. Rows three to eight came in
release 1.3 and the ninth row in release 1.4. The last three rows are in ``rtl/`` after release 1.4,
which no release carries yet.

================= =============================================== ===========================================
Unit              Change                                          Reason
================= =============================================== ===========================================
``smp_ingress``   The ``clk_core`` copy of the overflow count     A sample reset clears the Gray overflow
                  passes one more register after the Gray to      count in many bits at once, so the
                  binary conversion, and ``ovf_count`` is forced  two-stage synchronizer can pass a mix of
                  to 0 while the synchronized FIFO restart        old and new bits for one ``clk_core``
                  request (``restart_req_seen``) is 1.            cycle, and a ``CNT_OVERFLOW`` read in that
                                                                  cycle returned neither count. The restart
                                                                  request rises at the same instant and
                                                                  reaches ``clk_core`` at most one cycle
                                                                  after the mixed word, so the added stage
                                                                  lets it mask that word.
``corr_lane``     The read-ahead limit's slow-step flag is taken  A step falling from 0.76 to 0.56 within one
                  every cycle from the delay accumulator's rate   burst kept three samples read ahead and
                  (a new ``rate`` output of ``corr_lane_accum``)  reached 27 cycles of predict-correct
                  instead of once from ``su_step`` at the burst   latency without contention, against the
                  start.                                          bound of 26 (review row R25, ``make
                                                                  directed``).
``corr_lane``     The delay accumulator holds the step once it    A step carried below 0.5 by the
                  leaves 0.5 + 2^-9 to 1.5 - 2^-9 and drops the   acceleration within a burst reached 27
                  acceleration for the rest of the burst          cycles without contention (review row R27,
                  (``doc/lane.rst`` section 4.1). Made as ECO 1   ``make directed``).
                  on release 1.1 (section 11) and taken into
                  ``rtl/`` for release 1.3.
``ctl_link``      ``ctl_in_ready`` and the input FIFO's write are Words were taken for one or two ``clk_ctl``
                  gated by ``rst_core_n`` through a two-stage     edges after the core was in reset and were
                  synchronizer on ``clk_ctl`` that the reset      lost in the flush (review row R78, ``make
                  clears at once, in place of the core's memory   repairs`` test ``ctl_ready``).
                  enable passed through a synchronizer.
``traj_eval``,    The evaluator claims the chosen lane            A slot whose table read waited for a hold
``corr_lane``     (``su_claim``) from taking the slot to the      was set up in a lane that had just changed
                  setup transfer, and an idle lane takes the      channel and held none of its first samples,
                  slot's channel at the claim instead of at the   and was reported BROKEN (R79, test
                  setup transfer.                                 ``lane_pick``).
``slot_seq_port`` The second word of a plan entry write follows   A core reset between the two accesses left
                  its first even where the memory enable has      an entry with the new word 0 and the old
                  dropped in between.                             word 1 (R80, test ``plan_tear``).
``pilot_est``     The sample that comes with a context load takes After a burst cut inside a pilot block, the
                  pilot symbol 0, bypassing the look-ahead        next burst's sample 0 took the cut burst's
                  register.                                       next symbol when ``PILOT_OFFSET`` was 0
                                                                  (R81, test ``pilot_symbol``).
``corr_lane``     The latency assertion finds the last pilot      The raw registers named the wrong sample
                  sample from the effective count and spacing. It for ``PILOT_COUNT`` below 2 or above 8 and
                  is not synthesized into the block.              for a spacing below 16, and the assertion
                                                                  fired on right write-backs (R82, test
                                                                  ``last_pilot``).
``traj_eval``,    At the offer the evaluator checks the chosen    A burst with a delay of -360 samples, set
``traj_store``,   lane against the burst's first sample. A lane   up while the lane of its channel held a
``corr_lane``     that does not record the slot's channel from    burst in its shadow set, went to the idle
                  that sample on passes the slot and its hold to  lane of the other channel, which changed
                  the lowest lane that does, once that lane can   channel after the burst's first samples
                  take a burst (interface section 6.3).           had arrived, and was reported BROKEN with
                                                                  two and three lanes (R87, test
                                                                  ``early_samples``).
``traj_eval``,    A channel change at the claim is tentative.     With two lanes a slot whose first samples
``corr_lane``,    The lane keeps up to 16 pairs of its previous   preceded its set-up claimed the idle lane
``corr_lane_``    channel, and when the evaluator drops it        of the other channel and passed to the
``window``        (``su_drop``) it returns to that channel and    lane of its own channel. The claimed lane
                  writes them back through its window's port B    kept the new channel, and a slot of its
                  (``doc/lane.rst`` section 3.4).                 previous channel set up later found none
                                                                  of its first samples and was reported
                                                                  BROKEN in every frame (R95, test
                                                                  ``old_channel``).
``traj_eval``,    A read of a held terminal is first granted as a With two lanes and slot B's table read
``traj_store``    look-ahead that sets no hold. The evaluator     held about 267 pairs for its terminal, the
                  checks the lanes on it in step 9, so a claimed  claimed lane returned to its previous
                  lane that passes the slot returns before the    channel with 16 kept pairs, and slot C of
                  wait, and then reads the entry again, waiting   that channel, whose first sample came 387
                  for the hold (interface section 6.3).           pairs before its set-up, was reported
                                                                  BROKEN in every frame (R109, test
                                                                  ``held_return``).
``traj_eval``,    At step 9 the evaluator also drops a claimed    With two lanes slot B of one channel was
``corr_lane``     lane that changed channel for the slot when a   set up while the lane of its channel ran A
                  lane that kept the slot's channel fits and can  and held A2, claimed the idle lane of the
                  start the burst in time, its first read less    other channel and kept it, since both lanes
                  than 384 pairs before the end of that lane's    fitted. That lane lost the other channel's
                  last burst (``lane_in_time``, ``lane_changed``, samples, and slot C of that channel, whose
                  ``doc/lane.rst`` section 10.4).                 first sample came before its set-up, was
                                                                  reported BROKEN in every frame (R113, test
                                                                  ``own_lane``).
================= =============================================== ===========================================

No other RTL change is made.

11. ECO 1
=========

ECO 1 changes the correction lane of release 1.1 to close review row R27 (section 2.3), and its
database is release 1.2 (``doc/release.rst``). It was made as an ECO. The RTL and test change is the
patch ``eco/01-step-range.patch``, which ``make eco-copy`` applies to a copy of the committed tree,
and the netlist change is made on release 1.1's routed database (section 11.4). Since release 1.3
the change is part of ``rtl/`` (section 10) and the block is built from it. The ECO's patch, stages
(``flow/eco1.mk``, ``flow/eco1.tcl``, ``flow/eco1_map.tcl``, ``flow/eco1_lane.sv``,
``scripts/eco1_*.py``) and sign-off configuration (``signoff/dcd_slice_eco1.toml``) stay in the
tree, outside the build and CI. They run at commit ``e92bf64``, whose Makefile includes them, on
release 1.1's RTL. Review row R26 is not part of the ECO (section 11.2).

11.1 Step range
---------------

The evaluator packs the starting step from 0.5 to 1.5 - 2^-24, and the delay acceleration, at most
2^-10 a sample, can carry it out of that range within a long burst. Below 0.5 two successive outputs
can reuse the same taps, and the predict-correct latency reaches 27 cycles and more without
contention.

With ECO 1 the acceleration can no longer carry the step out of the range. A step is inside when it
lies from 0.5 + 2^-9 to 1.5 - 2^-9 (``0x0080_8000`` to ``0x017F_7FFF`` as a signed Q8.24 word). From
the first output whose step is not inside, the step keeps its value and the acceleration is dropped
from the position and step sums for the rest of the burst. The position update that follows that
output still takes the acceleration. A starting step that is not inside is held from output 0,
whatever the sign of the acceleration, and the burst runs without acceleration. The recurrence is
given in ``doc/lane.rst`` section 4.1. In ``corr_lane_accum`` the rate keeps its value on such an
output (new input ``rate_hold``) and the acceleration bits that reach the position sum are cleared.
No register is added, and the change adds about 30 cells to each lane (29 in the changed logic,
measured by a separate synthesis of that logic).

Every position increment then lies from 0.5 to below 1.5, so two successive outputs never both have
an integer advance of 0 and no advance exceeds 2. The latency table of section 2.3 rests on this
property, and the bound of 26 holds without contention for every burst that the evaluator can
start. The lane does not bring a word outside the evaluator's range into it: a step forced to a
negative value or above 1.5 at the lane's input is held as it is.

Nothing at the ports or registers shows the hold. No status bit, register or report field is added,
and the burst is corrected, written back and reported like any other, with samples and residuals
that follow the held step. On a link the step starts within 3 x 10^-5 of 1, and only a trajectory
entry or a ``DELAY_SCALE`` that no link gives moves it by 0.5 within one burst.

11.2 Held output (R26)
----------------------

A first form of ECO 1 also stopped window reads in held cycles and counted each read from the second
counted cycle after its issue instead of from its macro read. A review found that this counts one
cycle less than section 2.3 defines whenever the cycle after a read's issue is held, so it weakens
the assertion rather than moving the read: in R26's own case the design's timing stayed the same,
clock for clock, and only the count fell from 27 to 26. That form was not taken, and R26 stays a
listed miss of ``make directed`` in the patched copy.

The cure that the review proposes keeps the count from the macro read and issues no read whose next
cycle will be held, about one gate a lane, which the ECO's cell budget would allow. In 46 runs of the
latency bench on a trial copy it left no assertion firing and every write-back within 26 cycles. It
is not in ECO 1: its path from the decoder's ready through the lane's output stage into the
window's read enable, whose memory clock is scheduled early, has not been timed, and the tests that
it needs (a held run with the lane level with the writer at both pilot offsets, and a must-fail
form that drops the gate alone, review row R63) have not been written. R26 stays a listed
miss with its pending row.

11.3 Tests
----------

``make eco-directed`` runs the directed test of section 2.3 in the patched copy (at ``e92bf64``;
since release 1.3 ``make directed`` runs the same test on ``rtl/``). There the step
falling from 0.52 is a normal case, and two steps driven into the hold at the steepest slope are
added. The testbench checks the position and the step at every output against the recurrence of
``doc/lane.rst`` section 4.1. The form without the hold must fail. Its figures on a copy of commit
``cc57bba`` are listed below, and ``make signoff`` gave the same on a copy of ``9f2cbcc`` (run
020).

=================================================== =============================================
Case                                                Result
=================================================== =============================================
eight step cases of section 2.3                     unchanged, at most 26
steps falling from 0.52 into the hold (two slopes)  26
step rising from 1.45 into the hold                 24
step 0.76, held output (R26)                        27 counted, listed miss as in release 1.1
step carried by the acceleration, as in release 1.1 falls below 0.5, 27, must fail
=================================================== =============================================

``make eco-test`` runs the four-state check, the generated-case check and the bench in the copy. The
generated cases carry steps from 0.70 to 1.00006 only, so none changes under the reference model
with the hold, and no bench case compares samples of a held burst with the model.

11.4 Netlist change on the routed block
---------------------------------------

The ECO changes release 1.1's final database, not a new synthesis of the patched RTL. The netlist
change is written from the RTL diff as a small module, ``flow/eco1_lane.sv``, that sits in front of
the D pins of one lane's 32 rate registers and of ``accel_q[15:9]``. Yosys maps it to 59 cells a
lane (32 of them multiplexers, one at each rate register). No register is added, and every other
register keeps its released logic. With ``load`` for ``start_burst`` and ``advance`` for
``emit_sample``, the module gives the new D inputs from the released ones:

* rate register: its own output where the step is out of range and ``load`` is low, else the
  released D input. Out of range and not loading, the patched RTL keeps the rate whether the lane
  advances or not, so this needs no ``advance``;
* acceleration bits 15 to 9: the released D input, cleared where the step is out of range, ``load``
  is low, and ``advance`` is high or ``started_q`` is low.

``start_burst`` and ``emit_sample`` have no net of their own in the released netlist. The ECO stage
takes two selects of the released D logic instead. ``not load`` is the select of the multiplexers
that load the acceleration registers below bit 9 (select 1 keeps the register). ``keep``, which is
not ``load`` and not ``advance``, is the select that passes a rate register's own output in its
AND-OR gate. Not ``load`` and ``advance`` is then ``not load`` and not ``keep``. The stage traces
each select through its buffers to one net, and it stops if the registers that show the pattern do
not all give the same net. The sign-off's equivalence check proves the result against the
synthesis of the patched RTL (section 11.5), so a wrong reading of the selects fails there.

``make eco1-gds`` runs the stages of ``flow/eco1.mk`` in ``build/eco1/flow``:

1. ``eco1-map``: the module mapped to cells and written as a cell list (``scripts/eco1_cells.py``).
2. ``eco1-route`` (``flow/eco1.tcl``): reads the block's final database with its extraction and
   removes the fill. It adds the cells of both lanes, moves the 78 D pins onto the new nets, and puts
   each new cell that drives a D pin at its register and the others at the mean of their nets'
   pins. ``repair_design`` buffers the two hold selects, whose fanout is 39. Every start cell is
   locked while the new cells are legalized, and the stage stops if a start cell moved or went, or
   if a D-pin cell landed over 25 um from its register. The fill goes back, and only the nets whose
   pins changed are routed again, followed by antenna repair. It saves ``eco1_placed.odb`` before
   routing and ``5_fix_1.odb`` after it.
3. ``eco1-fix``: the second round of the block's fix stage on that database's own extraction,
   which repairs setup, hold, slew and load as it does for the block and routes the nets that it
   changed.
4. ``eco1-final`` and ``eco1-gds``: the block's final and GDS scripts on the ECO's folder, the
   layout picture and a picture of the added cells (``runs/eco1-cells.png``).

Placing the cells at the mean of all their nets' pins was the first form of the stage. It put D-pin
multiplexers up to 700 um from their registers, since the hold selects reach all of a lane's rate
registers. The released D gates then drove those wires with up to 4.2 ns of slew, and setup read
-3.96 ns on the extraction. Cells at their registers are legalized within 15 um of them.

11.5 Sign-off of the ECO
------------------------

``signoff/dcd_slice_eco1.toml`` includes the block's locked limits, supplies and shared settings
(``signoff/dcd_slice_common.toml``). Its RTL is the patched copy, through
``build/eco1/design.json`` (``make eco1-design``). Its ``files.synth`` is the patched copy's own
synthesis (``make eco1-synth``, the block's synthesis script on the copy), against which ``equiv``
proves the ECO's final netlist, and ``rtl`` compares that netlist with the patched RTL. Its
``[frozen]`` table keeps the ports, pins, pin order, outline, placement and clock tree of release
1.1's final database. The netlist and logic are not kept, since the ECO changes them on purpose.
One cell is excepted from placement: the buffer ``fanout21465``. It carries release 1.1's worst
setup path, from lane 0's ``su_step[19]_reg`` into the trajectory evaluator's ``acc_sum[37]_reg``,
which went from +0.086 to +0.072 ns once the changed nets were routed, under the fix round's 0.08 ns
margin. The setup repair sized the buffer from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and legalized
it one site (0.48 um) over, and the path no longer binds. The ECO's goals bound the cells added
(160), removed (0) and resized (20) and the nets rerouted (400). The directed latency targets (at most
26 cycles without contention, R26 listed at 27 counted) are not figures of the sign-off run, so they
cannot be its goals: ``make eco-directed`` (section 11.3) checks them and fails if a listed figure
changes.

At ``e92bf64``, ``make signoff`` runs the block and the ECO from one build folder. Each has its sign-off run, and
each database gets the own scripts: the clock checks, the clock nets and scan shift on the final
netlist (``make eco1-checks`` for the ECO), plus the four-state check and the directed test on the
patched copy (``make eco-test eco-directed``). ``make release`` runs both configurations with the
release bars, and ``make eco1-views`` writes and checks the hand-off views of the ECO's database.
