# ============================================================================
# unmended_lane_pick.corr_lane.sed
# corr_lane edit that changes channel at the setup transfer
# ============================================================================
s/((su_claim && lane_idle)/((setup_take \&\& lane_idle)/
