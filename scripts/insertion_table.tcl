# ============================================================================
# insertion_table.tcl
# Register clock arrivals of the final database by corner
# ============================================================================

# One corner a session: with several corners loaded, a clock's latency
# mixes them. Writes rows of clock, corner, registers, earliest, mean and
# latest arrival in ns, and the registers behind a clock gate, to
# TABLE_OUT.

source flow/common.tcl
source flow/clock.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set clocks [expr {$mode eq "shift" ? {clk_scan} : {clk_core clk_smp clk_ctl}}]

# ----------------------------------------------------------------------------
# Block at one corner
# ----------------------------------------------------------------------------

set entry [expr {$corner eq "typ" ? $corner_typ : [lrange $corners [lsearch -exact $corners $corner] [expr {[lsearch -exact $corners $corner] + 2}]]}]
if {[lindex $entry 0] ne $corner} { utl::error FLW 120 "No corner $corner in the settings." }
lassign $entry name cell_suffix sram_suffix
define_corners $corner
foreach lib [timing_libs $cell_suffix $sram_suffix] { read_liberty -corner $corner $lib }
read_db $build/6_final.odb

set parasitics [expr {$corner eq "typ" ? "$build/6_final.spef" : "$build/6_final_$corner.spef"}]
if {![file isfile $parasitics]} { utl::error FLW 121 "Parasitics $parasitics are missing." }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef -corner $corner $parasitics
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrivals at register clock pins, macros and clock gates left out
# ----------------------------------------------------------------------------

set handle [open $::env(TABLE_OUT) a]
foreach clock $clocks {
    set early {}
    set late {}
    set gated 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match RM_* $cell] || [string match *lgcp* $cell]} continue
        set vertex [lindex [$pin vertices] 0]
        set key [list $clock $corner rise]
        set low [::clock_arrival::edges $vertex rise min]
        set high [::clock_arrival::edges $vertex rise max]
        if {![dict exists $low $key] || ![dict exists $high $key]} continue
        lappend early [expr {[dict get $low $key] * 1e9}]
        lappend late [expr {[dict get $high $key] * 1e9}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { utl::error FLW 123 "[get_full_name $pin] is not in the database." }
        set masters [lmap step [clock_path $iterm] {lindex $step 0}]
        if {[lsearch -glob $masters *lgcp*] >= 0} { incr gated }
    }
    if {![llength $late]} { utl::error FLW 122 "No register of $clock has an arrival at $corner." }
    set middle 0.0
    foreach low $early high $late { set middle [expr {$middle + ($low + $high) / 2}] }
    puts $handle [format "%-9s %-6s %6d %7.3f %7.3f %7.3f %6d" $clock $corner [llength $late] \
        [tcl::mathfunc::min {*}$early] [expr {$middle / [llength $late]}] [tcl::mathfunc::max {*}$late] $gated]
}
close $handle
