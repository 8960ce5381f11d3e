# ============================================================================
# hold_move_fault.traj_store.sed
# Moved hold read from a lane other than the claimed one
# ============================================================================
/ev_move_tag = hold_valid_q/,/move_term   = hold_term_q/s/if (ev_rd_lane == 2'(lane)) begin/if (!(ev_rd_lane == 2'(lane))) begin/
