# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching on the database
# ============================================================================

proc block {} { return [ord::get_db_block] }

proc scan_masters {} {
    global scan_equivalent
    return [lmap {plain scan} $scan_equivalent {set scan}]
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Every plain flop becomes its scan twin, with SCE on scan_en and SCD left
# open until the chains are stitched by placement.
proc replace_scan_flops {} {
    global scan_equivalent
    set db [ord::get_db]
    set scan_enable [[[block] findBTerm scan_en] getNet]
    set count 0
    foreach inst [[block] getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_equivalent $plain]} continue
        set master [$db findMaster [dict get $scan_equivalent $plain]]
        set name [$inst getName]
        set twin [odb::dbInst_create [block] $master "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        odb::dbInst_destroy $inst
        $twin rename $name
        incr count
    }
    utl::info FLW 1 "Replaced $count flops by scan flops."
    return $count
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Output pin that drives a net, or NULL at a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The domain of a register: its clock traced back through gates and
# buffers to one of the domain clock muxes.
proc register_domain {inst} {
    global scan_domains
    set roots {}
    foreach {clock mux chains} $scan_domains { dict set roots $mux $clock }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set prefix [lindex [split [$cell getName] .] 0]
        if {[dict exists $roots $prefix]} { return [dict get $roots $prefix] }
        set input NULL
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Net through buffers and inverters towards its source. Synthesis can
# keep a register's complement and put an inverter ahead of the
# synchronizer that samples it (run 024).
proc source_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return $net }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return $net }
        set net [[$cell findITerm A] getNet]
    }
    return $net
}

# A synchronizer's first stage samples a register of another domain, or an
# asynchronous port, with nothing but buffers and inverters between.
proc is_first_stage {inst domain} {
    global async_ports
    set net [source_net [[$inst findITerm D] getNet]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $async_ports} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[[$source getMaster] getName] ni [scan_masters]} { return 0 }
    return [expr {[register_domain $source] ne $domain}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Port net, split from a shared constant if synthesis tied the port low
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} { return $net }
    if {$net ne "NULL"} { $bterm disconnect }
    set net [odb::dbNet_create [block] "${name}_net"]
    $bterm connect $net
    return $net
}

proc remove_idle_ties {} {
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                if {$net ne "NULL"} { odb::dbNet_destroy $net }
                odb::dbInst_destroy $inst
            }
        }
    }
}

# Serpentine order within a group: bands of rows, alternate direction
proc serpentine {registers band} {
    set keyed {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Chains of one domain: equal slices by x, each in serpentine order
proc domain_chains {registers count band} {
    set sorted [lmap item [lsort -integer -index 0 [lmap inst $registers {
        list [lindex [$inst getLocation] 0] $inst
    }]] {lindex $item 1}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chains [serpentine [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] $band]
    }
    return $chains
}

proc stitch_scan_chains {} {
    global scan_domains
    set band [expr {int(20.0 * [[block] getDbUnitsPerMicron])}]

    # Registers by domain
    set domains {}
    set masters [scan_masters]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set domain [register_domain $inst]
        if {$domain eq ""} { utl::error FLW 2 "[$inst getName] reaches no domain clock mux." }
        dict lappend domains $domain $inst
    }

    # Chains in scan port order
    set port 0
    set report {}
    foreach {clock mux count} $scan_domains {
        if {![dict exists $domains $clock]} { utl::error FLW 3 "No registers in $clock." }
        foreach chain [domain_chains [dict get $domains $clock] $count $band] {
            # A chain must not end on a synchronizer's first stage.
            set last [expr {[llength $chain] - 1}]
            while {$last > 0 && [is_first_stage [lindex $chain $last] $clock]} { incr last -1 }
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

            set net [port_net "scan_in\[$port\]"]
            foreach inst $chain {
                connect_pin [$inst findITerm SCD] $net
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create [block] "[$inst getName]__q"]
                    [$inst findITerm Q] connect $net
                }
            }
            set bterm [[block] findBTerm "scan_out\[$port\]"]
            if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
            $bterm connect $net
            lappend report [list $port $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
            incr port
        }
    }
    remove_idle_ties
    return $report
}
