# ============================================================================
# unmended_old_channel.traj_eval.sed
# traj_eval edit that never drops the claimed lane
# ============================================================================
/^ *assign drop = /,/;$/c\
  assign drop = 1'b0;
