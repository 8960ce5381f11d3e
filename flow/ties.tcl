# ============================================================================
# ties.tcl
# The dont_touch mark on tie nets
# ============================================================================

# Tie nets are dont_touch from placement on: a repair buffer on one hides
# the constant from the timer. Antenna repair must be free to put a diode
# on one, so the mark is lifted around it and set again afterwards.
proc mark_tie_nets {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch $flag }
        }
    }
}
