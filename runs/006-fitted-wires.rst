006 Fitted wire model, placement repair and shallower trees
===========================================================

This run took the flow of commit ``1aae8c3`` (wire values fitted to the
extraction of run 004, tie nets kept out of repair) from synthesis to
detailed routing on 8 threads, with two side trials on copies of its
databases. It decided three changes of commit ``53e03ab`` and one of
commit ``ce88a38``; its own route was not finished.

Placement. The trial timing with the fitted wires is the figure recorded
in run 004. The report check now passes: no tie net is buffered, and no
SRAM BIST pin is unconstrained.

.. code-block:: text

   worst slack max -0.885        (slow, ideal clocks, 0.45 ns uncertainty)
   tns max -42.590
   FLOW REPORTS PASS

The worst paths are unrepaired logic: a Farrow output path of 35 gates
with single-strength cells driving 0.05 pF at 0.6 ns slews. A trial
``repair_timing -setup`` on that placement took 10 s and brought the slack
from -0.685 to -0.037 ns at the flow's uncertainty, -0.237 ns at the trial
uncertainty, inside the gate of -0.42 ns. Placement now repairs setup
after legalization (commit ``53e03ab``).

Clock trees. With the fitted clock wires the tree of run 003's settings
(200 um between buffers) reached the latest clk_core register at 2.769 ns,
over the specification's 2.7 ns. The path to it has an H-tree of binary
levels to the clock gates (0.77 to 1.45 ns) and another below the gate
(1.67 to 2.44 ns), and a 520 um leaf net. The tree builder also moves the
clock mux to the middle of its tree (a clock gater to it), so the port's
net runs 720 um to it. A trial with two levels of sink clusters and 400 um
between trunk buffers gave:

=============================  ==============  ====================
Figure                         200 um, binary  400 um, two clusters
=============================  ==============  ====================
clk_core latency, min to max   2.377 to 2.769  2.001 to 2.380
clk_core mean                  2.561           2.239
Setup WNS slow after repair    -0.036          -0.024
Hold WNS slow, fast            +0.013, +0.015  +0.009, +0.020
=============================  ==============  ====================

Route. Global routing had no overflow (Metal2 46.3%, Metal3 46.8%), and
detailed routing reached no violation in eight iterations and 15 minutes.
The antenna repair after it then stopped on a tie net that placement had
marked dont_touch:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 48 net violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net tiehi_646_net

Commit ``ce88a38`` lifts the mark around each antenna repair. The netlist
check of this run's tree also found 18 clock split buffers whose output
net had the buffer's name, the cause of the renames in run 005; those nets
are now named ``<cell>_net``.
