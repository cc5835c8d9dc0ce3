# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for dumaguete_ec on ASAP7
# ============================================================================

# ----------------------------------------------------------------------------
# Design and work area
# ----------------------------------------------------------------------------

export DESIGN_NAME      = dumaguete_ec
export DESIGN_NICKNAME  = dumaguete_ec
export PLATFORM         = asap7

# Relative to the repository root, where every flow command runs
export WORK_HOME       ?= build/flow
export FLOW_VARIANT    ?= base
export FLOW_DIR         = flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The package comes first, then the units in name order
RTL_PACKAGE             = rtl/dumaguete_pkg.sv
export VERILOG_FILES   ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# The RTL's default LANES holds unless a trial names it on the command line
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# Synthesis maps at the slow corner for the 833 ps clock
export CORNER           = WC
export ABC_CLOCK_PERIOD_IN_PS = 833
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export SYNTH_HIERARCHICAL ?= 0

# LVT gives the flops and the clock tree; SLVT only through repair
export ASAP7_USE_VT     = LVT SLVT

# The platform sets DONT_USE_CELLS with '=', so only override wins.
# DFFHQx4 has no scan twin. Synthesis keeps to LVT; placement and
# repair may resize scan flops and clock gates and swap to SLVT.
DONT_USE_KIT            = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
DONT_USE_SYNTH          = SDF* ICG* *_ASAP7_75t_SL
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
override export DONT_USE_CELLS = $(DONT_USE_KIT) $(DONT_USE_SYNTH)
else
override export DONT_USE_CELLS = $(DONT_USE_KIT)
endif

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------

MACRO_NAMES             = fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The macros have a typical view only, so both corners read it
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow SDC is the functional one with scan_en left free
export SDC_FILE         = $(FLOW_DIR)/constraints/dumaguete_ec_func.sdc
export DUMAGUETE_SDC_FILE = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# flow/scripts/floorplan.py writes the outline and the placement after synthesis
FLOORPLAN_DIR           = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/floorplan
export FLOORPLAN_PLAN_TCL = $(FLOORPLAN_DIR)/placement.tcl
-include $(FLOORPLAN_DIR)/outline.mk

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/macro_check.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Rows stop 2 um short of every macro edge
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL          = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL     = $(FLOW_DIR)/scripts/pdn_check.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The repair margins of every stage are set in clock_tree.mk, the slew
# margin in place.mk

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# Each stage's settings sit in a file of their own, so that a change to one
# redoes only that stage and the ones after it
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
