# ============================================================================
# unmended_lane_pick.traj_eval.sed
# traj_eval edit that claims the lane only when offering, unchecked
# ============================================================================
s/^\( *assign su_claim\[index\] *= *\)(state != IDLE)/\1(state == OFFER)/
s/^\( *assign offer_open *= *\).*;/\11'b1;/
s/^\( *assign retarget *= *\).*;/\11'b0;/
