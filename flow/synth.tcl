# ============================================================================
# synth.tcl
# Yosys synthesis of dcd_slice to IHP cells
# ============================================================================

yosys -import
source flow/settings.tcl

set out $::env(FLOW_BUILD)
set files $::env(SYNTH_FILES)

# Read
set dont_use [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
read_liberty -lib $synth_lib
foreach master $sram_masters {
    read_liberty -lib $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_slang --keep-hierarchy --top $design {*}$files
hierarchy -check -top $design

# Cell count by unit, from a quick map of the hierarchy
design -save elaborated
synth -top $design -run :fine -booth -arith_tree
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -purge
dfflibmap -liberty $synth_lib {*}$dont_use
abc -liberty $synth_lib {*}$dont_use
opt_clean -purge
tee -q -o $out/synth_hierarchy.rpt stat -liberty $synth_lib

# Modules are unique per instance (name$top.path), so local counts add up
# under the nearest instance of a unit module.
set counts {}
set module ""
set handle [open $out/synth_hierarchy.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^=== (.+) ===} $line -> module]} continue
    if {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        dict set counts $module $count
        set module ""
    }
}
close $handle
set unit_paths {}
dict for {module count} $counts {
    if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> name path] && $name in $synth_units} { lappend unit_paths $path }
}
set units {}
dict for {module count} $counts {
    set unit top
    if {$module eq "design hierarchy"} {
        set unit total
    } elseif {[regexp {^[^$]+\$[^.]+\.(.+)$} $module -> path]} {
        foreach candidate $unit_paths {
            if {($path eq $candidate || [string first "$candidate." $path] == 0)
                && ($unit eq "top" || [string length $candidate] > [string length $unit])} {
                set unit $candidate
            }
        }
    }
    dict incr units $unit $count
}
set handle [open $out/synth_units.rpt w]
puts $handle [format "%-36s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    if {$unit ne "total"} { puts $handle [format "%-36s %8d" $unit [dict get $units $unit]] }
}
puts $handle [format "%-36s %8d" total [dict get $units total]]
close $handle
design -load elaborated

# Flat, without the RTL's assertions
flatten
chformal -remove
delete {t:$print}
synth -top $design -run coarse:check -booth -arith_tree -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops keep their register names for equivalence. splitnets makes its
# single-bit wires in the order of a map keyed by wire addresses, which
# changes from run to run: four syntheses of one commit gave four orders
# of the wires and so of the buffers that insbuf adds below. Sorting the
# design's objects by name after it makes the netlist repeat byte for byte.
splitnets
sort
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $synth_lib {*}$dont_use
opt

# Logic for the slow corner
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_pf"
close $handle
abc -script flow/abc.script -liberty $synth_lib -constr $constraints -D $synth_period_ps \
    {*}$dont_use

# Clean up and tie constants
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
opt_clean -purge

# Reports and netlist
tee -q -o $out/synth_check.rpt check -mapped
tee -q -o $out/synth_stat.rpt stat -liberty $synth_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
