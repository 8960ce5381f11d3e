# ============================================================================
# extract.tcl
# Parasitics of a routed database by corner
# ============================================================================

source flow/common.tcl
source flow/spef.tcl

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own and saves nothing back.
set name $::env(EXTRACT_NAME)
read_db $build/$name.odb

# The kit's extraction rules are nominal. Slow takes 12% more capacitance
# and fast 12% less, the spread of the kit's other rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$name.spef

set handle [open $build/$name.spef]
set text [read $handle]
close $handle
if {![string match "*\\*C_UNIT 1 PF*" $text] || ![string match "*\\*D_NET*" $text]} {
    utl::error FLW 90 "Extraction of $name found no routed net."
}
unset text
write_corner_spefs $name
utl::info FLW 91 "Parasitics of $name written for [dict keys $rc_scale]."
