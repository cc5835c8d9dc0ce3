# ============================================================================
# cts_post.tcl
# SRAM clocks onto the tree, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The ungated nets of the tree below root whose loads include flip-flop
# clock pins. Clock gates count as sequential masters, but they sit a gated
# subtree ahead of their registers, so the nets that feed them are too early
# and the nets behind them carry another enable.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
                set has_register 1
            } elseif {[regexp {^(BUF|CLKBUF|INV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM clock pin joins the leaf net whose driver lies nearest to it
foreach entry $::sram_clock_pins {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set root [$block findNet $root_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        set best $root
    }
    $pin connect $best
    puts "Clock tree: $name/clk on [$best getName]"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(DUMAGUETE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
