# ============================================================================
# unmended_ctl_ready.dcd_slice.sed
# dcd_slice edit that feeds ctl_link the core memory enable
# ============================================================================
s/^\( *\.core_rst_in_n *(\)rst_core_n),$/\1core_mem_enable),/
