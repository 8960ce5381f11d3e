# ============================================================================
# spef.tcl
# Corner copies of an extraction
# ============================================================================

# Corner copies of an extraction, with the wire capacitance scaled by the
# corner and a margin. The extraction can give a net no pins, an empty
# *CONN section that the SPEF reader rejects. It did so for clk_core after
# an ECO round whose detailed route left a path of one point at the pin.
# Such a net is left out of the copies and timed without wire. Returns the
# copies by corner.
proc write_corner_spefs {name {margin 1.0} {suffix ""}} {
    global build rc_scale
    set handle [open $build/$name.spef]
    set text [read $handle]
    close $handle
    set dropped {}
    while {[set at [string first "*CONN\n*CAP\n" $text]] >= 0} {
        set first [string last "*D_NET " $text $at]
        set last [string first "*END\n" $text $at]
        if {$first < 0 || $last < 0} { utl::error FLW 95 "Cannot parse $name.spef." }
        set index [lindex [string range $text $first [expr {$at - 1}]] 1]
        set net $index
        regexp -line "^[string map {* \\*} $index] (\\S+)\$" $text -> net
        lappend dropped $net
        set text [string replace $text $first [expr {$last + 4}]]
    }
    if {[llength $dropped]} {
        utl::warn FLW 96 "$name.spef: [llength $dropped] nets without pins left out: $dropped."
    }
    set files {}
    foreach {corner scale} $rc_scale {
        set file $build/${name}_$corner$suffix.spef
        set handle [open $file w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [expr {$scale * $margin}] PF"]
        close $handle
        dict set files $corner $file
    }
    return $files
}
