# ============================================================================
# scan_lib.tcl
# Procedures that the scan stitch and the re-stitch after the clock tree share
# ============================================================================

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "ICG*" $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Ports that the specification calls asynchronous
set ::asynchronous_ports {core_rst_n fabric_rst_n}

# The flop or asynchronous port that drives net through buffers; empty for logic
proc driving_flop {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::asynchronous_ports} {
                return "port"
            }
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] || [string match "DFF*" $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Every scan flop by the clock port behind it; fills ::scan_domain
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
    set ::scan_domain [dict create]
    set flops_by_clock [dict create core_clk {} fabric_clk {}]
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $flops_by_clock $clock]} {
            utl::error FLW 930 "[$inst getName] is clocked by '$clock', not by core_clk or fabric_clk"
        }
        dict set ::scan_domain [$inst getName] $clock
        dict lappend flops_by_clock $clock $inst
    }
    return $flops_by_clock
}

# A chain must not end on a synchronizer's first stage: its D comes from an
# asynchronous port or from a flop of the other clock
proc may_end_chain {inst} {
    # The synchronizers' reset gate hides their source, so their name counts
    if {[string match "*.stage_first*" [$inst getName]]} {
        return 0
    }
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "port"} {
        return 0
    }
    if {$source eq ""} {
        return 1
    }
    set source_name [$source getName]
    if {![dict exists $::scan_domain $source_name]} {
        return 0
    }
    return [expr {[dict get $::scan_domain $source_name] eq [dict get $::scan_domain [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Move the last flop that may end a chain to its end
proc fix_chain_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end_chain [lindex $order $index]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    utl::error FLW 931 "no flop may end a chain of [llength $order]"
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 932 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that drives nothing, and the cells that drove only it, back
# through their inputs. Flops, clock gates and macros stay.
proc remove_dead_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
                return
            }
            lappend drivers $inst
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
}
