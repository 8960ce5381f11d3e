# ============================================================================
# unmended_lane_pick.corr_lane.sed
# corr_lane edit that changes channel at the setup transfer
# ============================================================================
s/^\( *assign chan_change *= *\)su_claim /\1setup_take /
