# ============================================================================
# unmended_own_lane.traj_eval.sed
# traj_eval edit that keeps a claimed lane of the other channel
# ============================================================================
s/ | (lane_changed\[lane\] \& kept_fits)//
