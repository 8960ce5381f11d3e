# ============================================================================
# unmended_early_samples.traj_eval.sed
# traj_eval edit that offers every burst to the claimed lane
# ============================================================================
s/^\( *assign offer_open *= *\).*;/\11'b1;/
s/^\( *assign retarget *= *\).*;/\11'b0;/
