# ============================================================================
# cts.tcl
# Clock trees, skew schedule and timing repair
# ============================================================================

source flow/common.tcl
source flow/clock.tcl

open_stage $build/4_place.odb
read_constraints
set_parasitics_model

# The fitted clock wire resistance is that of short leaf nets, where vias
# weigh in. On run 014 it timed trunk wires of 200 to 800 um 1.5 to 1.7
# times slower than they routed, and wires over 800 um 3.7 times, which
# put the scheduled plan macro 0.19 ns early and a gated branch 0.62 ns
# before the latest register. Half the resistance times them at 0.5 to
# 0.9 of their routed delay from 100 to 800 um, more evenly than the 1.0
# to 1.7 before, and leaf nets as before.
set_wire_rc -clock -resistance $cts_clock_resistance -capacitance 1.50e-4
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scheduled sinks off the tree
# ----------------------------------------------------------------------------

# The SRAM clock pins are taken off before the tree is built, because the
# builder would put every macro on a macro tree of its own. They are hung
# on the register tree afterwards at their scheduled offset.
set schedule [read_schedule flow/skew_schedule.csv]
set detached {}
foreach group $schedule {
    dict with group {
        foreach iterm [schedule_iterms $instances $pins] {
            set net [$iterm getNet]
            if {$net eq "NULL"} { utl::error FLW 30 "[iterm_name $iterm] has no clock." }
            if {$net ne [root_net $clock]} {
                utl::error FLW 31 "[iterm_name $iterm] is not on the $clock root net."
            }
            $iterm disconnect
            dict lappend detached $name $iterm
        }
    }
}
utl::info FLW 32 "[llength [concat {*}[dict values $detached]]] scheduled clock pins taken off the tree."

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The builder moves each clock mux to the middle of its sinks and builds
# the tree from there. Held at the south pins, or fed from a buffer at the
# pin, the muxes left the latest clk_core register 0.13 ns and 0.42 ns
# later, because the tree then balances every branch to the sink farthest
# from the pin.
place_clock_muxes
detailed_placement

# Fanout of 8 at every level, the library's limit. Two levels of sink
# clusters and 400 um between trunk buffers took the latest clk_core
# register from 2.77 to 2.38 ns on placement parasitics: the H-tree's
# binary levels and the repeaters on its long trunks were most of the
# insertion delay. The builder's dummy loads, buffers that drive nothing
# and only even out the leaves' loads for its own delay model, are left
# out, since every buffer is sized to its load afterwards.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_leaf_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -macro_clustering_size $cts_cluster_size \
    -macro_clustering_max_diameter $cts_gate_diameter \
    -sink_clustering_levels 2 \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

utl::info FLW 35 "[split_clock_fanout $cts_cluster_size] clock nets split to a fanout of $cts_cluster_size."
lassign [pull_leaf_buffers [expr {int($halo_pin * $dbu)}] $cts_cluster_size] moved split handed left
utl::info FLW 38 "$moved leaf buffers moved to their sinks, $split far buffers across a macro, $handed sinks to a sibling leaf, $left leaves left across one."
utl::info FLW 124 "[place_gates_at_roots] clock gates moved to their root buffers across a macro."
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder gives nearly every buffer the largest master, whose input
# loads the net above with 16 fF and whose internal power is paid at every
# edge. Each tree buffer is sized to its load, leaves first (section 7.1 of
# the specification): on run 019's placement this cut the clock network's
# power at placement parasitics by 43% and moved the latest register by
# 0.03 ns.
set sized [size_tree_buffers $cts_size_masters $cts_size_slew]
utl::info FLW 121 "Clock buffers sized to their loads: $sized."
detailed_placement
estimate_parasitics -placement
tee -file $build/cts_trees.rpt {report_clock_latency_summary}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

set target [expr {[mean_register_latency clk_core] + $cts_advance_above_mean}]
set advanced [advance_late_branches clk_core $target $cts_advance_window $cts_advance_reach $cts_advance_rounds]
utl::info FLW 29 [format "%d clk_core branches moved to earlier trunk nets, target %.3f ns." $advanced $target]

tee -file $build/cts_trees.rpt -append {report_clock_latency_summary}

save_stage 4_1_tree

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

apply_schedule $schedule $detached $cts_hang_buffer 4

# ----------------------------------------------------------------------------
# Shift-mode balance
# ----------------------------------------------------------------------------

# In shift mode clk_scan runs through all three trees, so the small
# clk_smp and clk_ctl trees get delay cells at their roots until they
# arrive with clk_core. The scheduled macros load the clk_core tree, so
# this comes after them.
set core_mean [mean_shift_latency clk_core]
foreach clock {clk_smp clk_ctl} {
    set added [match_root_delay $clock $core_mean $cts_delay_cells]
    set mean [mean_shift_latency $clock]
    utl::info FLW 33 [format "%s: %d delay cells, clk_scan mean %.3f ns against %.3f ns." \
        $clock $added $mean $core_mean]
    if {abs($mean - $core_mean) > $cts_match_tolerance} {
        utl::error FLW 34 [format "%s stays %.3f ns from clk_core." $clock [expr {$core_mean - $mean}]]
    }
}

tee -file $build/cts_trees.rpt -append {report_clock_latency_summary}
tee -file $build/cts_schedule.rpt [list report_schedule $schedule]

# ----------------------------------------------------------------------------
# Timing repair with the tree
# ----------------------------------------------------------------------------

# Port budgets follow the mean register arrival once the tree exists.
tee -file $build/cts_sdc.rpt {read_constraints 1}
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

tee -file $build/cts_timing.rpt {report_timing_summary "before repair"}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $build/cts_legal.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

tee -file $build/cts_timing.rpt -append {report_timing_summary "after repair"}
tee -file $build/cts_timing.rpt -append {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $build/cts_timing.rpt -append {report_checks -path_delay min -group_path_count 10 -format end}
tee -file $build/cts_timing.rpt -append {report_checks -path_delay max -fields {slew capacitance fanout} -digits 3}
tee -file $build/cts_trees.rpt -append {report_clock_latency_summary}
tee -file $build/cts_trees.rpt -append {report_latency_levels}
tee -file $build/cts_area.rpt {report_design_area}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

utl::info FLW 39 "[apply_trunk_rule clock_trunk $clock_layers] trunk nets on the double width and spacing rule."

save_stage 4_cts
