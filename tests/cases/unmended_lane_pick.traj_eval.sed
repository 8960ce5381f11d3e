# ============================================================================
# unmended_lane_pick.traj_eval.sed
# traj_eval edit that claims the lane only when offering
# ============================================================================
s/^\( *assign su_claim\[index\] *= *\)(state != IDLE)/\1(state == OFFER)/
