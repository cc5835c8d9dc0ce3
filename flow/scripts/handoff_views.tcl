# ============================================================================
# handoff_views.tcl
# Timing view of one corner and the abstract LEF
# ============================================================================

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output.
set corner   $::env(HANDOFF_CORNER)
set results  $::env(HANDOFF_RESULTS)
set out      $::env(HANDOFF_OUT)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $results/6_final.odb

set ::clock_tree_built 1
set ::dumaguete_timing_view 1
source flow/constraints/dumaguete_ec_func.sdc
read_spef $results/6_final.spef

# The view carries the tree's insertion delay in its arcs, from the clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dumaguete_ec_$corner $out/dumaguete_ec_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dumaguete_ec.lef
}
