# ============================================================================
# dcd_slice.toml
# Sign-off configuration of the dcd_slice block
# ============================================================================

include = ["signoff/dcd_slice.limits.toml", "signoff/power_sources.toml", "signoff/dcd_slice_common.toml"]
design  = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# The block's power goals at the sustained workload: 10% below the block
# of release 1.1 (76.04 mW) and 30% below its clock network (27.89 mW),
# both sign-off figures, reached by sizing the tree buffers to their
# loads (doc/spec.rst section 7.1).
[[goal]]
figure = "power_mw"
max = 68.4

[[goal]]
figure = "clock_power_mw"
max = 19.5
