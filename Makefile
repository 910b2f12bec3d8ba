# Migmatite-FEX implementation flow

NUM_THREADS ?= 8
BUILD := build
LANE := fex_lane
TOP := fex_cluster
RTL := $(sort $(wildcard rtl/*.sv))

include tools/tools.mk

# Constraints for the flow, which leave the test inputs free
LANE_SDC ?= constraints/$(LANE).flow.sdc
TOP_SDC ?= constraints/$(TOP).flow.sdc
LANE_SDC_ALL := $(LANE_SDC) $(wildcard constraints/$(LANE).*.sdc)
TOP_SDC_ALL := $(TOP_SDC) $(wildcard constraints/$(TOP).*.sdc)

LANE_DIR := $(BUILD)/$(LANE)
TOP_DIR := $(BUILD)/$(TOP)
ECO_DIR := $(BUILD)/eco

# The top that the hand-off, the cluster model and the drop record are made from
SIGNED_TOP_DIR ?= $(TOP_DIR)
LANE_VIEWS := $(LANE_DIR)/$(LANE).lef $(LANE_DIR)/$(LANE).ss.lib $(LANE_DIR)/$(LANE).tt.lib $(LANE_DIR)/$(LANE).ff.lib

.PHONY: all place synth-lane floorplan-lane scan-lane grid-lane global-place-lane stitch-lane place-lane views-lane
.PHONY: synth-top floorplan-top scan-top grid-top global-place-top stitch-top place-top clean-lane clean-top FORCE
.PHONY: gds cts-lane global-route-lane route-lane eco-lane gds-lane cts-top global-route-top route-top eco-top gds-top
all: place
place: place-lane place-top

# Redo a stage only when the content of its inputs changed
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

FLOW_COMMON := flow/common.tcl tools/tools.mk $(PNR_SETTINGS)

# Settings for each level's stages
LANE_ENV := DESIGN=$(LANE) BUILD_DIR=$(LANE_DIR) SDC_FILE=$(LANE_SDC)
TOP_ENV := DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) \
  MACRO_LIBS=$(LANE_DIR)/$(LANE).ss.lib MACRO_LIBS_FAST=$(LANE_DIR)/$(LANE).ff.lib MACRO_LEFS=$(LANE_DIR)/$(LANE).lef

# stage LEVEL_DIR STAGE SCRIPT INPUTS ENVIRONMENT
define stage
$(1)/$(2).inputs: $(3) $(FLOW_COMMON) flow/$(notdir $(1)).cfg.tcl $(4) FORCE
	$$(content_stamp)
$(1)/$(2).odb: $(1)/$(2).inputs
	@echo "== $(notdir $(1)) $(2)"
	$(5) $$(call run_pnr,$(3),$(1)/$(2).log)
	@grep -h "^$(2):\|^floorplan:\|^scan \|^place:\|^cts:\|^global_route:\|^route:\|^eco:" $(1)/$(2).log || true
endef

# GDS of a routed level with the cells' own layouts, and its picture
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT ?= klayout
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
LAYOUT_COLOURS := $(PLATFORM_DIR)/KLayout/asap7.lyp

# merge LEVEL_DIR DESIGN LEFS CELL_GDS
define merge
$(1)/gds.inputs: flow/gds.py $(1)/final.odb $(filter $(BUILD)/%,$(3) $(4)) FORCE
	$$(content_stamp)
$(1)/final.gds: $(1)/gds.inputs
	@echo "== $(2) gds"
	$(KLAYOUT) -zz -rd design=$(2) -rd def_file=$(1)/final.def -rd "lefs=$(3)" -rd "cells=$(4)" \
	  -rd tech=$(LAYOUT_TECH) -rd layers=$(LAYOUT_COLOURS) -rd output=$(1)/final.gds -rd picture=$(1)/layout.png \
	  -r flow/gds.py > $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; exit 1; }
	@grep -h "^gds:" $(1)/gds.log
endef

# Tile
$(LANE_DIR)/synth.inputs: $(RTL) $(LANE_SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)
$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.inputs
	@echo "== $(LANE) synthesis"
	$(call run_synth,$(LANE),$@,$(LANE_SDC),$(RTL))
	@grep -h "FLOW-040" $(LANE_DIR)/synth.log

$(eval $(call stage,$(LANE_DIR),floorplan,flow/floorplan_tile.tcl,$(LANE_DIR)/synth.v $(LANE_SDC_ALL),$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),scan,flow/scan_swap.tcl,$(LANE_DIR)/floorplan.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),grid,flow/grid_tile.tcl,$(LANE_DIR)/scan.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),global_place,flow/global_place.tcl,$(LANE_DIR)/grid.odb flow/apb_place.tcl,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),stitch,flow/scan_stitch.tcl,$(LANE_DIR)/global_place.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),place,flow/detail_place.tcl,$(LANE_DIR)/stitch.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),cts,flow/cts.tcl,$(LANE_DIR)/place.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),global_route,flow/global_route.tcl,$(LANE_DIR)/cts.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),route,flow/route.tcl,$(LANE_DIR)/global_route.odb $(ROUTED_REPAIR),$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),final,flow/eco.tcl,$(LANE_DIR)/route.odb $(LANE_SDC_ALL),$(LANE_ENV)))
$(eval $(call merge,$(LANE_DIR),$(LANE),$(TECH_LEF) $(CELL_LEFS),$(CELL_GDS)))

$(LANE_DIR)/views.inputs: flow/views.tcl flow/$(LANE).cfg.tcl scripts/view_budgets.py $(FLOW_COMMON) $(LANE_DIR)/final.odb \
  $(LANE_DIR)/final.spef $(LANE_SDC_ALL) FORCE
	$(content_stamp)
$(LANE_VIEWS) &: $(LANE_DIR)/views.inputs
	@echo "== $(LANE) views"
	$(LANE_ENV) CORNER=SS $(call run_pnr,flow/views.tcl,$(LANE_DIR)/views_ss.log)
	$(LANE_ENV) CORNER=TT $(call run_pnr,flow/views.tcl,$(LANE_DIR)/views_tt.log)
	$(LANE_ENV) CORNER=FF $(call run_pnr,flow/views.tcl,$(LANE_DIR)/views_ff.log)

synth-lane: $(LANE_DIR)/synth.v
floorplan-lane: $(LANE_DIR)/floorplan.odb
scan-lane: $(LANE_DIR)/scan.odb
grid-lane: $(LANE_DIR)/grid.odb
global-place-lane: $(LANE_DIR)/global_place.odb
stitch-lane: $(LANE_DIR)/stitch.odb
place-lane: $(LANE_DIR)/place.odb
views-lane: $(LANE_VIEWS)
cts-lane: $(LANE_DIR)/cts.odb
global-route-lane: $(LANE_DIR)/global_route.odb
route-lane: $(LANE_DIR)/route.odb
eco-lane: $(LANE_DIR)/final.odb
gds-lane: $(LANE_DIR)/final.gds

# Top, with the routed tile's views
$(TOP_DIR)/synth.inputs: $(RTL) $(TOP_SDC_ALL) tools/synth.tcl tools/tools.mk $(LANE_DIR)/$(LANE).ss.lib FORCE
	$(content_stamp)
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@echo "== $(TOP) synthesis"
	$(call run_synth,$(TOP),$@,$(TOP_SDC),$(RTL),$(LANE),$(LANE_DIR)/$(LANE).ss.lib)
	@grep -h "FLOW-040" $(TOP_DIR)/synth.log

$(eval $(call stage,$(TOP_DIR),floorplan,flow/floorplan_top.tcl,$(TOP_DIR)/synth.v $(TOP_SDC_ALL) $(LANE_VIEWS),$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),scan,flow/scan_swap.tcl,$(TOP_DIR)/floorplan.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),grid,flow/grid_top.tcl,$(TOP_DIR)/scan.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),global_place,flow/global_place.tcl,$(TOP_DIR)/grid.odb flow/apb_place.tcl,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),stitch,flow/scan_stitch.tcl,$(TOP_DIR)/global_place.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),place,flow/detail_place.tcl,$(TOP_DIR)/stitch.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),cts,flow/cts.tcl,$(TOP_DIR)/place.odb $(LANE_VIEWS) flow/clock_trunk.tcl,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),global_route,flow/global_route.tcl,$(TOP_DIR)/cts.odb,$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),route,flow/route.tcl,$(TOP_DIR)/global_route.odb $(ROUTED_REPAIR),$(TOP_ENV)))
$(eval $(call stage,$(TOP_DIR),final,flow/eco.tcl,$(TOP_DIR)/route.odb $(TOP_SDC_ALL),$(TOP_ENV)))
$(eval $(call merge,$(TOP_DIR),$(TOP),$(TECH_LEF) $(CELL_LEFS) $(LANE_DIR)/$(LANE).lef,$(CELL_GDS) $(LANE_DIR)/final.gds))

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
scan-top: $(TOP_DIR)/scan.odb
grid-top: $(TOP_DIR)/grid.odb
global-place-top: $(TOP_DIR)/global_place.odb
stitch-top: $(TOP_DIR)/stitch.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
global-route-top: $(TOP_DIR)/global_route.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

gds: gds-lane gds-top

clean-lane:
	rm -rf $(LANE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

FORCE:

# Equivalence of the placed tile, and of the routed top
include tools/equiv.mk

# Continuous integration, step by step, stopping at the first failure
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_DIR := $(BUILD)/ci
CI_STEPS := function-top counter-read-reset faults-top function-lane place-lane equiv-lane early-lane views-lane synth-top early-top \
  floorplan floorplan-faults view-budgets

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	    echo "== ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "== ci: $$step failed after $$(( $$(date +%s) - start )) s"; \
	    echo "$$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

ci-function-top:
	signoff run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/$(TOP)_function
ci-counter-read-reset: counter-read-reset
ci-faults-top:
	signoff run signoff/$(TOP).toml --only faults --out $(CI_DIR)/$(TOP)_faults
ci-function-lane:
	signoff run signoff/$(LANE).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/$(LANE)_function
ci-place-lane: place-lane
ci-equiv-lane: equiv-lane
ci-early-lane:
	signoff run signoff/$(LANE).toml --early $(LANE_DIR)/place.def --out $(CI_DIR)/$(LANE)_early
ci-views-lane: views-lane
ci-synth-top: synth-top
ci-early-top:
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/$(TOP)_early
ci-floorplan:
	python3 scripts/check_floorplan.py --lane-def $(LANE_DIR)/place.def
ci-floorplan-faults:
	bash tests/check_floorplan_faults.sh
ci-view-budgets:
	bash tests/view_budgets_test.sh

# Shift simulation and reset check
include tools/sim.mk

# Counter reads across a core reset, on the RTL
.PHONY: counter-read-reset
counter-read-reset:
	bash scripts/rtl_bench.sh --bench tests/cases/counter_read_reset_tb.sv --top fex_counter_read_reset_tb

# Targets the sign-off command does not measure, on the routed levels.
# The flat sessions run in the router's timer, which takes half a minute
# where sta takes eight. sta gave the same slack within 1 ps on func SS.
OWN_CHECK_ENV := TIMER=$(PNR_EXE) THREADS=4
.PHONY: flat-timing clock-tree cell-mix cell-breakdown own-check-faults
flat-timing:
	$(OWN_CHECK_ENV) bash scripts/flat_timing.sh
clock-tree:
	$(OWN_CHECK_ENV) bash scripts/clock_tree.sh
cell-mix:
	python3 scripts/cell_mix.py --lane-def $(LANE_DIR)/final.def --top-def $(TOP_DIR)/final.def \
	  --lane-lef $(LANE_DIR)/$(LANE).lef
cell-breakdown:
	python3 scripts/cell_breakdown.py --build $(BUILD)

# Crosstalk bound on the top's spine nets, which sign-off does not time
.PHONY: crosstalk-bound crosstalk-bound-fault repeater-survey
crosstalk-bound:
	$(OWN_CHECK_ENV) bash scripts/crosstalk_bound.sh $(BUILD)
crosstalk-bound-fault:
	$(OWN_CHECK_ENV) bash tests/crosstalk_bound_fault.sh $(BUILD)

# Repair repeaters by spacing, edge, slack and net group, on the placed and
# routed top and tile (a record, not a check)
SURVEY_STAGES ?= place final
repeater-survey:
	@for stage in $(SURVEY_STAGES); do \
	  $(TOP_ENV) SURVEY_STAGE=$$stage $(PNR_EXE) -threads 4 -exit scripts/repeater_survey.tcl \
	    > $(TOP_DIR)/$$stage.survey.log 2>&1 || { tail -20 $(TOP_DIR)/$$stage.survey.log; exit 1; }; \
	  grep "^repeaters:" $(TOP_DIR)/$$stage.survey.log; \
	  $(LANE_ENV) SURVEY_STAGE=$$stage $(PNR_EXE) -threads 4 -exit scripts/repeater_survey.tcl \
	    > $(LANE_DIR)/$$stage.survey.log 2>&1 || { tail -20 $(LANE_DIR)/$$stage.survey.log; exit 1; }; \
	  grep "^repeaters:" $(LANE_DIR)/$$stage.survey.log; \
	done
own-check-faults:
	$(OWN_CHECK_ENV) bash tests/flat_timing_fault.sh
	$(OWN_CHECK_ENV) bash tests/clock_tree_fault.sh
	bash tests/cell_mix_fault.sh
	bash tests/cell_breakdown_fault.sh $(BUILD)
	$(OWN_CHECK_ENV) bash tests/crosstalk_bound_fault.sh $(BUILD)
	bash tests/release_goals_fault.sh
	bash tests/view_budgets_test.sh
	$(MAKE) --no-print-directory tile-budgets-fault
	$(MAKE) --no-print-directory equiv-top-faults

# The top's proof against a damaged gate in link 1 and a copied clock gate's enable tied
# off in link 2
.PHONY: equiv-top-faults
equiv-top-faults:
	bash tests/equiv_fault.sh top
	bash tests/equiv_copy_fault.sh

# The tile's minimum input delays against the earliest arrivals that the routed
# top gives, with the top's budgets from flat timing's session
.PHONY: tile-budgets tile-budgets-fault
tile-budgets:
	TIMER=$(PNR_EXE) THREADS=4 python3 scripts/tile_budgets.py --sdc-dir $(BUILD)/flat_timing/budgets \
	  --signoff-dir $(BUILD)/signoff/$(LANE) --out $(BUILD)/tile_budgets
tile-budgets-fault: hold-trace
	TIMER=$(PNR_EXE) THREADS=4 bash tests/tile_budgets_fault.sh

# Hold buffers traced to their paths at FF, and power by group from the sign-off
# runs (records, not checks)
.PHONY: hold-trace power-groups
hold-trace:
	TIMER=$(PNR_EXE) python3 scripts/hold_trace.py --level $(LANE) --db $(LANE_DIR)/final.odb \
	  --spef $(LANE_DIR)/final.spef --threads 4 --out $(BUILD)/hold_trace/$(LANE)
	TIMER=$(PNR_EXE) python3 scripts/hold_trace.py --level $(TOP) --db $(TOP_DIR)/final.odb \
	  --spef $(TOP_DIR)/final.spef --macro-lib $(LANE_DIR)/$(LANE).ff.lib --threads 4 --out $(BUILD)/hold_trace/$(TOP)
power-groups:
	@mkdir -p $(BUILD)/power_groups
	python3 scripts/power_groups.py --design $(LANE) --power $(BUILD)/signoff/$(LANE)/power/instances.tsv \
	  --build $(BUILD) --out $(BUILD)/power_groups/$(LANE).tsv
	python3 scripts/power_groups.py --design $(TOP) --power $(BUILD)/signoff/$(TOP)/power/instances.tsv \
	  --build $(BUILD) --out $(BUILD)/power_groups/$(TOP).tsv

# The release's goals on the own checks' figures and the drop record, which
# read the reports of the steps before them and never rebuild anything
.PHONY: release-goals release-goals-fault
release-goals:
	python3 scripts/ir_record.py --build $(BUILD) --out $(BUILD)/release_goals/ir
	python3 scripts/release_goals.py --build $(BUILD) --flat-timing $(BUILD)/flat_timing --clock-tree $(BUILD)/clock_tree \
	  --drop $(BUILD)/release_goals/ir/summary.rst --power-report $(BUILD)/signoff/$(TOP)/report.json
release-goals-fault:
	bash tests/release_goals_fault.sh

# Pictures of the top for the README and of one tile for the plan, with the
# supply metal hidden and the clock trunk drawn over the cells
.PHONY: picture
picture: $(SIGNED_TOP_DIR)/final.gds $(LANE_DIR)/final.gds
	python3 scripts/draw_layout.py --design $(TOP) --def $(SIGNED_TOP_DIR)/final.def --gds $(SIGNED_TOP_DIR)/final.gds \
	  --lef $(LANE_DIR)/$(LANE).lef --stop clock_mux --output doc/layout.png --width 1200
	python3 scripts/draw_layout.py --design $(LANE) --def $(LANE_DIR)/final.def --gds $(LANE_DIR)/final.gds \
	  --output doc/lane_layout.png --width 600 --trunk-pixels 2

# Random-fill shift drop of both levels, at the split and scale of the
# functional drop that sign-off judges
.PHONY: shift-ir shift-ir-fault
shift-ir:
	THREADS=4 bash scripts/shift_ir.sh
shift-ir-fault:
	THREADS=4 bash tests/shift_ir_fault.sh

# Sign-off of both levels, then the project's own checks on them. Every step
# runs, and the target fails if any of them failed.
OWN_CHECKS := flat-timing tile-budgets clock-tree cell-mix cell-breakdown crosstalk-bound shift-sim xcheck shift-ir \
  equiv-top release-goals
.PHONY: signoff signoff-lane signoff-top
signoff: gds
	@failed=0; \
	for step in signoff-lane signoff-top $(OWN_CHECKS); do \
	  echo "== signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed step(s) failed"; \
	test $$failed -eq 0
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv in place of
# comparing them with it
SIGNOFF_FLAGS ?=
signoff-lane:
	signoff run signoff/$(LANE).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(LANE)
signoff-top:
	signoff run signoff/$(TOP).toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)

# Cluster abstract and timing model for the core's integration

MODEL_DIR := $(BUILD)/cluster_model
MODEL_CORNERS := ss tt ff
MODEL_VIEWS := $(MODEL_DIR)/$(TOP).lef $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/$(TOP).$(corner).lib)

# The routed levels are read as they stand and never rebuilt from here, so they
# are stamped by content rather than named as prerequisites
MODEL_LAYOUT := $(SIGNED_TOP_DIR)/final.odb $(SIGNED_TOP_DIR)/final.v $(SIGNED_TOP_DIR)/final.spef $(LANE_DIR)/final.v $(LANE_DIR)/final.spef
MODEL_ENV := MODEL_DIR=$(MODEL_DIR) TOP_DB=$(SIGNED_TOP_DIR)/final.odb \
  TOP_NETLIST=$(SIGNED_TOP_DIR)/final.v TOP_SPEF=$(SIGNED_TOP_DIR)/final.spef \
  LANE_NETLIST=$(LANE_DIR)/final.v LANE_SPEF=$(LANE_DIR)/final.spef

.PHONY: cluster-model model-compare model-compare-fault

$(MODEL_DIR)/model.inputs: flow/cluster_model.tcl scripts/read_flat.tcl scripts/model_compare.py $(TOP_SDC_ALL) \
  tools/tools.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(MODEL_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# Each corner in a session of its own, because a session with several corners
# gives the fast view the slow clock-to-output
$(MODEL_VIEWS): NUM_THREADS := 4
$(MODEL_VIEWS) &: $(MODEL_DIR)/model.inputs
	@echo "== $(TOP) abstract and timing model"
	$(MODEL_ENV) VIEW=abstract $(call run_pnr,flow/cluster_model.tcl,$(MODEL_DIR)/abstract.log)
	$(MODEL_ENV) VIEW=SS $(call run_pnr,flow/cluster_model.tcl,$(MODEL_DIR)/ss.log)
	$(MODEL_ENV) VIEW=TT $(call run_pnr,flow/cluster_model.tcl,$(MODEL_DIR)/tt.log)
	$(MODEL_ENV) VIEW=FF $(call run_pnr,flow/cluster_model.tcl,$(MODEL_DIR)/ff.log)
	@grep -h "^cluster_model: .*\(wrote\|linked\)" $(MODEL_DIR)/abstract.log $(MODEL_DIR)/ss.log $(MODEL_DIR)/tt.log $(MODEL_DIR)/ff.log
	@for corner in $(MODEL_CORNERS); do \
	  python3 scripts/model_compare.py ports --liberty $(MODEL_DIR)/$(TOP).$$corner.lib \
	    --lef $(MODEL_DIR)/$(TOP).lef --netlist $(SIGNED_TOP_DIR)/final.v || exit 1; \
	done

cluster-model: $(MODEL_VIEWS)

# The slow model against flat timing of the same database, on every port of the
# decode, scheduler and write-back groups. The 5 ps tolerance stays under the
# 8 ps hold uncertainty, so a model error within it is smaller than the margin
# that the core already keeps at these ports.
MODEL_COMPARE_ENV := TIMER=$(PNR_EXE) THREADS=4 TOLERANCE_PS=5 \
  TOP_NETLIST=$(SIGNED_TOP_DIR)/final.v TOP_SPEF=$(SIGNED_TOP_DIR)/final.spef
model-compare: $(MODEL_VIEWS)
	$(MODEL_COMPARE_ENV) bash scripts/model_compare.sh
model-compare-fault: $(MODEL_VIEWS)
	$(MODEL_COMPARE_ENV) bash tests/model_compare_fault.sh

# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LANE := $(HANDOFF_DIR)/$(LANE)
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
CLUSTER_MODEL_DIR := $(BUILD)/cluster_model
PYTHON_EXE ?= python3
YOSYS ?= yosys

# HANDOFF_CLUSTER_MODEL=0 leaves out the cluster's abstract and timing views, for a
# trial before they exist. The full hand-off needs them.
HANDOFF_CLUSTER_MODEL ?= 1

# The signed-off files are named by absolute path, so that no rule of the layout
# stages runs for them. The hand-off takes the layout as it stands and never redoes it.
signed_off = $(abspath $(1))

# Files of the tile
HANDOFF_LANE_FILES := $(HANDOFF_LANE)/$(LANE).lef $(HANDOFF_LANE)/$(LANE).gds $(HANDOFF_LANE)/$(LANE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/$(LANE).$(corner).lib $(HANDOFF_LANE)/$(LANE).$(corner).spef)

# Files of the cluster
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/$(TOP).gds $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP).flat.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP).$(corner).spef)
HANDOFF_MODEL_FILES := $(HANDOFF_TOP)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP).$(corner).lib)
ifeq ($(HANDOFF_CLUSTER_MODEL),1)
HANDOFF_TOP_FILES += $(HANDOFF_MODEL_FILES)
endif

# Constraints of every mode of both levels
HANDOFF_SDC_FILES := $(foreach level,$(LANE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).sdc))
HANDOFF_FILES := $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_SDC_FILES)

# handoff_copy SOURCE TARGET
define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	mv $$@.tmp $$@
endef

# Copy the signed-off views and netlists
$(eval $(call handoff_copy,$(call signed_off,$(LANE_DIR)/$(LANE).lef),$(HANDOFF_LANE)/$(LANE).lef))
$(eval $(call handoff_copy,$(call signed_off,$(LANE_DIR)/final.gds),$(HANDOFF_LANE)/$(LANE).gds))
$(eval $(call handoff_copy,$(call signed_off,$(LANE_DIR)/final.v),$(HANDOFF_LANE)/$(LANE).v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(call signed_off,$(LANE_DIR)/$(LANE).$(corner).lib),$(HANDOFF_LANE)/$(LANE).$(corner).lib)))
$(eval $(call handoff_copy,$(call signed_off,$(SIGNED_TOP_DIR)/final.gds),$(HANDOFF_TOP)/$(TOP).gds))
$(eval $(call handoff_copy,$(call signed_off,$(SIGNED_TOP_DIR)/final.v),$(HANDOFF_TOP)/$(TOP).v))

# Copy the cluster's abstract and timing views from their own target
$(eval $(call handoff_copy,$(CLUSTER_MODEL_DIR)/$(TOP).lef,$(HANDOFF_TOP)/$(TOP).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(CLUSTER_MODEL_DIR)/$(TOP).$(corner).lib,$(HANDOFF_TOP)/$(TOP).$(corner).lib)))

# Extract each corner of the tile in a session of its own
$(HANDOFF_LANE)/$(LANE).%.spef: $(call signed_off,$(LANE_DIR)/final.odb) flow/handoff_spef.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "== handoff $(LANE) $* parasitics"
	DESIGN=$(LANE) BUILD_DIR=$(LANE_DIR) CORNER=$$(echo $* | tr a-z A-Z) SPEF_FILE=$@ \
	  $(call run_pnr,flow/handoff_spef.tcl,$(HANDOFF_WORK)/$(LANE).$*.spef.log)

# Extract each corner of the top, with the tile as a cell
$(HANDOFF_TOP)/$(TOP).%.spef: $(call signed_off,$(SIGNED_TOP_DIR)/final.odb) flow/handoff_spef.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "== handoff $(TOP) $* parasitics"
	DESIGN=$(TOP) BUILD_DIR=$(SIGNED_TOP_DIR) CORNER=$$(echo $* | tr a-z A-Z) SPEF_FILE=$@ \
	  MACRO_LIBS=$(LANE_DIR)/$(LANE).$*.lib $(call run_pnr,flow/handoff_spef.tcl,$(HANDOFF_WORK)/$(TOP).$*.spef.log)

# Flatten the top over eight copies of the tile. Fill and tap cells have no
# timing view, so they are read as empty boxes.
$(HANDOFF_TOP)/$(TOP).flat.v: $(HANDOFF_LANE)/$(LANE).v $(HANDOFF_TOP)/$(TOP).v
	@mkdir -p $(HANDOFF_WORK)
	@echo "== handoff $(TOP) flat netlist"
	awk '/^MACRO /{name = $$2} /CLASS CORE (SPACER|WELLTAP)/{print name}' $(CELL_LEFS) | sort -u \
	  > $(HANDOFF_WORK)/physical_cells.txt
	zcat -f $(LIBS_SS) | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' | sort -u \
	  > $(HANDOFF_WORK)/liberty_cells.txt
	comm -23 $(HANDOFF_WORK)/physical_cells.txt $(HANDOFF_WORK)/liberty_cells.txt \
	  | awk '{print "(* blackbox *) module " $$1 " (); endmodule"}' > $(HANDOFF_WORK)/physical_cells.v
	{ for lib in $(LIBS_SS); do echo "read_liberty -lib $$lib"; done; \
	  echo "read_verilog -lib $(HANDOFF_WORK)/physical_cells.v"; \
	  echo "read_verilog $(HANDOFF_LANE)/$(LANE).v $(HANDOFF_TOP)/$(TOP).v"; \
	  echo "hierarchy -check -top $(TOP)"; \
	  echo "flatten"; \
	  echo "hierarchy -top $(TOP)"; \
	  echo "tee -o $(HANDOFF_WORK)/flat.stat stat"; \
	  echo "write_verilog -noattr $@.tmp"; } > $(HANDOFF_WORK)/flat.ys
	TMPDIR=/tmp $(YOSYS) -q -s $(HANDOFF_WORK)/flat.ys > $(HANDOFF_WORK)/flat.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/flat.log; exit 1; }
	mv $@.tmp $@

# Write each mode's constraints from the routed level, with the worst slack that
# the original constraints give there
HANDOFF_SDC_INPUTS := flow/handoff.tcl $(FLOW_COMMON) /opt/signoff/sdc.tcl
$(HANDOFF_DIR)/sdc/$(LANE).%.sdc $(HANDOFF_WORK)/$(LANE).%.slack: constraints/$(LANE).%.sdc $(LANE_SDC_ALL) \
    $(call signed_off,$(LANE_DIR)/final.odb $(LANE_DIR)/final.spef) $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	@echo "== handoff $(LANE) $* constraints"
	$(LANE_ENV) MODE=$* SDC_OUT=$(HANDOFF_DIR)/sdc/$(LANE).$*.sdc SLACK_OUT=$(HANDOFF_WORK)/$(LANE).$*.slack \
	  $(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/$(LANE).$*.sdc.log)
	@grep -h "^handoff:" $(HANDOFF_WORK)/$(LANE).$*.sdc.log
$(HANDOFF_DIR)/sdc/$(TOP).%.sdc $(HANDOFF_WORK)/$(TOP).%.slack: constraints/$(TOP).%.sdc $(TOP_SDC_ALL) \
    $(call signed_off,$(SIGNED_TOP_DIR)/final.odb $(SIGNED_TOP_DIR)/final.spef) $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	@echo "== handoff $(TOP) $* constraints"
	$(TOP_ENV) BUILD_DIR=$(SIGNED_TOP_DIR) MODE=$* SDC_OUT=$(HANDOFF_DIR)/sdc/$(TOP).$*.sdc SLACK_OUT=$(HANDOFF_WORK)/$(TOP).$*.slack \
	  $(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/$(TOP).$*.sdc.log)
	@grep -h "^handoff:" $(HANDOFF_WORK)/$(TOP).$*.sdc.log

# Read every view back, then list the files with their checksums
HANDOFF_READ_ENV := HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DIR=$(BUILD) TOP_LAYOUT_DIR=$(SIGNED_TOP_DIR) TIMER=$(PNR_EXE) THREADS=$(NUM_THREADS) \
  PYTHON=$(PYTHON_EXE) CLUSTER_MODEL=$(HANDOFF_CLUSTER_MODEL)
HANDOFF_READ_SCRIPTS := scripts/handoff_read.sh scripts/handoff_read.tcl scripts/handoff_read_gds.py
$(HANDOFF_WORK)/read.passed: $(HANDOFF_FILES) $(HANDOFF_READ_SCRIPTS) \
    $(call signed_off,$(LANE_DIR)/final.def $(SIGNED_TOP_DIR)/final.def)
	@rm -f $@ $(HANDOFF_DIR)/MANIFEST
	@echo "== handoff read-back"
	$(HANDOFF_READ_ENV) bash scripts/handoff_read.sh
	touch $@
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_WORK)/read.passed scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --output $@ $(LANE) $(TOP) sdc

.PHONY: handoff handoff-read handoff-read-fault
# The layout comes first, which does nothing once it is built and signed off
handoff: gds $(HANDOFF_DIR)/MANIFEST model-compare
handoff-read: $(HANDOFF_FILES)
	$(HANDOFF_READ_ENV) bash scripts/handoff_read.sh
handoff-read-fault: $(HANDOFF_FILES)
	$(HANDOFF_READ_ENV) bash tests/handoff_read_fault.sh

# Static drop record of both levels and both workloads, from the sign-off runs
# and the shift drop. IR_MAP_DIR=doc redraws the documents' drop maps.
IR_RECORD_DIR := $(BUILD)/ir_record
IR_MAP_DIR ?= $(IR_RECORD_DIR)

.PHONY: ir-record ir-record-fault
ir-record:
	python3 scripts/ir_record.py --build $(BUILD) --out $(IR_RECORD_DIR) --map-dir $(IR_MAP_DIR)
ir-record-fault:
	bash tests/ir_record_fault.sh

# Functional ECO on the routed top. A change's patches are applied to a copy of
# the sources, and rtl/, tb/ and model/ stay those of the routed release.
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-sources eco-synth
$(ECO_DIR)/sources.inputs: $(RTL) $(wildcard tb/*) model/fex_model.sv design.json $(ECO_PATCHES) \
    scripts/eco_sources.sh FORCE
	$(content_stamp)
$(ECO_DIR)/design.json: $(ECO_DIR)/sources.inputs
	bash scripts/eco_sources.sh $(ECO_DIR) $(ECO_PATCHES)
eco-sources: $(ECO_DIR)/design.json

# The patched top, with the routed release's synthesis script and settings
$(ECO_DIR)/synth.inputs: $(ECO_DIR)/design.json $(TOP_SDC_ALL) tools/synth.tcl tools/tools.mk \
    $(LANE_DIR)/$(LANE).ss.lib FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(ECO_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	@echo "== $(TOP) synthesis with the ECO"
	$(call run_synth,$(TOP),$@,$(TOP_SDC),$(ECO_RTL),$(LANE),$(LANE_DIR)/$(LANE).ss.lib)
	@grep -h "FLOW-040" $(ECO_DIR)/synth.log
eco-synth: $(ECO_DIR)/synth.v

# Plan the patch: the changed registers, the cells copied from the new netlist,
# the cells that no longer drive anything and the sites of the new cells
ECO_NEW_NETLIST ?= $(ECO_DIR)/synth.v
ECO_LEFS := $(CELL_LEFS) $(LANE_DIR)/$(LANE).lef
$(ECO_DIR)/patch.inputs: scripts/eco_patch.py $(TOP_DIR)/synth.v $(ECO_NEW_NETLIST) $(TOP_DIR)/final.v \
    $(TOP_DIR)/final.def $(ECO_LEFS) $(LIBS_SS) FORCE
	$(content_stamp)
$(ECO_DIR)/patch.json: $(ECO_DIR)/patch.inputs
	@echo "== $(TOP) ECO patch"
	python3 scripts/eco_patch.py --old-synth $(TOP_DIR)/synth.v --new-synth $(ECO_NEW_NETLIST) \
	  --routed $(TOP_DIR)/final.v --def $(TOP_DIR)/final.def --lef $(ECO_LEFS) --liberty $(LIBS_SS) --out $@.tmp > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
	@cat $(ECO_DIR)/patch.log
	mv $@.tmp $@

# Apply it to the routed top, route, repair and write the ECO's layout
ECO_ENV := DESIGN=$(TOP) BUILD_DIR=$(ECO_DIR) SDC_FILE=$(TOP_SDC) ECO_DIR=$(ECO_DIR) \
  START_DB=$(TOP_DIR)/final.odb PATCH_FILE=$(ECO_DIR)/patch.tcl \
  MACRO_LIBS=$(LANE_DIR)/$(LANE).ss.lib MACRO_LIBS_FAST=$(LANE_DIR)/$(LANE).ff.lib MACRO_LEFS=$(LANE_DIR)/$(LANE).lef
$(ECO_DIR)/final.inputs: flow/functional_eco.tcl $(FLOW_COMMON) flow/$(TOP).cfg.tcl $(ECO_DIR)/patch.json \
    $(TOP_DIR)/final.odb $(TOP_SDC_ALL) $(LANE_VIEWS) FORCE
	$(content_stamp)
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.inputs
	@echo "== $(TOP) functional ECO"
	$(ECO_ENV) $(call run_pnr,flow/functional_eco.tcl,$(ECO_DIR)/final.log)
	@grep -h "^functional_eco:" $(ECO_DIR)/final.log
$(eval $(call merge,$(ECO_DIR),$(TOP),$(TECH_LEF) $(CELL_LEFS) $(LANE_DIR)/$(LANE).lef,$(CELL_GDS) $(LANE_DIR)/final.gds))

.PHONY: eco-patch eco eco-gds eco-patch-fault
eco-patch: $(ECO_DIR)/patch.json
eco-patch-fault:
	ECO_LEFS="$(ECO_LEFS)" bash tests/eco_patch_fault.sh
eco: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

# The project's own checks on an ECO top
include eco_checks.mk
