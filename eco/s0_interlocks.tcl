# ============================================================================
# s0_interlocks.tcl
# Edits that take out the S0 second-beat interlocks
# ============================================================================

# The patch leaves every use of s4_writes_back in the S0 decision as that of
# s4_writes_back & first_beat, and the write-back itself as it was. Three
# groups of cells in release 1.1 read it for a second beat, and each is
# rewired so that it computes the patched function from nets that exist.

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set writes_back_n  [feco_register_output u_tracker.s4_writes_back]
set first_beat     [feco_register_output u_tracker.gen_two_beats.beat]
set s4_beat_n      [feco_register_output u_tracker.s4_beat]
set held_seed_n    [feco_register_output u_tracker.gen_two_beats.held_seed]
set held_request_n [feco_register_output u_tracker.gen_two_beats.held_request]

foreach {name net} [list s4_writes_back $writes_back_n first_beat $first_beat s4_beat $s4_beat_n \
                        held_seed $held_seed_n held_request $held_request_n] {
    puts "ECO: $name is read from [$net getName]"
}

proc is_beats_differ {net} {
    feco_driven_by $net XOR2 [list $::first_beat $::s4_beat_n]
}

proc is_beat_and_seed {net} {
    feco_driven_by $net NOR2 [list $::first_beat $::held_seed_n]
}

proc is_beat_and_request {net} {
    feco_driven_by $net NOR2 [list $::first_beat $::held_request_n]
}

proc is_first_beat {net} {
    feco_carries $net $::first_beat
}

# ----------------------------------------------------------------------------
# Request and continuation stall
# ----------------------------------------------------------------------------

# !(s4_writes_back & (s0_beat == s4_beat) & !(s0_beat & lock_seed)) feeds
# both the continuation stall of a first beat and the request interlock of a
# second. With first_beat in the term it becomes
# !(s4_writes_back & !s0_beat & !s4_beat), which is the same OR3 with s0_beat
# in place of s0_beat & lock_seed.
proc is_request_stall {inst pin} {
    if {[feco_family $inst] ne "OR3"} {
        return 0
    }
    set differ 0
    set seed 0
    foreach net [dict values [feco_input_nets $inst]] {
        incr differ [is_beats_differ $net]
        incr seed [is_beat_and_seed $net]
    }
    return [expr {$differ == 1 && $seed == 1}]
}

lassign [feco_find_load $writes_back_n "the request stall OR3" is_request_stall] request_stall
lassign [$request_stall getLocation] x y
set beat [lindex [feco_inverted $first_beat $x $y] 0]
feco_rewire $request_stall [feco_find_pin $request_stall "s0_beat & lock_seed" is_beat_and_seed] $beat \
    "the request interlock of a second beat goes, the continuation stall of a first beat stays"

# ----------------------------------------------------------------------------
# Head advance
# ----------------------------------------------------------------------------

# !(locked_read & s4_writes_back & s4_beat) is an OR5 of the inverted terms.
# Its only load is the AOI22 that selects the head advance of a second beat
# (the pair with s0_beat & lock_request), where the patch holds it at 1.
proc is_advance_stall {inst pin} {
    if {[feco_family $inst] ne "OR5"} {
        return 0
    }
    set nets [dict values [feco_input_nets $inst]]
    return [expr {[lsearch -exact $nets $::s4_beat_n] >= 0}]
}

lassign [feco_find_load $writes_back_n "the head-advance OR5" is_advance_stall] advance_stall
set advance_term [feco_output $advance_stall]
set advance_loads [feco_loads $advance_term]
if {[llength $advance_loads] != 1} {
    utl::error FLW 1010 "ECO: [$advance_term getName] has [llength $advance_loads] loads, where one AOI22 was expected."
}
lassign [lindex $advance_loads 0] advance_select advance_pin
set partner [string map {1 2 2 1} $advance_pin]
if {[feco_family $advance_select] ne "AOI22"
    || ![is_beat_and_request [dict get [feco_input_nets $advance_select] $partner]]} {
    utl::error FLW 1011 "ECO: [feco_describe $advance_select] is not the head-advance select."
}
feco_hold_term $advance_select $advance_pin 1 "a second beat advances the head whenever it holds a request"

# ----------------------------------------------------------------------------
# Return interlock
# ----------------------------------------------------------------------------

# s4_writes_back & s4_beat & (read of the locked return) is an AND3 whose
# every load also reads first_beat, so that only a second beat sees it. The
# patch holds it at 0 there.
proc is_return_stall {inst pin} {
    if {[feco_family $inst] ne "AND3"} {
        return 0
    }
    foreach net [dict values [feco_input_nets $inst]] {
        if {[feco_driven_by $net INV [list $::s4_beat_n]]} {
            return 1
        }
    }
    return 0
}

set return_stalls {}
foreach writes_back [feco_inverted $writes_back_n 0 0] {
    foreach load [feco_loads $writes_back] {
        if {[is_return_stall {*}$load]} {
            lappend return_stalls [lindex $load 0]
        }
    }
}
if {[llength $return_stalls] != 1} {
    utl::error FLW 1014 "ECO: [llength $return_stalls] AND3 cells read s4_writes_back and s4_beat, where one was expected."
}
set return_stall [lindex $return_stalls 0]
set return_term [feco_output $return_stall]
foreach load [feco_loads $return_term] {
    lassign $load inst pin
    if {[lsearch -exact [lmap net [dict values [feco_input_nets $inst]] {is_first_beat $net}] 1] < 0} {
        utl::error FLW 1012 "ECO: [feco_describe $inst] reads the return interlock but not first_beat."
    }
    feco_hold_term $inst $pin 0 "a second beat of a return never waits for a write-back"
}

# ----------------------------------------------------------------------------
# Cells left without a load
# ----------------------------------------------------------------------------

foreach net [list $advance_term $return_term] {
    if {![feco_unloaded $net]} {
        utl::error FLW 1013 "ECO: [$net getName] still has loads after the edits."
    }
    puts "ECO: [feco_describe [feco_driver $net]] has no load now"
}
