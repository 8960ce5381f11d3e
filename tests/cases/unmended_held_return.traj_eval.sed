# ============================================================================
# unmended_held_return.traj_eval.sed
# traj_eval edit that drops the look-ahead read of a held terminal
# ============================================================================
s/^\( *assign ev_rd_ahead *= *\).*;$/\11'b0;/
