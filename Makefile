# ============================================================================
# Makefile
# Flow stages, checks and sign-off of dumaguete_ec
# ============================================================================

# Every command runs from the repository root. A stage is redone when the
# content of its inputs changes: each stamp file is named after a hash of the
# stage's inputs and of the stage before it, so dates play no part.

SHELL          := /bin/bash
.SHELLFLAGS    := -euo pipefail -c

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 8
WORK_HOME      ?= build/flow
FLOW_VARIANT   ?= base
# A trial lane count; empty keeps the RTL's default
LANES          ?=
RTL_LANES      := $(shell sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/dumaguete_ec.sv)
USED_LANES      = $(or $(LANES),$(RTL_LANES))

DESIGN         = dumaguete_ec
RESULTS        = $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
STAMPS         = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
LOGS           = $(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT    = build/signoff

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) $(if $(LANES),LANES=$(LANES))
OPENROAD_PYTHON = openroad -python -no_splash -exit

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SCRIPTS          = flow/scripts
SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) flow/config.mk $(sort $(wildcard flow/constraints/*.sdc))
FLOORPLAN_INPUTS = $(addprefix $(SCRIPTS)/,floorplan.py floorplan_lib.tcl macro_place.tcl macro_check.tcl \
                   scan_swap.tcl pdn.tcl pdn_check.tcl)
PLACE_INPUTS     = flow/place.mk $(addprefix $(SCRIPTS)/,scan_lib.tcl scan_stitch.tcl place_check.tcl gpl_post.tcl)
CTS_INPUTS       = flow/clock_tree.mk $(addprefix $(SCRIPTS)/,cts_pre.tcl clock_tree.tcl cts_post.tcl scan_lib.tcl scan_restitch.tcl)
ROUTE_INPUTS     = flow/route.mk $(addprefix $(SCRIPTS)/,grt_pre.tcl grt_layers.tcl hold_cells.tcl)
ECO_INPUTS       = $(addprefix $(SCRIPTS)/,eco.tcl eco_lib.tcl eco_drt.tcl eco_finish.tcl grt_layers.tcl)
FINAL_INPUTS     = flow/final.mk $(addprefix $(SCRIPTS)/,final_pre.tcl)

# key(previous key, files): 16 hex digits of the content hash
key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call key,lanes $(LANES),$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_KEY     := $(call key,$(FLOORPLAN_KEY),$(PLACE_INPUTS))
CTS_KEY       := $(call key,$(PLACE_KEY),$(CTS_INPUTS))
ROUTE_KEY     := $(call key,$(CTS_KEY),$(ROUTE_INPUTS))
ECO_KEY       := $(call key,$(ROUTE_KEY),$(ECO_INPUTS))
FINAL_KEY     := $(call key,$(ECO_KEY),$(FINAL_INPUTS))

STAGES = synth floorplan global-place place cts route eco final

# Running a stage invalidates its own and every later stamp
clear_stamps = mkdir -p $(STAMPS); rm -f $(foreach stage,$(1),$(STAMPS)/$(stage).*)

.PHONY: all synth floorplan global-place place cts route eco final gds
all: final

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth.$(SYNTH_KEY)
$(STAMPS)/synth.$(SYNTH_KEY):
	$(call clear_stamps,$(STAGES))
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(STAMPS)/synth.$(SYNTH_KEY)
	$(call clear_stamps,floorplan global-place place cts route eco final)
	$(OPENROAD_PYTHON) $(SCRIPTS)/floorplan.py --odb $(RESULTS)/1_synth.odb --out $(RESULTS)/floorplan \
	    --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl --site asap7sc7p5t --lanes $(USED_LANES)
	$(ORFS) do-floorplan
	touch $@

# Global placement alone is what CI runs
global-place: $(STAMPS)/global-place.$(PLACE_KEY)
$(STAMPS)/global-place.$(PLACE_KEY): | $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(call clear_stamps,global-place place cts route eco final)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.$(PLACE_KEY)
$(STAMPS)/place.$(PLACE_KEY): | $(STAMPS)/global-place.$(PLACE_KEY)
	$(call clear_stamps,place cts route eco final)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

cts: $(STAMPS)/cts.$(CTS_KEY)
$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/place.$(PLACE_KEY)
	$(call clear_stamps,cts route eco final)
	$(ORFS) do-cts
	touch $@

route: $(STAMPS)/route.$(ROUTE_KEY)
$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	$(call clear_stamps,route eco final)
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	touch $@

# The last timing fixes, on the routed database: edits, the detailed route
# from the guides and the in-place fixes after it, each in a session of its
# own (flow/scripts/eco.tcl)
eco: $(STAMPS)/eco.$(ECO_KEY)
$(STAMPS)/eco.$(ECO_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	$(call clear_stamps,eco final)
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_drt.tcl 2>&1 | tee $(LOGS)/5_5_eco_drt.log
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_finish.tcl 2>&1 | tee $(LOGS)/5_6_eco_finish.log
	touch $@

final gds: $(STAMPS)/final.$(FINAL_KEY)
$(STAMPS)/final.$(FINAL_KEY): | $(STAMPS)/eco.$(ECO_KEY)
	$(call clear_stamps,final)
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Functional ECO on the signed-off layout
# ----------------------------------------------------------------------------

# Release 1.1's database stays as the stages above build it. The change is a
# patch that is applied to a copy of the RTL, which is synthesized on its own
# for the equivalence check, and an edit script that rewires release 1.1's
# final database in place (flow/scripts/functional_eco.tcl).
ECO_NAME        = s0_interlocks
ECO_PATCH       = eco/$(ECO_NAME).patch
ECO_EDITS       = eco/$(ECO_NAME).tcl
ECO_VARIANT     = eco
ECO_RTL         = build/eco/rtl
ECO_RESULTS     = $(WORK_HOME)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS        = $(WORK_HOME)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_STAMPS      = $(WORK_HOME)/stamps/$(ECO_VARIANT)
ECO_CONFIG      = signoff/$(DESIGN)_eco.toml
ECO_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
ECO_VERILOG     = $(ECO_RTL)/dumaguete_pkg.sv $(filter-out $(ECO_RTL)/dumaguete_pkg.sv,$(patsubst rtl/%,$(ECO_RTL)/%,$(sort $(wildcard rtl/*.sv))))
ECO_LAYOUT_INPUTS = $(ECO_PATCH) $(ECO_EDITS) $(addprefix $(SCRIPTS)/,functional_eco.tcl functional_eco_lib.tcl \
                    functional_eco_route.tcl functional_eco_finish.tcl grt_layers.tcl)

ECO_RTL_KEY     := $(call key,eco rtl,$(sort $(wildcard rtl/*.sv rtl/macros/*)) design.json $(ECO_PATCH))
ECO_SYNTH_KEY   := $(call key,$(ECO_RTL_KEY),flow/config.mk $(sort $(wildcard flow/constraints/*.sdc)))
ECO_LAYOUT_KEY  := $(call key,$(FINAL_KEY),$(ECO_LAYOUT_INPUTS))

.PHONY: eco-rtl eco-synth eco-layout eco-bench

# The patched copy and its design file, rebuilt whenever the RTL, the
# design file or the patch changes
eco-rtl: build/eco/rtl.$(ECO_RTL_KEY)
build/eco/rtl.$(ECO_RTL_KEY):
	rm -rf build/eco/rtl build/eco/rtl.*
	mkdir -p build/eco
	cp -r rtl $(ECO_RTL)
	patch -p1 -d build/eco --no-backup-if-mismatch < $(ECO_PATCH)
	sed 's#"rtl/#"$(ECO_RTL)/#' design.json > build/eco/design.json
	touch $@

eco-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY)
$(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY): | build/eco/rtl.$(ECO_RTL_KEY)
	mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/synth.*
	$(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG)" do-yosys-canonicalize do-yosys
	touch $@

# Edits and the incremental global route, the detailed route of the touched
# nets, then the final report and GDS as the base's final stage writes them
ECO_START = ECO_START_ODB=../$(FLOW_VARIANT)/6_final.odb ECO_START_SDC=../$(FLOW_VARIANT)/6_final.sdc ECO_EDITS=$(ECO_EDITS)

eco-layout: $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY)
$(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY): | $(STAMPS)/final.$(FINAL_KEY)
	rm -f $(ECO_STAMPS)/layout.*
	mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/functional_eco.tcl RUN_LOG_NAME_STEM=5_3_feco_edit $(ECO_START)
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/functional_eco_route.tcl RUN_LOG_NAME_STEM=5_4_feco_route $(ECO_START)
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/functional_eco_finish.tcl RUN_LOG_NAME_STEM=5_5_feco_finish $(ECO_START)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	touch $@

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only bench --out $(SIGNOFF_OUT)/$(DESIGN)_eco.bench

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan signoff-early model bench xprop test signoff handoff check-views clean

# The checks judge the globally placed database unless told otherwise
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

check-floorplan: global-place
	$(OPENROAD_PYTHON) $(SCRIPTS)/check_floorplan.py --config flow/config.mk \
	    --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) --lanes $(USED_LANES)

signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/$(DESIGN).early

model:
	model/run_models.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only bench --out $(SIGNOFF_OUT)/$(DESIGN).bench

xprop:
	tests/run_xprop.sh

# What CI runs once its tools are installed
# (the ECO's bench runs beside global placement)
test:
	python3 -m pytest -q tests
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(DESIGN).ci
	tests/run_xprop.sh
	formal/run_proof.sh build/formal
	$(MAKE) --no-print-directory eco-rtl
	status=0; \
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/$(DESIGN)_eco.ci \
	    > build/eco/bench.log 2>&1 & eco_bench=$$!; \
	$(MAKE) --no-print-directory global-place || status=1; \
	wait $$eco_bench || status=1; \
	cat build/eco/bench.log; \
	exit $$status
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan

# Everything from a clean checkout to the sign-off verdicts of release 1.1
# and of its ECO. The ECO's layout and views are built beside the checks of
# release 1.1, then its own checks and sign-off run beside that sign-off.
# Every check runs even when an earlier one fails, and the target fails if
# any did.
CHECKS     = build/checks
ECO_CHECKS = build/checks/eco
# --record renews runs/signoff.csv after a change that moves the figures;
# ECO_SIGNOFF_ARGS go to the ECO's sign-off alone
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=

# The project's checks of one layout: results folder, views, out folder
layout_checks = \
	tests/run_scan_shift.sh $(1)/6_final.odb $(3)/scan_shift || status=1; \
	$(OPENROAD_PYTHON) $(SCRIPTS)/layout_checks.py --odb $(1)/6_final.odb \
	    --floorplan $(RESULTS)/2_floorplan.odb --spef-slow $(1)/6_final.spef \
	    --spef-fast $(1)/6_final.spef --out $(3)/layout || status=1; \
	( $(call check_views,$(2),$(1),$(3)) ) || status=1;

signoff: final handoff-base eco-rtl eco-synth
	mkdir -p $(CHECKS) $(ECO_CHECKS) $(ECO_LOGS)
	status=0; \
	$(MAKE) --no-print-directory eco-layout handoff > $(ECO_LOGS)/eco_layout.log 2>&1 & eco_layout=$$!; \
	$(MAKE) --no-print-directory model || status=1; \
	formal/run_proof.sh build/formal || status=1; \
	tests/run_xprop.sh || status=1; \
	tests/run_rebuild_stall.sh || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(RESULTS)/3_place.odb || status=1; \
	$(call layout_checks,$(RESULTS),$(HANDOFF_BASE),$(CHECKS)) \
	if wait $$eco_layout; then eco_status=0; else eco_status=1; fi; \
	tail -n 5 $(ECO_LOGS)/eco_layout.log; \
	( status=$$eco_status; \
	  RTL_DIR=$(CURDIR)/$(ECO_RTL) XPROP_BUILD=$(CURDIR)/$(ECO_CHECKS)/xprop tests/run_xprop.sh || status=1; \
	  DESIGN_JSON=build/eco/design.json REBUILD_STALL_BUILD=$(CURDIR)/$(ECO_CHECKS)/rebuild_stall tests/run_rebuild_stall.sh || status=1; \
	  $(OPENROAD_PYTHON) $(SCRIPTS)/check_floorplan.py --config flow/config.mk --floorplan $(RESULTS)/2_floorplan.odb \
	      --placed $(ECO_RESULTS)/6_final.odb --lanes $(USED_LANES) || status=1; \
	  $(call layout_checks,$(ECO_RESULTS),$(HANDOFF),$(ECO_CHECKS)) \
	  signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) $(ECO_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(DESIGN)_eco || status=1; \
	  exit $$status ) > $(ECO_CHECKS)/checks.log 2>&1 & eco_checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	wait $$eco_checks || status=1; \
	grep -E '^(PASS|FAIL|SIGNOFF|xprop|rebuild_stall|scan|layout|views)' $(ECO_CHECKS)/checks.log || true; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Release 1.2 hands over the ECO's block; release 1.1's views are rebuilt
# for its own checks
HANDOFF         = build/handoff
HANDOFF_BASE    = build/handoff_base
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift

# Libraries of each corner. ORFS names the asap7 corners WC, TC and BC, and
# the flow times only slow and fast, so the typical list is assembled here.
CORNER_LIBS_slow    = SLOW_LIB_FILES
CORNER_LIBS_typical = TC_NLDM_LIB_FILES ADDITIONAL_LIBS
CORNER_LIBS_fast    = FAST_LIB_FILES
corner_libs = $(shell $(ORFS) $(addprefix print-,$(CORNER_LIBS_$(1))) | sed -n 's/^[A-Z_]*: //p')

# The platform's extraction rules hold a single corner (one density model),
# so 6_final.spef is the block's only SPEF and every timing corner reads it.
# The mode constraints are written with the slow libraries, whose clock
# arrivals pick the reference register of each port budget.
# views(results folder, out folder)
views = \
	rm -rf $(2); \
	mkdir -p $(2); \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_RESULTS=$(1) HANDOFF_OUT=$(2) HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBS="$(call corner_libs,$(corner))" openroad -no_splash -exit $(SCRIPTS)/handoff_views.tcl;) \
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_RESULTS=$(1) HANDOFF_OUT=$(2) HANDOFF_MODE=$(mode) \
	    HANDOFF_LIBS="$(call corner_libs,slow)" openroad -no_splash -exit $(SCRIPTS)/handoff_views.tcl;) \
	cp $(1)/6_final.gds $(2)/$(DESIGN).gds; \
	cp $(1)/6_final.spef $(2)/$(DESIGN).spef

.PHONY: handoff-base
handoff: eco-layout
	$(call views,$(ECO_RESULTS),$(HANDOFF))

handoff-base: final
	$(call views,$(RESULTS),$(HANDOFF_BASE))

# Each Liberty view against timing of the routed database at its corner, and
# the LEF's pins against the final DEF: views, results folder, out folder
# (make signoff runs the same command on the views that it has just written)
check_views = mkdir -p $(3) && python3 $(SCRIPTS)/check_views.py --views $(1) --results $(2) \
    --out $(3)/views $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) $(call corner_libs,$(corner)))
check-views: handoff
	$(call check_views,$(HANDOFF),$(ECO_RESULTS),$(ECO_CHECKS))

clean:
	rm -rf $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT) \
	    $(WORK_HOME)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/$(DESIGN)/$(FLOW_VARIANT) $(STAMPS)
