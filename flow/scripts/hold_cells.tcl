# ============================================================================
# hold_cells.tcl
# Delay cells for the hold endpoints that repair leaves
# ============================================================================

# repair_timing stops short of its margin (RSZ-0064) on about 1,100 scan
# inputs whose flip-flop is clocked after the one before it in the chain.
# One HB4 delay cell in front of each such pin closes them, as long as the
# pin keeps 100 ps of setup slack.
proc add_hold_delay_cells {rounds} {
    set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
    for {set round 1} {$round <= $rounds} {incr round} {
        set report $::env(REPORTS_DIR)/hold_cells_$round.rpt
        report_checks -path_delay min -slack_max 0.0 -group_path_count 20000 -endpoint_path_count 1 \
            -format end > $report
        set pins {}
        set source [open $report]
        foreach line [split [read $source] "\n"] {
            if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin slack_max] < 100.0} {
                continue
            }
            lappend pins $pin
        }
        close $source
        puts "Hold cells: round $round, [llength $pins] endpoints get a delay cell"
        if {![llength $pins]} {
            break
        }
        set index 0
        foreach pin $pins {
            insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name "hold_cell_${round}_$index" -net_name "hold_cell_net_${round}_$index"
            incr index
        }
        estimate_parasitics -placement
    }
}
