# ============================================================================
# latency_step_unheld.sed
# corr_lane edit that lets the acceleration carry the step
# ============================================================================
s/^\( *assign step_hold *= *\).*;$/\11'b0;/
