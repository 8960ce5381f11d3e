# ============================================================================
# dcd_slice_eco1.toml
# Sign-off configuration of ECO 1 on the block's routed database
# ============================================================================

# The same limits, supplies, modes, macros, port budgets and crossings as
# the block. The RTL is the patched copy (make eco-copy, eco1-design), the
# synthesized netlist that equivalence proves the ECO's final netlist
# against is the patched copy's own synthesis (make eco1-synth), and the
# database is the ECO's (flow/eco1.mk).
include = ["signoff/dcd_slice.limits.toml", "signoff/power_sources.toml", "signoff/dcd_slice_common.toml"]
design  = "build/eco1/design.json"

[vars]
flow = "build/eco1/flow"

[files]
synth = "build/eco1/synth/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# The start is the block's final database, which make rebuilds from the
# released inputs. Kept: the ports, their pins, order and outline (the
# ECO changes nothing at the ports), every start cell's place (new cells
# go in free sites; the fill is removed for them and placed again, so fill
# cells differ), and the clock tree (the change adds no register and no
# clock cell). Not kept: the netlist and logic, which the change alters on
# purpose; equivalence with the patched RTL's synthesis stands for them.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 (step range, eco/01-step-range.patch) on the block's routed database"

# The ECO's own targets. Its netlist change is 59 cells a lane (flow/eco1_lane.sv
# mapped), with buffers for the fanout of the two hold selects; no start
# cell goes, and the repair may size a few drivers.
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 400

# The block's power goals hold for the ECO's database too (dcd_slice.toml).
[[goal]]
figure = "power_mw"
max = 68.4

[[goal]]
figure = "clock_power_mw"
max = 19.5
