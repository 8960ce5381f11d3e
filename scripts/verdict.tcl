# ============================================================================
# verdict.tcl
# One PASS or FAIL line a check, and the count of failures, for the
# project's own check scripts
# ============================================================================

set failures 0

# verdict NAME OK DETAIL: prints the line; the name column is $verdict_width wide
proc verdict {name ok detail} {
    global failures verdict_width
    set width [expr {[info exists verdict_width] ? $verdict_width : 22}]
    if {$ok} {
        puts [format "PASS %-*s %s" $width $name $detail]
    } else {
        puts [format "FAIL %-*s %s" $width $name $detail]
        incr failures
    }
}
