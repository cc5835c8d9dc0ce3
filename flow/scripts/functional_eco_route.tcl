# ============================================================================
# functional_eco_route.tcl
# Functional ECO: detailed route of the touched nets in a window
# ============================================================================

# The detailed router has no option to route some nets of a routed block:
# on release 1.1's edited database its first pass kept every other wire but
# grew past 40 GB at 30% of the block. It therefore works on a copy that
# keeps only the wires that reach into a window around the nets to route,
# and functional_eco_finish.tcl takes the new wires from that copy.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_feco_edit.odb $::env(ECO_START_SDC)
source $::env(FLOW_DIR)/scripts/functional_eco_lib.tcl
set block [ord::get_db_block]
set start [clock seconds]
set_thread_count $::env(NUM_CORES)

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The box of a wire's path points (odb gives its box to Tcl only as an
# opaque optional)
proc wire_box {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set xs {}
    set ys {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } else {
            continue
        }
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A wire's path points, each with its layer
proc wire_points {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend points [list $layer {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend points [list $layer {*}[lrange [$decoder getPoint_ext] 0 1]]
        }
    }
    return [lsort -unique $points]
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

set to_route [feco_unrouted_nets $block]
if {![llength $to_route]} {
    utl::error FLW 1030 "ECO: no net to route."
}

# The window holds the nets' guides and pins with a margin for the router,
# and the surroundings the shapes that the router must keep its spacing to
set dbu [$block getDbUnitsPerMicron]
set window_margin [expr {round([feco_setting ECO_WINDOW_MARGIN 5] * $dbu)}]
set context_margin [expr {round([feco_setting ECO_CONTEXT_MARGIN 5] * $dbu)}]
set boxes {}
foreach net $to_route {
    foreach guide [$net getGuides] {
        lappend boxes [rect [$guide getBox]]
    }
    foreach iterm [$net getITerms] {
        lappend boxes [rect [$iterm getBBox]]
    }
}
set window [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
set window [grow $window $window_margin]
set context [grow $window $context_margin]
puts [format "ECO: %d nets to route (%s) in a window of %.2f x %.2f um" [llength $to_route] \
    [join [lmap net $to_route {$net getName}] { }] \
    [expr {([lindex $window 2] - [lindex $window 0]) / double($dbu)}] \
    [expr {([lindex $window 3] - [lindex $window 1]) / double($dbu)}]]

# ----------------------------------------------------------------------------
# Cut-down copy
# ----------------------------------------------------------------------------

# The copy keeps every cell, so that pin access is that of the block, and
# the wires of every net that reaches into the surroundings
set kept_nets [dict create]
foreach net $to_route {
    dict set kept_nets $net 1
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box [wire_box $wire]
    if {[llength $box] && [overlaps [grow $box $dbu] $context]} {
        dict set kept_nets $net [wire_points $wire]
    } else {
        odb::dbWire_destroy $wire
        $net clearGuides
    }
}
set kept_wires [expr {[dict size $kept_nets] - [llength $to_route]}]
puts "ECO: the cut-down copy keeps the wires of $kept_wires nets"

# The kept wires are fixed: where the copy lacks a wire, a pin's end stands
# bare, and the router flags line-end rules against a kept wire that the
# whole block does not break. It must route around those wires, not move them.
dict for {net points} $kept_nets {
    if {[lsearch -exact $to_route $net] < 0} {
        $net setWireType FIXED
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_feco_drc.rpt
file delete -force $drc_report
log_cmd detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Markers that touch a routed net or lie in the window are the ECO's own;
# the others stand where the copy lacks wires, outside the window
if {![file exists $drc_report]} {
    utl::error FLW 1032 "ECO: the detailed router wrote no report $drc_report."
}
set routed_names [lmap net $to_route {$net getName}]
set own 0
set elsewhere 0
set marker {}
set source [open $drc_report]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
        set marker [list $type]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        lappend marker $sources
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lassign $marker type sources
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        set touches [overlaps $box $window]
        foreach name $routed_names {
            if {[lsearch -exact [regsub -all {net:} $sources {}] $name] >= 0} {
                set touches 1
            }
        }
        if {$touches} {
            puts "ECO: marker $type on $layer at $box ($sources)"
            incr own
        } else {
            incr elsewhere
        }
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|cutoff)} $line]} {
        utl::error FLW 1039 "ECO: unread line in $drc_report: $line"
    }
}
close $source
puts "ECO: $elsewhere markers outside the window, where the copy lacks wires"
if {$own} {
    utl::error FLW 1033 "ECO: $own detailed-route markers touch the routed nets or the window ($drc_report)."
}

orfs_write_db $::env(RESULTS_DIR)/5_4_feco_window.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

foreach net $to_route {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 1035 "ECO: [$net getName] has no wire after the detailed route."
    }
    set box [wire_box $wire]
    lassign $box x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    if {$x1 < $wx1 || $y1 < $wy1 || $x2 > $wx2 || $y2 > $wy2} {
        utl::error FLW 1036 "ECO: the wire of [$net getName] ($box) leaves the window ($window)."
    }
    puts [format "ECO: %s routed, %.3f um" [$net getName] [feco_wire_length $wire]]
}
# The router rewrites some fixed wires at pins as it reads them (the via
# stack of a clock buffer's pin can move by a track), and none of those
# go back to the block. The new wires were drawn against the kept wires
# as read, so no kept wire may differ within a micron of the window.
lassign [grow $window $dbu] wx1 wy1 wx2 wy2
set rewritten {}
dict for {net points} $kept_nets {
    if {[lsearch -exact $to_route $net] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 1037 "ECO: the router left [$net getName] without a wire."
    }
    set now [wire_points $wire]
    if {$now eq $points} {
        continue
    }
    foreach point [concat [lmap p $now {if {$p in $points} continue; set p}] [lmap p $points {if {$p in $now} continue; set p}]] {
        lassign $point layer x y
        if {$x >= $wx1 && $y >= $wy1 && $x <= $wx2 && $y <= $wy2} {
            utl::error FLW 1038 "ECO: the router moved [$net getName] at $x $y on $layer, at the window."
        }
    }
    lappend rewritten [$net getName]
}
puts "ECO: [llength $rewritten] kept wires read differently away from the window, not carried over: [join $rewritten { }]"

puts [format "ECO: %d nets routed with no detailed-route violation, %d s" [llength $to_route] \
    [expr {[clock seconds] - $start}]]

