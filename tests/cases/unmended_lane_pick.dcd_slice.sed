# ============================================================================
# unmended_lane_pick.dcd_slice.sed
# dcd_slice edit that claims each lane with its setup offer
# ============================================================================
s/^\( *\.su_claim *\)(su_claim\[lane\])/\1(su_valid[lane])/
