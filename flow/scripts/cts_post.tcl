# ============================================================================
# cts_post.tcl
# SRAM clocks onto the tree, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The nets of the tree below root that feed clock gates. These end a gated
# subtree ahead of the registers, and an SRAM on them is clocked about 250 ps
# before the flip-flops. That skew gives the macro inputs their 50 ps of hold
# without buffers (on the register leaves, hold repair ran out at 18,966
# buffers) and still leaves the write-back register a whole stage into the
# macro.
proc gate_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set feeds_gate 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match "ICG*" [$master getName]]} {
                set feeds_gate 1
            } elseif {[regexp {^(BUF|CLKBUF|INV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$feeds_gate} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM clock pin joins the gate-feeding net whose driver lies nearest to it
foreach entry $::sram_clock_pins {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set root [$block findNet $root_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [gate_nets $root] {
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

# Scan neighbours on branches up to 130 ps apart need more hold buffers than
# the stock fifth of the cell count
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
