003 Clock trees and skew schedule
=================================

The clock tree stage was added and run on the placement of commit
``5756af3``. Every tree is built from its domain's clock mux with a fanout
of 8 at every level, the SRAM clock pins of clk_core are hung on the
register tree afterwards at their scheduled offset, and the clk_smp and
clk_ctl trees get delay cells at their roots to arrive with clk_core in
shift mode. Latencies are late arrivals at the slow corner on placement
parasitics.

The first tree used a buffer distance of 100 um. Its clock gates form a
separate tree whose sinks lie 1.16 mm from the root on average, and the
repeaters on those trunks pushed clk_core over the specification's 2.7 ns.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 99
   [INFO CTS-0101]  Average sink wire length 1163.69 um
   [INFO CTS-0102]  Path depth 7 - 7
   clock        sinks   min_ns  mean_ns   max_ns
   clk_core      7755    2.577    2.777    2.969

With 200 um between buffers the same tree reached every register by
2.36 ns. A first attempt to schedule the FIFO write ports (clk_smp) hung
them on a net driven by a root delay cell, whose weak drive then delayed
the whole clk_smp tree by 0.38 ns and left the ports 0.16 ns from their
target. Those ports are now ordinary sinks of the clk_smp tree, their
hold is repaired with delay cells, and delay-cell nets are never used to
hang a scheduled sink.

.. code-block:: text

   [INFO FLW-0049] schedule_window_0 on core_clk_regs: 1.094 ns against 1.134 ns.
   [INFO FLW-0049] schedule_plan_0 on clknet_1_0_1_core_clk: 1.137 ns against 1.161 ns.
   [INFO FLW-0033] clk_smp: 2 delay cells, mean 2.403 ns against 2.206 ns.
   [INFO FLW-0033] clk_ctl: 2 delay cells, mean 2.216 ns against 2.206 ns.
   [INFO RSZ-0032] Inserted 244 hold buffers.

The table compares the two trees and gives the state after repair at
both corners. Slacks are in ns.

=============================  ==============  ==============
Figure                         100 um trunks   200 um trunks
=============================  ==============  ==============
clk_core latency, min to max   2.577 to 2.969  1.916 to 2.358
clk_core skew                  0.392           0.442
Scheduled pins, worst error    not built       -0.075
clk_smp, clk_ctl mean          not matched     2.414, 2.219
Setup WNS slow, after repair   not repaired    0.016
Hold WNS slow, fast            not repaired    0.065, 0.029
Hold cells, share of area      not repaired    244, 0.33%
Standard cells, area (um2)     not repaired    69,973, 1,205,157
=============================  ==============  ==============

Before repair the slow corner missed setup by 0.313 ns (46 endpoints, the
Farrow and pilot multipliers) and hold by 0.680 ns, mostly at the FIFO
write data pins. The figures above are on placement parasitics, not yet
on the routed block.
