# ============================================================================
# dcd_slice_common.toml
# Sign-off settings that the block and its ECO share: modes, macros,
# inserted scan, port budgets and clock-domain crossings
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# Scan ports on the tester, and functional ports while the chains shift:
# 40% of the 40 ns shift period on each side.
[[timing.port]]
name      = ["scan_*", "smp_*", "dec_*", "ctl_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan outputs follow the last register of their chains in functional mode.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.3]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctl_link.u_in_fifo.u_ctrl.*_reg", "u_ctl_link.u_out_fifo.u_ctrl.*_reg",
          "u_smp_ingress.u_fifo_ctrl.*_reg", "u_ctl_link.*_peer_flush*_reg",
          "u_smp_ingress.r_peer_flush_unused_reg", "u_smp_ingress.restart_*_reg",
          "u_smp_ingress.ovf_gray[*]_reg"]
reason = "FIFO pointers in Gray code, the flush handshake and the overflow count in Gray code, each through a two-stage dcd_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "rst_ctl_n"]
to     = ["u_rst_sync_core.stage1_reg", "u_rst_sync_smp.stage1_reg", "u_rst_sync_ctl.stage1_reg",
          "u_ctl_link.u_sync_core_up.stage1_reg", "u_ctl_link.core_up_ctl_reg"]
modes  = ["func"]
reason = "each reset input enters its domain's dcd_reset_sync, which synchronizes assertion and release; rst_core_n also enters a dcd_sync on clk_ctl and clears both its stages at once, so that ctl_in_ready is 0 before the core is in reset and until the control side sees the core released"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl_link.u_in_fifo.g_entry[*].word[*]_reg", "u_ctl_link.u_out_fifo.g_entry[*].word[*]_reg"]
reason = "control FIFO words, read only at the address that the synchronized Gray write pointer has passed"
