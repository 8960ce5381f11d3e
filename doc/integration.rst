=================================
dcd_slice chip integration notes
=================================

1. Block
========

``dcd_slice`` is delivered as a hardened block for four placements on the gateway demodulator
chip. The hand-off views are built by ``make views`` into ``build/views/``: GDS, LEF abstract,
Liberty timing models at the slow, typical and fast corners (each written in a session of its own),
the routed netlist, SPEF at each corner and the SDC of each mode. The views are built from the final
database, so they are never older than the layout they describe. They were last built from the
final database of run 008, which meets setup and hold but not every electrical and clock limit.

2. Pins
=======

The block pins lie on Metal3 on the east and west edges and on Metal4 on the south edge, placed by
interface as ``doc/spec.rst`` section 6.3 lists. The north edge has no signal pins, so slices can abut there. The
clock pins ``clk_core``, ``clk_ctl`` and ``clk_scan`` stand at the centre of the south edge and
``clk_smp`` on the west edge, next to the sample pins.

3. Power
========

The supplies are VDD and VSS at 1.2 V nominal. The block's supply pins are its vertical TopMetal1
straps. The chip's horizontal TopMetal2 straps cross them and connect by TopMetal2-to-TopMetal1 vias
at every crossing. TopMetal2 is not used inside the block and is free for the chip's grid over the
whole outline. The static IR-drop figure of the block is taken with its supply fed only at those
crossings, at the TopMetal2 pitch given in ``signoff/power_sources.toml``, which is generated from
the database by ``scripts/power_sources.tcl``. The chip's own drop in its TopMetal2 grid adds to the
block's, and the 3% limit is the block's share.

4. Timing
=========

The port budgets of ``doc/spec.rst`` section 5 hold at the block pins, counted from the mean clock
arrival at the port registers. The chip's clock tree drives ``clk_core`` with the insertion delay of
the neighbouring slices and the decoder, and the block's own ``clk_core`` insertion delay is at
most 2.7 ns at every sink. The Liberty models count arcs from the clock pins, so the chip-level timer
adds only its own clock latency to the block pins.

5. Test
=======

Scan test uses ``test_mode`` = 1 and ``clk_scan`` on every register, with eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 5 are in the ``clk_core`` domain, chain 6 in
``clk_smp`` and chain 7 in ``clk_ctl``. The flow writes the chain order to
``build/flow/scan_chains.rpt``.
