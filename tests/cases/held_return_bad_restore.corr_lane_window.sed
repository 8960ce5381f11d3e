# ============================================================================
# held_return_bad_restore.corr_lane_window.sed
# Kept pairs taken from the new channel
# ============================================================================
s/kept_q\[entry\] <= chan ? in_ch0 : in_ch1;/kept_q[entry] <= chan ? in_ch1 : in_ch0;/
