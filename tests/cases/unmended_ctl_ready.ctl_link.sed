# ============================================================================
# unmended_ctl_ready.ctl_link.sed
# ctl_link edit that gates ready by the synchronized memory enable
# ============================================================================
/^ *dcd_sync u_sync_core_up (/,/^ *);/ s/\.rst_n (core_rst_in_n)/.rst_n (ctl_rst_n)/
