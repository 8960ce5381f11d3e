# ============================================================================
# unmended_plan_tear.slot_seq_port.sed
# slot_seq_port edit that starts a plan write without looking ahead
# ============================================================================
s/^\( *assign access_enable *= *\).*;$/\1core_mem_enable;/
