# ============================================================================
# views.tcl
# Timing model, abstract, netlist and SDC for integration
# ============================================================================

source flow/settings.tcl

set build   $::env(FLOW_BUILD)
set views   $::env(VIEWS)
set corner  $::env(VIEW_CORNER)
set_thread_count $threads

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------

# Several corners in one session give the fast view the slow clock-to-output.
set table [concat $corners $corner_typ]
set index [lsearch -exact [lmap {name cell_suffix sram_suffix} $table {set name}] $corner]
if {$index < 0} { utl::error FLW 95 "Unknown corner $corner." }
lassign [lrange $table [expr {3 * $index}] [expr {3 * $index + 2}]] name cell_suffix sram_suffix
define_corners $corner
foreach lib [corner_libs $cell_suffix $sram_suffix] { read_liberty -corner $corner $lib }
read_db $build/6_final.odb
read_spef -corner $corner $views/dcd_slice_$corner.spef
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SDC of a mode, as read
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views/dcd_slice_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The driving cell of the block's own SDC would be counted into every arc
# of the model, clock ports included, so it is left out here.
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
write_timing_model -library_name dcd_slice_$corner -cell_name dcd_slice $views/dcd_slice_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views, once
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dcd_slice.lef
    write_verilog -remove_cells $fill_cells $views/dcd_slice.v
}
