# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# Run by 'make eco' after the route stage. It reads 5_route.odb, repairs hold
# and setup against the extracted wires, reroutes the nets that changed and
# writes 5_route.odb again; the database before it is kept as
# 5_route_pre_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

proc extract_routed {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_route_eco.spef
    read_spef $::env(RESULTS_DIR)/5_route_eco.spef
}

set_propagated_clock [all_clocks]
extract_routed
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Connections before the repair
# ----------------------------------------------------------------------------

# A net is rerouted when its pins or their cells change
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set signature [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set signature [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/grt_layers.tcl
remove_fillers
global_route -start_incremental

# Only real misses: a margin here would touch hundreds of nets and cost a
# whole detailed route for slack that sign-off does not ask for
repair_timing -hold -hold_margin 0 -max_buffer_percent 10 -skip_pin_swap
repair_timing -setup -setup_margin 0 -skip_pin_swap

source $::env(FLOW_DIR)/scripts/hold_cells.tcl
add_hold_delay_cells 3
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute what changed
# ----------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "ECO: $changed nets to reroute"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {$changed} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_routed
puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
