=====================================
dcd_slice release notes
=====================================

1. Release 1.0
==============

Release 1.0 of ``dcd_slice`` is commit ``db38284``. Its block is the final database of run 011
(``runs/011-fix-stage.rst``), built from the flow of that commit. From a clean checkout of
``db38284`` the sign-off command gave, with ``signoff run signoff/dcd_slice.toml --release``:

.. code-block:: text

   SIGNOFF PASS dcd_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 19.7 minutes. ``make signoff`` ran once on a second clean checkout of the same
commit for 58.8 minutes. Its sign-off gave the same verdict, and every own script passed except
``check-clock-nets`` (section 4), so the target exits with an error. ``make views`` wrote the hand-off views on that checkout in 13
minutes, and ``make check-timing-model check-lef-gds`` and their damaged-input cases passed and
failed as they must (``doc/integration.rst`` section 8). The build folders of these runs held the
flow stages of run 011, which the content-hashed stamps accepted as up to date.

2. Contents
===========

The release contains:

* the RTL of ``rtl/``, frozen at ``5756af3`` with the ``smp_ingress`` change of the specification's
  section 10, the testbenches, the directed tests and the test cases;
* the constraints of both modes (``constraints/``) and the sign-off configuration (``signoff/``);
* the flow from synthesis to GDS (``flow/``), which ``make gds`` runs and ``make views`` extends to
  the hand-off views;
* the specification, interface, integration notes, design review and run records.

No netlist, database, GDS, SPEF or view is committed. They are rebuilt from the checkout.

3. Figures
==========

The figures of the release come from its release run (``runs/signoff.csv``):

============================================ ============================================
Figure                                       Release 1.0 (run 011)
============================================ ============================================
Setup, worst (func, slow corner)             +0.023 ns
Setup, shift mode (slow corner)              +2.054 ns
Hold, worst (fast corner, both modes)        +0.031 ns
clk_core insertion, latest sink              2.544 ns (limit 2.7 ns)
Skew among unscheduled clk_core registers    0.418 ns (limit 0.6 ns)
Clock-pin slew, typical corner               75.8 ps (limit 150 ps)
Electrical limits                            met
DRC, LVS                                     clean, matched
Power, sustained workload                    73.1 mW
Static IR drop, worst rail                   0.064% (0.77 mV)
Throughput, sustained workload               196.92 Ms/s
Line and branch coverage                     99.04%, 98.16%
Mutants caught, all and control              28 of 30, 19 of 20
Die                                          2376.96 x 1598.94 um
============================================ ============================================

4. Open items
=============

The sign-off command finds nothing open. Three of the project's own targets are missed and stand in
``signoff/pending`` with their figures and causes: 50 clock leaf nets routed over 1.5 times their
pin box, the tree latency budget (2.682 ns against 2.35 ns on placement parasitics, while the
routed trees meet the 2.7 ns insertion limit), and the predict-correct bound of 27 cycles for a
step falling across 2/3 within one burst. ``make signoff`` therefore fails on
``check-clock-nets``, and ``make directed`` reports the bound's miss as listed. The README lists the
known weaknesses, and ``doc/design_review.rst`` the open review findings (R22 and R23).

5. Rebuilding
=============

From a clean checkout, with the tools listed in the README and the IHP SG13G2 kit under
``$PDK_ROOT``, ``make gds`` builds the block on 8 threads (about 3 hours), ``make release`` runs
the release bars and ``make signoff`` the sign-off with the own scripts. ``make views`` then writes
the hand-off views into ``build/views/``, and ``make check-timing-model check-lef-gds`` compares
them with the block. ``build/`` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.
