=====================================
dcd_slice release notes
=====================================

Release 1.4 below is the current release. ``make signoff`` on ``7e1ec46`` rebuilds it, on
``a89054d`` release 1.3, on ``9f2cbcc`` release 1.2 and on ``3a5958d`` release 1.1.

``rtl/`` has moved on since release 1.4 with the channel return (``doc/lane.rst`` section 3.4),
the look-ahead read of a held terminal and the lane kept for its own channel (``doc/interface.rst``
section 6.3). Run 029 laid it out (``runs/029-own-lane.rst``), and ``make signoff`` on
``d1bfa6d`` gave SIGNOFF PASS with every own script passing, ``check-clocks``,
``check-clock-nets`` and ``check-antennas`` among them. There is no release of that RTL yet: its
views, their checks and ``make release`` were not run. Run 028 laid out the RTL before the lane kept
for its own channel and signed off on ``f978b63``; run 027 missed the clock limits
(``doc/design_review.rst`` R111, R112), and runs 024 and 026 laid out earlier forms and failed the
sign-off.

The GDS of release 1.4 breaks the kit's antenna rule at one SRAM input
(``u_traj_store.u_doppler_mem.u_mem/A_BIST_ADDR[2]``, 225 on Metal2 against 200) when a diffusion
counts only from the metal layer that joins it to the gate (``doc/design_review.rst`` R105). The
sign-off of release 1.4 did not see it. The flow now places diodes at the macro pins and checks the
final GDS with ``make check-antennas``, which passes on the GDS of runs 027, 028 and 029; no release
carries that fix yet.

1. Release 1.4
==============

Release 1.4 of ``dcd_slice`` is the final database of run 023 (``runs/023-lane-check.rst``), built
from synthesis to GDS on RTL that adds the lane check of interface section 6.3, with the trim stage
of commit ``7e1ec46`` after the fix stage. ``make signoff SIGNOFF_FLAGS=--record`` on that build
gave SIGNOFF PASS. Every own script passes except ``check-clock-nets`` (three leaf nets over 1.5
times their box, listed in ``signoff/pending``).

1.1 Changes since release 1.3
-----------------------------

The changes are listed below with their reasons.

=========================== =======================================================================
Change                      Reason
=========================== =======================================================================
Lane check at the offer     A burst whose first samples arrived before the lane chosen for it
                            changed channel was cut and reported BROKEN, while a lane of its channel
                            held them (R87). The chosen lane now passes such a slot, with its hold,
                            to the lowest lane that fits, once that lane can take a burst.
Trim stage                  The fix stage only sizes cells and left one setup endpoint at
                            -0.018 ns behind an ``sg13g2_xor2_1`` driving 0.19 pF of wire. The
                            trim stage buffers such nets at their drivers (R93).
New layout                  The die is 2382.24 x 1602.72 um, and pins follow the new wiring, so the
                            chip takes the pins from release 1.4's LEF (``doc/integration.rst``
                            section 1.1).
=========================== =======================================================================

1.2 Sign-off runs
-----------------

Run 023 built the block once on a clean clone of ``32ec8a8`` at 8 threads on a 15-core machine;
the trim, final and gds stages ran at ``7e1ec46`` on the same build folder.

========================= ============================================================== =======
Run                       Result                                                         Minutes
========================= ============================================================== =======
without the trim stage    ``make signoff``: SIGNOFF FAIL, 28 passed, ``slack`` failed    about 35
                          (setup -0.0179 ns at one endpoint); ``check-clock-nets``
                          failed
make signoff --record     ``make signoff SIGNOFF_FLAGS=--record`` with the trim stage:   about 55
                          SIGNOFF PASS, 29 passed, not applicable frozen, rebuilt,
                          levels, faults and record (recording); every own script
                          passes but ``check-clock-nets``; ``runs/signoff.csv``
                          recorded from it
make views                the hand-off views, one corner a session                       5
view checks               ``check-timing-model`` (worst difference 24 ps) and            5
                          ``check-lef-gds`` (227 of 227 pins) pass; their bad cases fail
                          as they must
make release              on the same checkout and build folder: SIGNOFF PASS, 30        17
                          passed, not applicable frozen, rebuilt, levels and faults;
                          ``record`` compares the build with the recorded figures
========================= ============================================================== =======

1.3 Open items
--------------

The sign-off command finds nothing open. Three of the project's own targets stay missed in
``signoff/pending``: the tree latency budget at placement (2.448 ns against 2.35 ns), the
predict-correct latency of a contended write-back at step 0.76 (R26), and three clock leaf nets
over 1.5 times their box (R94, worst 1.99). Review rows R89 to R92 on the lane check are open, and
the bench does not reach the check (coverage 98.20% of lines, 97.43% of branches). The block was
built once; ``make compare-builds`` was not run on it. The open items of release 1.3 below stand.

2. Release 1.3
==============

Release 1.3 of ``dcd_slice`` is the final database of run 022 (``runs/022-rtl-repairs.rst``), built
from synthesis to GDS by the flow of commit ``a89054d`` on RTL that takes ECO 1's step hold into
``rtl/`` and repairs five faults found at the ports. ``make signoff SIGNOFF_FLAGS=--record`` on that
build gave SIGNOFF PASS with every own script passing.

2.1 Changes since release 1.2
-----------------------------

The changes are listed below with their reasons.

=========================== =======================================================================
Change                      Reason
=========================== =======================================================================
Step hold in ``rtl/``       ECO 1's change (section 3) is part of the RTL, so the block is built
                            from it; ECO 1's patch, stages and configuration run at ``e92bf64``.
Control port at core reset  ``ctl_in_ready`` falls with ``rst_core_n``. It stayed 1 for one or two
                            ``clk_ctl`` edges after the core was in reset, and the words taken then
                            were lost (R78).
Lane choice                 An idle lane takes a slot's channel when the evaluator claims it, before
                            the table read that can wait for a hold. A slot set up in the lane of
                            the other channel after such a wait was reported BROKEN (R79).
Plan write at core reset    The second word of a plan entry write follows its first, so a core
                            reset leaves the entry old or new, never torn (R80).
Pilot symbol after a cut    The sample that comes with a context load takes pilot symbol 0. After a
                            burst cut inside a pilot block with ``PILOT_OFFSET`` 0, the next
                            burst's estimate was wrong (R81).
Latency assertion           The simulation assertion finds the last pilot sample from the effective
                            pilot layout (R82). It is not part of the netlist.
Clock leaves across macros  The fix stage hands the pins of a clock leaf that covers a macro to
                            neighbouring leaves (R86), so no leaf routes over 1.5 times its box.
New layout                  Synthesis of the new RTL gives more cells, and the floorplan, sized from
                            the cell area, makes the die 2378.88 x 1602.72 um. Pin positions and the
                            order of bus bits follow the new wiring, so the chip takes the pins
                            from release 1.3's LEF (``doc/integration.rst`` section 2).
=========================== =======================================================================

2.2 Sign-off runs
-----------------

Build B of run 022 is a clean clone of ``a89054d`` whose build folder took build A's stages up to
the patch stage, which share their stamps, and ran the fix, final and gds stages itself, at 8
threads on a 15-core machine.

========================= ============================================================== =======
Run                       Result                                                         Minutes
========================= ============================================================== =======
B: make signoff --record  ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29      50.9
                          passed, not applicable frozen, rebuilt, levels, faults and
                          record (recording); every own script passes;
                          ``runs/signoff.csv`` recorded from it
B: make views             the hand-off views, one corner a session                       5
B: view checks            ``check-timing-model`` (worst difference 23 ps) and            5
                          ``check-lef-gds`` (227 of 227 pins) pass; their bad cases fail
                          as they must
B: make release           on the same checkout and build folder: SIGNOFF PASS, 30        15.2
                          passed, not applicable frozen, rebuilt, levels and faults;
                          ``record`` compares the build with the recorded figures
========================= ============================================================== =======

Build A (the same flow without the hand-over of leaves across a macro, ``5b3cc40``) also gave
SIGNOFF PASS with 29 passed, but ``check-clock-nets`` failed on one leaf at 1.53 times its box
(``runs/022-rtl-repairs.rst``).

2.3 Open items
--------------

The sign-off command finds nothing open. Two of the project's own targets stay missed in
``signoff/pending``: the tree latency budget at placement (2.427 ns against 2.35 ns) and the
predict-correct latency of a contended write-back at step 0.76 (27 cycles with the held cycles left
out, against 26, R26). Review rows R85 (the context load ahead of the correlator's adders, not
binding in run 022) and R86's open part (the receiving leaf's arrival) are new. The block was built
once; ``make compare-builds`` was not run on it. The open items of release 1.2 below stand, less
R27, whose step hold is now in ``rtl/``.

3. Release 1.2
==============

Release 1.2 of ``dcd_slice`` is ECO 1 on release 1.1's routed block: the final database of run 020
(``runs/020-eco1.rst``), made by the ECO stages of ``flow/eco1.mk`` from release 1.1's final
database, which the same run rebuilt from an empty build folder with run 019's stamps. It was the
current release until release 1.3, and both the block and the ECO are signed off: ``make signoff`` on a clean checkout
of ``9f2cbcc``, started on an empty build folder, gave SIGNOFF PASS for ``signoff/dcd_slice.toml``
and for ``signoff/dcd_slice_eco1.toml``, with every own script passing on both databases.

3.1 Change and reason
---------------------

========================== ========================================================================
Change                     Reason
========================== ========================================================================
Step range (ECO 1)         The delay acceleration could carry a lane's step below 0.5 within a
                           burst, where the predict-correct latency reached 27 to 31 cycles
                           without contention, and a negative step got the read-ahead limit of 3
                           (review row R27). From the first output whose step leaves 0.5 + 2^-9
                           to 1.5 - 2^-9, the lane now keeps the step and drops the acceleration
                           for the rest of the burst (``doc/spec.rst`` section 11.1,
                           ``doc/lane.rst`` section 4.1). The bound of 26 cycles without
                           contention then holds for every burst that the evaluator can start.
How it was made            As an ECO: the RTL and test change is ``eco/01-step-range.patch`` on a
                           copy of the frozen tree, and the netlist change (59 cells a lane, no
                           register) is placed and routed on release 1.1's database with every
                           start cell kept in place (``doc/spec.rst`` sections 11.4 and 11.5).
                           ``rtl/``, the constraints and the flow of release 1.1 are unchanged, and
                           ``make gds`` still rebuilds release 1.1.
What changes at the block  Nothing at the ports, pins, LEF or clock tree. The samples, residuals
                           and written-back Doppler words of a burst whose step reaches the range's
                           edges follow the held step (``doc/integration.rst`` section 1.2).
========================== ========================================================================

3.2 ECO figures
---------------

The ECO added 135 cells (118 of the netlist change, 16 buffers on the two hold selects and one more
net over the fanout limit, one hold buffer), removed none, sized one start buffer up and moved it
one site (the ``[frozen]`` except), and rerouted 389 nets, against its goals of 160, 0, 20 and 400.
Setup at the slow corner went from +0.0856 to +0.0904 ns, since the one cell sized sits on release
1.1's worst path, and hold stayed at +0.0305 ns. Power under the workload went from 76.04 to 76.06
mW, and the clock limits stay met (latest ``clk_core`` sink 2.424 ns, skew 0.393 ns). The
directed test on the patched copy gives at most 26 cycles in every uncontended case, including
steps driven into the hold.

3.3 Sign-off runs
-----------------

========================= ============================================================== =======
Run                       Result                                                         Minutes
========================= ============================================================== =======
make signoff --record     ``make signoff SIGNOFF_FLAGS=--record`` on ``9f2cbcc`` from an  208.1
                          empty build folder: block SIGNOFF PASS (29 passed, not
                          applicable frozen, rebuilt, levels, faults and record); ECO
                          SIGNOFF PASS (30 passed, not applicable rebuilt, levels,
                          faults and record); every own script passes on both
                          databases; ``runs/signoff.csv`` recorded from it
make release              on a copy of that build folder at ``7761913``, which adds       27.5
                          only the recorded figures: block SIGNOFF PASS (30 passed, not
                          applicable frozen, rebuilt, levels and faults), ECO SIGNOFF
                          PASS (31 passed, not applicable rebuilt, levels and faults);
                          ``record`` compares both with the recorded figures
make eco1-views           the ECO's hand-off views; ``check-timing-model`` and            15
                          ``check-lef-gds`` pass; the LEF equals release 1.1's
========================= ============================================================== =======

3.4 Open items
--------------

The sign-off command finds nothing open for either database. Two of the project's own targets stay
missed in ``signoff/pending``: the tree latency budget at placement (2.372 ns against 2.35 ns), which
the ECO does not touch, and the predict-correct latency of a contended write-back at step 0.76 (27
cycles with the held cycles left out, against 26, review row R26). ECO 1 does not fix R26: its first
form only counted differently (``doc/spec.rst`` section 11.2), and the cure that the review proposes,
about one gate a lane, has neither been timed nor been given its tests. R26 stays a listed miss of
``make directed`` and ``make eco-directed``.

Review rows left open by the ECO are R64 (no test compares a held burst's samples with the model),
R67 (a rate word at its end wraps, as in release 1.1) and R70 (the ECO reads two selects from the
pattern of the released netlist; equivalence proves the result). R69 records the one excepted cell.
The ECO's nets rerouted (389) lie close to its goal of 400. The release 1.1 open items below stand,
less R27.

4. Release 1.1
==============

Release 1.1 of ``dcd_slice`` is the final database of run 019 (``runs/019-clean-rebuild.rst``),
built by the flow of commit ``3a5958d`` from an empty build folder. It was the current release until
release 1.2, and the block is signed off: ``make signoff`` on a clean checkout, started on an empty build folder,
gave SIGNOFF PASS with every own script passing.

4.1 Changes since release 1.0
-----------------------------

The changes are listed below with their reasons.

========================== ========================================================================
Change                     Reason
========================== ========================================================================
Read-ahead limit (RTL)     The correction lane's read-ahead limit follows the delay step every
                           cycle instead of the step held from the burst start. The held limit let
                           a step falling below 0.75 within a burst reach 27 cycles of
                           predict-correct latency; every directed step case now meets 26
                           (``doc/spec.rst`` section 10).
Clock trees                Leaves of 6 pins, the late branches hung on earlier trunk nets of their
                           gating domain, scheduled buffers at the SRAM clock pins and the tree
                           stage's clock wires timed at 1.1 ohm a micron. Release 1.0 left 50 clock
                           leaf nets routed over 1.5 times their pin box; release 1.1 brings every
                           sink within 2.7 ns, leaves no leaf net over 1.5 and meets the skew and
                           schedule limits.
Fix stage in two rounds    Each round repairs on its own extraction, so the hold repaired in round
                           1 is timed again on its routes. Registers over their load and the launch
                           registers of short paths take the scan flop of twice the drive.
Leaf hand-over             A leaf routed over 1.45 times its pin box hands a register clock pin to
                           a neighbouring leaf under the same parent or grandparent net, which
                           leaves no leaf net over 1.5.
Re-aim of scheduled macros Both fix rounds aim each scheduled SRAM clock again on the routed
                           extraction by the master of its own buffer, since the route moves the
                           mean register latency (``doc/spec.rst`` section 7.3).
Repeatable synthesis       The design's objects are sorted after each ``splitnets``, whose wire
                           order followed memory addresses. Two rebuilds from empty folders now
                           give equal netlists and DEF, and extractions and GDS equal but for their
                           dates.
Die and pins               The die is 2373.12 x 1598.94 um against 2376.96 x 1598.94 um, since the
                           floorplan sizes the core from the synthesized cell area. The pin placer
                           orders bus bits by the block's wiring, so pin positions and the order of
                           bus bits differ from release 1.0. The chip takes them from release 1.1's
                           LEF (``doc/integration.rst`` section 2).
========================== ========================================================================

4.2 Sign-off runs
-----------------

The runs of release 1.1 were made on two clean clones of ``3a5958d``, each with an empty build
folder, at 8 threads on one 15-core machine. Build B's clone was brought to ``41d84ad``, which adds
only the recorded figures and changes no stage input, before its ``make release``.

========================= ============================================================== =======
Run                       Result                                                         Minutes
========================= ============================================================== =======
A: make signoff --record  ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29      131.4
                          passed, not applicable frozen, rebuilt, levels, faults and
                          record (recording); every own script that it runs passes;
                          ``runs/signoff.csv`` recorded from it
B: make gds               netlists and DEF equal to A's, extractions and GDS equal but   92.7
                          for their dates
B: make views             the hand-off views                                             1.8
B: view checks            ``check-timing-model``, ``check-lef-gds`` pass; their bad      4
                          cases fail as they must
B: make release           SIGNOFF PASS, 30 passed, not applicable frozen, rebuilt,       13.5
                          levels and faults; ``record`` compares B with A's figures
========================= ============================================================== =======

4.3 Open items
--------------

The sign-off command finds nothing open. Two of the project's own targets are missed and stand in
``signoff/pending`` with their figures and causes: the tree latency budget (2.372 ns against 2.35 ns
on placement parasitics, while the routed trees meet the 2.7 ns insertion limit with 2.423 ns) and
the predict-correct latency of a contended write-back at step 0.76 (27 cycles with the held cycles
left out, against 26). ``make directed`` reports that miss and the step carried below 0.5 within a
burst (27 cycles) as listed misses.

The open rows of ``doc/design_review.rst`` are R23 (the ``CNT_OVERFLOW`` guard rests on an untimed
arc), R26 and R27 (the two latency misses above), R29 (the output rate between steps 2/3 and 0.75),
R30 (where a scheduled macro's buffer is hung), R34 and R35 (the late-branch aim and the schedule's
pass count), R40 to R44 and R47 (the hand-over of leaf clock pins), and R54 to R59 (the re-aim of
scheduled macros). The bench catches 28 of 30 mutants and 19 of 20 control mutants. The surviving
mutants and the other known weaknesses are listed in the README.

ECO 1 (``doc/spec.rst`` section 11) is prepared as an RTL and test patch in ``eco/`` that holds the
lane's step in range (R27). It was not part of release 1.1; its database is release 1.2 (section 3).

5. Release 1.0
==============

Release 1.0 of ``dcd_slice`` is commit ``db38284``. Its block is the final database of run 011
(``runs/011-fix-stage.rst``), built from the flow of that commit. From a clean checkout of
``db38284`` the sign-off command gave, with ``signoff run signoff/dcd_slice.toml --release``:

.. code-block:: text

   SIGNOFF PASS dcd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 19.7 minutes. ``make signoff`` ran once on a second clean checkout of the same
commit for 58.8 minutes. Its sign-off gave the same verdict, and every own script passed except
``check-clock-nets`` (section 7), so the target exits with an error. ``make views`` wrote the hand-off views on that checkout in 13
minutes, and ``make check-timing-model check-lef-gds`` and their damaged-input cases passed and
failed as they must (``doc/integration.rst`` section 8). The build folders of these runs held the
flow stages of run 011, which the content-hashed stamps accepted as up to date.


Release 1.0's open items were three missed own targets in ``signoff/pending``: 50 clock leaf nets
routed over 1.5 times their pin box, the tree latency budget (2.682 ns against 2.35 ns on placement
parasitics) and the predict-correct bound of 27 cycles for a step falling across 2/3 within one
burst. ``make signoff`` therefore failed on ``check-clock-nets``. Open review findings were R22 and
R23.

6. Contents
===========

The release contains:

* the RTL of ``rtl/``, frozen at ``5756af3`` with the changes of the specification's section 10,
  the testbenches, the directed tests, the repair tests and the test cases;
* the constraints of both modes (``constraints/``) and the sign-off configuration of the block
  (``signoff/``);
* the flow from synthesis to GDS (``flow/``), which ``make gds`` runs and ``make views`` extends to
  the hand-off views;
* ECO 1, which made release 1.2 and runs at ``e92bf64``: the RTL and test patch (``eco/``), the
  netlist change and its stages on the routed block (``flow/eco1_lane.sv``, ``flow/eco1_map.tcl``,
  ``flow/eco1.tcl``, ``flow/eco1.mk``, and ``scripts/eco1_cells.py``, ``eco1_design.py`` and
  ``eco1_picture.py``) and its sign-off configuration (``signoff/dcd_slice_eco1.toml``);
* the specification, interface, integration notes, design review and run records.

No netlist, database, GDS, SPEF or view is committed. They are rebuilt from the checkout.

7. Figures
==========

The figures of each release come from its sign-off runs. ``runs/signoff.csv`` holds those of run
029, the last block signed off, which is no release. Those of release 1.4 are of run 023's ``make signoff`` and ``check-clocks`` and
``check-clock-nets`` in it, those of release 1.3 of build B's ``make signoff`` in run 022 and
``check-clocks`` in it. Those of release 1.2 are of run 020's ``make signoff`` and,
for the clock limits, of ``make eco1-checks`` in it; those of release 1.1 of build A's ``make
signoff`` and ``check-clocks`` in it:

============================================ ========================== ========================== ========================== ========================== ==========================
Figure                                       Release 1.4 (run 023)      Release 1.3 (run 022)      Release 1.2 (run 020)      Release 1.1 (run 019)      Release 1.0 (run 011)
============================================ ========================== ========================== ========================== ========================== ==========================
Setup, worst (func, slow corner)             +0.083 ns                  +0.094 ns                  +0.090 ns                  +0.086 ns                  +0.023 ns
Setup, func typical and fast                 +2.430 ns, +3.104 ns       +2.454 ns, +3.123 ns       +2.436 ns, +3.098 ns       +2.436 ns, +3.098 ns       not listed
Setup, shift mode (slow corner)              +1.718 ns                  +2.063 ns                  +2.502 ns                  +2.503 ns                  +2.054 ns
Hold, worst (fast corner, both modes)        +0.032 ns                  +0.031 ns                  +0.031 ns                  +0.031 ns                  +0.031 ns
clk_core insertion, latest sink              2.460 ns (limit 2.7 ns)    2.401 ns (limit 2.7 ns)    2.424 ns (limit 2.7 ns)    2.423 ns (limit 2.7 ns)    2.544 ns
Skew among unscheduled clk_core registers    0.513 ns (limit 0.6 ns)    0.529 ns (limit 0.6 ns)    0.393 ns (limit 0.6 ns)    0.392 ns (limit 0.6 ns)    0.418 ns
Scheduled latency error, worst               -0.111 ns (limit 0.15 ns)  -0.137 ns (limit 0.15 ns)  -0.064 ns (limit 0.15 ns)  -0.064 ns (limit 0.15 ns)  not listed
Clock leaf nets over 1.5 times their box     3 of 1,833 (listed)        0 of 1,818                 0 of 1,814                 0 of 1,814                 50
Clock-pin slew, typical corner               79.5 ps (limit 150 ps)     79.4 ps (limit 150 ps)     63.6 ps (limit 150 ps)     63.5 ps (limit 150 ps)     75.8 ps
Largest port skew                            0.114 ns                   0.176 ns                   0.130 ns                   0.129 ns                   not listed
Hold cells, share of cell area               610, 0.84%                 483, 0.67%                 536, 0.71%                 535, 0.71%                 not listed
Electrical limits                            met                        met                        met                        met                        met
DRC, LVS                                     clean, matched             clean, matched             clean, matched             clean, matched             clean, matched
Power, sustained workload                    63.0 mW (clock 14.6 mW)    62.9 mW (clock 14.4 mW)    76.1 mW (clock 27.9 mW)    76.0 mW (clock 27.9 mW)    73.1 mW
Static IR drop, worst rail                   0.054% (0.65 mV)           0.066% (0.80 mV)           0.073% (0.88 mV)           0.076% (0.91 mV)           0.064% (0.77 mV)
Throughput, sustained workload               196.92 Ms/s                196.92 Ms/s                196.92 Ms/s                196.92 Ms/s                196.92 Ms/s
Line and branch coverage                     98.20%, 97.43%             99.05%, 98.20%             99.05%, 98.18%             99.04%, 98.17%             99.04%, 98.16%
Mutants caught, all and control              28 of 30, 18 of 20         28 of 30, 19 of 20         28 of 30, 19 of 20         28 of 30, 19 of 20         28 of 30, 19 of 20
Die                                          2382.24 x 1602.72 um       2378.88 x 1602.72 um       2373.12 x 1598.94 um       2373.12 x 1598.94 um       2376.96 x 1598.94 um
Cell area, utilization                       1,181,144 um2, 55.4%       1,172,044 um2, 55.2%       1,227,910 um2, 57.0%       1,226,139 um2, 57.0%       not listed
============================================ ========================== ========================== ========================== ========================== ==========================

8. Rebuilding
=============

From a clean checkout, with the tools listed in the README and the IHP SG13G2 kit under
``$PDK_ROOT``, ``make gds`` builds release 1.4's block on 8 threads (about 130 minutes in run 023,
beside other work). ``make signoff`` runs it with the sign-off command and the own scripts, and
``make release`` the release bars. ``make views`` writes the hand-off views into ``build/views/``,
and ``make check-timing-model check-lef-gds`` compares them with the database. ``build/`` may be a
link to a cache folder; every stage is redone when the content of its inputs changes. Release 1.3
is rebuilt by ``make signoff`` at ``a89054d``, release 1.2 at ``9f2cbcc`` and release 1.1 at
``3a5958d``.
