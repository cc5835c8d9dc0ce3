# ============================================================================
# cts_rebalance.tcl
# Trial: the tree builder's delay buffers taken out again after the
# clock-tree stage's own leaf moves and splits
# ============================================================================

# No stage runs this file; it is the trial of run R32 (runs/r32_rebalance_trial.rst).
# Run from the repository root on a clock-tree database as:
#   REBALANCE_DB=build/flow/results/asap7/dumaguete_ec/base/4_1_cts.odb \
#   REBALANCE_MARGIN=0 openroad -no_splash -exit -threads 4 flow/scripts/cts_rebalance.tcl
#
# The tree builder balances its branches with delay buffers (delaybuf_*).
# cts_post.tcl then splits wide leaf nets and moves each leaf buffer to the
# centre of its flip-flops, which lengthens the wires below some clock gates
# after the balancing: in R31 the slot field groups of the tracker arrive up
# to 126 ps after the earliest register, 98.6 ps of it in delay buffers that
# the builder put above them. The trial takes such buffers out, one at a time
# and the one with the latest earliest register below it first, as long as
# every register below it stays at or above the tree's earliest register
# plus REBALANCE_MARGIN ps. Times are those of the slow corner with
# placement parasitics, as the clock-tree stage judges the tree. It prints
# the register clock arrivals and the worst setup and hold slack before and
# after, and writes nothing.

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                         OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                         SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(REBALANCE_DB)
set ::clock_tree_built 1
read_sdc flow/constraints/dumaguete_ec_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# Clock pins of the flip-flops of core_clk (clock gates and SRAMs left out)
proc register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins [get_full_name $pin]
        }
    }
    if {![llength $pins]} {
        error "no register clock pin of core_clk"
    }
    return $pins
}

proc arrival {pin} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        error "no pin $pin"
    }
    return [get_property $object arrival_max_rise]
}

proc report_arrivals {pins label} {
    set arrivals [lsort -real [lmap pin $pins {arrival $pin}]]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "%s: %d pins, min %.1f, p1 %.1f, mean %.1f, p99 %.1f, max %.1f, skew %.1f ps" \
        $label $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 100}]] $mean \
        [lindex $arrivals [expr {$count * 99 / 100}]] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    return [lindex $arrivals 0]
}

# Flip-flop clock pins below an instance, through buffers, inverters, delay
# cells and clock gates
proc pins_below {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found "[$sink getName]/CLK"
                }
            } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The buffer's loads go onto its input net, and the buffer and its net go
proc bypass {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"} {
        error "[$inst getName] is not a buffer between two nets"
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set registers [register_pins]
set floor [expr {[report_arrivals $registers "before"] + $::env(REBALANCE_MARGIN)}]

set below [dict create]
foreach inst [$block getInsts] {
    if {[string match "delaybuf_*" [$inst getName]]} {
        dict set below [$inst getName] [pins_below $inst]
    }
}
puts "[dict size $below] delay buffers"

set removed 0
while {1} {
    estimate_parasitics -placement
    set best ""
    dict for {name pins} $below {
        if {![llength $pins] || [$block findInst $name] eq "NULL"} {
            continue
        }
        set delay [expr {[arrival $name/Y] - [arrival $name/A]}]
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin}]]
        if {$earliest - $delay >= $floor && ($best eq "" || $earliest > $best_earliest)} {
            set best $name
            set best_earliest $earliest
            set best_delay $delay
        }
    }
    if {$best eq ""} {
        break
    }
    puts [format "bypass %s: %d registers below, earliest %.1f ps, buffer %.1f ps" \
        $best [llength [dict get $below $best]] $best_earliest $best_delay]
    bypass [$block findInst $best]
    incr removed
}
estimate_parasitics -placement
puts "$removed of [dict size $below] delay buffers taken out"
report_arrivals $registers "after"
