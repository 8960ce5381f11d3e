# ============================================================================
# settings.tcl
# Flow settings for dcd_slice by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design       dcd_slice
set threads      8
set clock_ports  {clk_core clk_smp clk_ctl clk_scan}

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir     $kit/sg13g2_stdcell
set sram_dir     $kit/sg13g2_sram
set tech_lef     $cell_dir/lef/sg13g2_tech.lef
set cell_lef     $cell_dir/lef/sg13g2_stdcell.lef
set cell_gds     $cell_dir/gds/sg13g2_stdcell.gds

# SRAM masters by use
set sram_fifo    RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_window  RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_plan    RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_table   RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_masters [list $sram_fifo $sram_window $sram_plan $sram_table]

# Corners: name, cell Liberty, SRAM Liberty suffix
set corners {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
}
set corner_typ   {typ typ_1p20V_25C typ_1p20V_25C}

set sram_lefs {}
foreach master $sram_masters { lappend sram_lefs $sram_dir/lef/$master.lef }

proc corner_libs {cell_suffix sram_suffix} {
    global cell_dir sram_dir sram_masters
    set libs [list $cell_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach master $sram_masters { lappend libs $sram_dir/lib/${master}_$sram_suffix.lib }
    return $libs
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_lib        $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set synth_period_ps  8333
set synth_driver     sg13g2_buf_4
set synth_load_pf    0.006
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}
set min_buffer       {sg13g2_buf_1 A X}
set synth_units      {smp_ingress ctl_link cfg_regs slot_seq traj_store traj_eval
                      corr_lane pilot_est dec_out report_tx}

# Clock gates, latches, tri-states, delay cells, scan flops and the
# wells-only cells stay out of the mapped logic.
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
    sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             CoreSite
set utilization      0.52
set frozen_cell_area 1036088.0
set aspect           1.5
set core_margin      12.0
set halo_pin         40.0
set halo_side        10.0
set min_pin_gap      200.0
set mouth_depth      40.0

# Block pins
set pin_layer_ns     Metal4
set pin_layer_ew     Metal3
set pin_west_ports   {smp_valid smp_frame smp_data[*] clk_smp}
set pin_east_ports   {dec_valid dec_ready dec_data[*] dec_first dec_last dec_error dec_term[*]}
set pin_south_ports  {ctl_in_valid ctl_in_ready ctl_in_data[*] ctl_in_first ctl_in_last
                      ctl_out_valid ctl_out_ready ctl_out_data[*] ctl_out_first ctl_out_last
                      clk_ctl clk_core clk_scan rst_core_n rst_smp_n rst_ctl_n
                      test_mode scan_en scan_in[*] scan_out[*]}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.44
set strap_tm1_width  5.0
set strap_tm1_pitch  75.6
set strap_tm1_offset 20.0
set strap_m5_width   2.0
set strap_m5_pitch   20.0
set strap_m5_offset  5.0

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density    0.60
set setup_trial_uncertainty 0.45
set tie_fanout       8
set tie_reach        40.0
set signal_layers    {Metal1 Metal5}
set clock_layers     {Metal4 Metal5}

# Scan flop for each plain flop
set scan_equivalent {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Chains by domain: clock mux instance and chain count, in scan port order
set scan_domains {
    clk_core u_clk_mux_core 6
    clk_smp  u_clk_mux_smp  1
    clk_ctl  u_clk_mux_ctl  1
}
set async_ports      {rst_core_n rst_smp_n rst_ctl_n}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer  sg13g2_buf_16
# Tree buffers sized to their loads: masters, smallest first, and the
# output transition at the slow corner (ns) at a leaf and above it
set cts_size_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_size_slew    {0.08 0.05}
set cts_cluster_size 8
set cts_leaf_size    6
set cts_cluster_diameter 60
set cts_gate_diameter 150
set cts_buffer_distance 400
set cts_clock_resistance 1.1e-3
set cts_advance_above_mean 0.07
set cts_advance_window 0.5
set cts_advance_reach  400
set cts_advance_rounds 10
set cts_hang_reach   400
set cts_match_tolerance 0.3
set cts_delay_cells  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set cts_hang_buffer  sg13g2_buf_8
set hold_margin      0.03
set setup_margin     0.0
set hold_buffer_percent 8

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

set route_signal_layers {Metal2 Metal5}
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_end_iteration 64
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell     sg13g2_antennanp
set rcx_rules        $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale         {slow 1.12 fast 0.88}
