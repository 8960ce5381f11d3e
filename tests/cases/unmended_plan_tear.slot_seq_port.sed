# ============================================================================
# unmended_plan_tear.slot_seq_port.sed
# slot_seq_port with the second plan word gated by the memory enable
# ============================================================================
s/^\( *assign access_enable *= *\).*;$/\1core_mem_enable;/
