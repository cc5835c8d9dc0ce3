# ============================================================================
# functional_eco_lib.tcl
# Queries and edits of a functional ECO
# ============================================================================

# Each setting can be set in the environment; the default is used otherwise
proc feco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Signal nets with more than one pin and no wire
proc feco_unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# Length of a wire's paths in um (odb gives its own figure to Tcl only as
# an opaque pointer)
proc feco_wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$total / double([[$wire getBlock] getDbUnitsPerMicron])}]
}

# A cell's family is its master's name up to the drive suffix (OR3x1 is an
# OR3, XNOR2xp5 an XNOR2), which fixes its function in this kit.
proc feco_family {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[0-9]*[A-Z]*[0-9]*)x} $master -> family]} {
        utl::error FLW 1001 "ECO: no family in the master name $master of [$inst getName]."
    }
    return $family
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc feco_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 1002 "ECO: [$inst getName] has no signal output."
}

proc feco_output {inst} {
    return [[feco_output_iterm $inst] getNet]
}

# The output net of the one register whose name starts with prefix
proc feco_register_output {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1003 "ECO: [llength $found] registers start with $prefix, where one was expected."
    }
    return [feco_output [lindex $found 0]]
}

proc feco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The cells that read net: a list of {instance pin}
proc feco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

proc feco_input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

# The net that net buffers, or net itself
proc feco_source {net} {
    set driver [feco_driver $net]
    while {$driver ne "NULL" && [feco_family $driver] eq "BUF"} {
        set net [dict get [feco_input_nets $driver] A]
        set driver [feco_driver $net]
    }
    return $net
}

# Whether net is driven by a cell of one of families whose inputs carry
# exactly the given nets, in any order and through buffers
proc feco_driven_by {net families inputs} {
    set driver [feco_driver $net]
    if {$driver eq "NULL" || [lsearch -exact $families [feco_family $driver]] < 0} {
        return 0
    }
    set have [lsort [lmap {pin input} [feco_input_nets $driver] {feco_source $input}]]
    return [expr {$have eq [lsort $inputs]}]
}

# The outputs of the inverters on net, nearest first to the point x y
proc feco_inverted {net x y} {
    set found {}
    foreach load [feco_loads $net] {
        lassign $load inst pin
        if {[feco_family $inst] eq "INV"} {
            lassign [$inst getLocation] ix iy
            lappend found [list [expr {abs($ix - $x) + abs($iy - $y)}] [feco_output $inst]]
        }
    }
    if {![llength $found]} {
        utl::error FLW 1004 "ECO: no inverter reads [$net getName]."
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# The one load of net for which the command prefix test, called with the
# instance and the pin, returns true
proc feco_find_load {net what test} {
    set found {}
    foreach load [feco_loads $net] {
        lassign $load inst pin
        if {[{*}$test $inst $pin]} {
            lappend found $load
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1005 "ECO: [llength $found] loads of [$net getName] are $what, where one was expected."
    }
    return [lindex $found 0]
}

# Whether net carries the signal of source, directly or through buffers
proc feco_carries {net source} {
    return [expr {[feco_source $net] eq $source}]
}

# The pin of inst whose net satisfies the command prefix test, called with
# the net; one pin must
proc feco_find_pin {inst what test} {
    set found {}
    dict for {pin net} [feco_input_nets $inst] {
        if {[{*}$test $net]} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1008 "ECO: [llength $found] pins of [$inst getName] read $what, where one was expected."
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set ::feco_touched {}
set ::feco_edits {}

proc feco_describe {inst} {
    set pins [lmap {pin net} [feco_input_nets $inst] {format "%s=%s" $pin [$net getName]}]
    return "[$inst getName] ([[$inst getMaster] getName]) [join $pins { }] -> [[feco_output $inst] getName]"
}

# Moves pin of inst from its net to net
proc feco_rewire {inst pin net reason} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} {
        utl::error FLW 1006 "ECO: [$inst getName]/$pin is already on [$net getName]."
    }
    puts "ECO: before: [feco_describe $inst]"
    $iterm disconnect
    $iterm connect $net
    puts "ECO: after:  [feco_describe $inst]"
    puts "ECO: [$inst getName]/$pin moved from [$old getName] to [$net getName]: $reason"
    foreach touched [list $old $net] {
        if {[lsearch -exact $::feco_touched $touched] < 0} {
            lappend ::feco_touched $touched
        }
    }
    lappend ::feco_edits [list [$inst getName] $pin [$old getName] [$net getName]]
}

# For a term that the change holds at value, the pin of an OR or NOR (value
# 0), or of an AND or NAND (value 1), or of an AND pair of an AO22 or AOI22
# (value 1) takes the net of another pin of its group, which leaves the
# cell's function that of the term at its value
proc feco_hold_term {inst pin value reason} {
    set family [feco_family $inst]
    set inputs [feco_input_nets $inst]
    switch -regexp -- $family {
        {^N?OR[2-5]$} {
            set ok [expr {$value == 0}]
            set partners [lsearch -all -inline -not -exact [dict keys $inputs] $pin]
        }
        {^N?AND[2-5]$} {
            set ok [expr {$value == 1}]
            set partners [lsearch -all -inline -not -exact [dict keys $inputs] $pin]
        }
        {^AOI?22$} {
            set ok [expr {$value == 1}]
            set group [string index $pin 0]
            set partners [lsearch -all -inline -not -exact [lsearch -all -inline -glob [dict keys $inputs] ${group}*] $pin]
        }
        default {
            set ok 0
        }
    }
    if {!$ok || ![llength $partners]} {
        utl::error FLW 1007 "ECO: [$inst getName]/$pin ($family) can't hold its term at $value by rewiring."
    }
    feco_rewire $inst $pin [dict get $inputs [lindex [lsort $partners] 0]] $reason
}

# Combinational cells whose output reaches no load, no port and no register,
# directly or through other such cells
proc feco_unused_cells {block} {
    set unused [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {[feco_is_logic $inst] && [feco_outputs_unloaded $inst [dict create]]} {
            dict set unused $inst 1
            lappend queue $inst
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        dict for {pin net} [feco_input_nets $inst] {
            set driver [feco_driver $net]
            if {$driver eq "NULL" || [dict exists $unused $driver] || ![feco_is_logic $driver]
                || [llength [$net getBTerms]]} {
                continue
            }
            if {[feco_outputs_unloaded $driver $unused]} {
                dict set unused $driver 1
                lappend queue $driver
            }
        }
    }
    return [lsort [lmap inst [dict keys $unused] {$inst getName}]]
}

# Whether every output of inst is open or reads only cells of unused
proc feco_outputs_unloaded {inst unused} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [feco_loads $net] {
            if {![dict exists $unused [lindex $load 0]]} {
                return 0
            }
        }
    }
    return 1
}

proc feco_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# A net with no load and no port
proc feco_unloaded {net} {
    if {[llength [feco_loads $net]] || [llength [$net getBTerms]]} {
        return 0
    }
    return 1
}
