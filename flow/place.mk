# ============================================================================
# place.mk
# Placement stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/gpl_post.tcl
# The target density caps the densest bins. At 0.62 (timing-driven 0.637)
# the tracker north-east of the old-data pair filled 64% of its area in R21,
# against about 50% elsewhere, and held about 10,000 of the 16,082
# violations left after two detailed-route passes. At 0.55 it is spread to
# the density of the rest of the core; placement's own utilization is 45%.
export PLACE_DENSITY    = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Slew is repaired to 75% of the Liberty limit in every repair from
# placement on (placement, clock tree, global route). On R26's extracted
# final layout 134 pins were over 320 ps at the slow corner, worst 425 ps
# (33% over), at placement buffers fed by one long wire each, which the
# repairs on estimated and global-route parasitics had passed.
export SLEW_MARGIN = 25
