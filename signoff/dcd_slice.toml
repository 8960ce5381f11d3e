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
