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
# Checks
# ----------------------------------------------------------------------------

.PHONY: tools check-floorplan signoff-early model bench xprop directed test signoff handoff check-views clean

# The checks judge the globally placed database unless told otherwise
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

check-floorplan: global-place
	$(OPENROAD_PYTHON) $(SCRIPTS)/check_floorplan.py --config flow/config.mk \
	    --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) --lanes $(USED_LANES)

signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/$(DESIGN).early

# The tools that make signoff uses. Those that come from the distribution's
# packages (command:package) are installed when missing and the user is root;
# the others belong to the machine. Any tool still missing stops the target
# at once, before hours of flow.
PACKAGE_TOOLS ?= rumur:rumur gcc:gcc timeout:coreutils
MACHINE_TOOLS ?= signoff openroad yosys sby yices-smt2 verilator iverilog klayout python3 patch

tools:
	@missing=""; \
	for entry in $(PACKAGE_TOOLS); do \
	  command -v "$${entry%%:*}" > /dev/null || missing="$$missing $${entry#*:}"; \
	done; \
	if [ -n "$$missing" ]; then \
	  if [ "$$(id -u)" = 0 ]; then \
	    echo "tools: installing$$missing"; \
	    apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq --no-install-recommends $$missing > /dev/null \
	      || { echo "tools: FAIL: apt-get could not install$$missing"; exit 1; }; \
	  else \
	    echo "tools: FAIL: missing packages$$missing (apt-get install$$missing as root)"; exit 1; \
	  fi; \
	fi; \
	status=0; \
	for entry in $(PACKAGE_TOOLS); do \
	  command -v "$${entry%%:*}" > /dev/null || { echo "tools: FAIL: $${entry%%:*} not found after installing $${entry#*:}"; status=1; }; \
	done; \
	for tool in $(MACHINE_TOOLS); do \
	  command -v "$$tool" > /dev/null || { echo "tools: FAIL: $$tool not found (a tool of the machine, not a package)"; status=1; }; \
	done; \
	exit $$status

model: tools
	model/run_models.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only bench --out $(SIGNOFF_OUT)/$(DESIGN).bench

xprop:
	tests/run_xprop.sh

# Directed runs of the bench and of small benches of their own, kept outside
# the sign-off bench, which holds at most twelve runs
DIRECTED = tests/run_rebuild_stall.sh tests/run_coef_pending.sh tests/run_cfg_valid_load.sh tests/run_ahb_reset.sh \
           tests/run_stripe_match.sh

directed:
	for run in $(DIRECTED); do $$run; done

# What CI runs once its tools are installed
# (the directed runs go beside global placement)
test:
	python3 -m pytest -q tests
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(DESIGN).ci
	tests/run_xprop.sh
	formal/run_proof.sh build/formal
	mkdir -p build/directed
	status=0; \
	( failed=0; for run in $(DIRECTED); do $$run || failed=1; done; exit $$failed ) \
	    > build/directed/test.log 2>&1 & directed=$$!; \
	$(MAKE) --no-print-directory global-place || status=1; \
	wait $$directed || status=1; \
	cat build/directed/test.log; \
	exit $$status
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan

# Everything from a clean checkout to the sign-off verdict. Every check runs
# even when an earlier one fails, and the target fails if any did.
CHECKS = build/checks
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff: tools final handoff
	mkdir -p $(CHECKS)
	status=0; \
	$(MAKE) --no-print-directory model || status=1; \
	formal/run_proof.sh build/formal || status=1; \
	tests/run_xprop.sh || status=1; \
	for run in $(DIRECTED); do $$run || status=1; done; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(RESULTS)/3_place.odb || status=1; \
	tests/run_scan_shift.sh $(RESULTS)/6_final.odb $(CHECKS)/scan_shift || status=1; \
	$(OPENROAD_PYTHON) $(SCRIPTS)/layout_checks.py --odb $(RESULTS)/6_final.odb \
	    --floorplan $(RESULTS)/2_floorplan.odb --spef-slow $(RESULTS)/6_final.spef \
	    --spef-fast $(RESULTS)/6_final.spef --out $(CHECKS)/layout || status=1; \
	$(call check_views,$(HANDOFF),$(RESULTS),$(CHECKS)) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF         = build/handoff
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

handoff: final
	$(call views,$(RESULTS),$(HANDOFF))

# Each Liberty view against timing of the routed database at its corner, and
# the LEF's pins against the final DEF: views, results folder, out folder
# (make signoff runs the same command on the views that it has just written)
check_views = mkdir -p $(3) && python3 $(SCRIPTS)/check_views.py --views $(1) --results $(2) \
    --out $(3)/views $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) $(call corner_libs,$(corner)))
check-views: handoff
	$(call check_views,$(HANDOFF),$(RESULTS),$(CHECKS))

clean:
	rm -rf $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT) \
	    $(WORK_HOME)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/$(DESIGN)/$(FLOW_VARIANT) $(STAMPS)
