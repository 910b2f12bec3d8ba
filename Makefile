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

FLOW_COMMON := flow/common.tcl tools/tools.mk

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
$(eval $(call stage,$(LANE_DIR),global_place,flow/global_place.tcl,$(LANE_DIR)/grid.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),stitch,flow/scan_stitch.tcl,$(LANE_DIR)/global_place.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),place,flow/detail_place.tcl,$(LANE_DIR)/stitch.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),cts,flow/cts.tcl,$(LANE_DIR)/place.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),global_route,flow/global_route.tcl,$(LANE_DIR)/cts.odb,$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),route,flow/route.tcl,$(LANE_DIR)/global_route.odb $(ROUTED_REPAIR),$(LANE_ENV)))
$(eval $(call stage,$(LANE_DIR),final,flow/eco.tcl,$(LANE_DIR)/route.odb $(LANE_SDC_ALL),$(LANE_ENV)))
$(eval $(call merge,$(LANE_DIR),$(LANE),$(TECH_LEF) $(CELL_LEFS),$(CELL_GDS)))

$(LANE_DIR)/views.inputs: flow/views.tcl $(FLOW_COMMON) $(LANE_DIR)/final.odb $(LANE_SDC_ALL) FORCE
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
$(eval $(call stage,$(TOP_DIR),global_place,flow/global_place.tcl,$(TOP_DIR)/grid.odb,$(TOP_ENV)))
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
CI_STEPS := function-top function-lane place-lane equiv-lane early-lane views-lane synth-top early-top \
  floorplan floorplan-faults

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

# Shift simulation and reset check
include tools/sim.mk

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
own-check-faults:
	$(OWN_CHECK_ENV) bash tests/flat_timing_fault.sh
	$(OWN_CHECK_ENV) bash tests/clock_tree_fault.sh
	bash tests/cell_mix_fault.sh
	bash tests/cell_breakdown_fault.sh $(BUILD)

# Pictures of the top for the README and of one tile for the plan, with the
# supply metal hidden and the clock trunk drawn over the cells
.PHONY: picture
picture: $(TOP_DIR)/final.gds $(LANE_DIR)/final.gds
	python3 scripts/draw_layout.py --design $(TOP) --def $(TOP_DIR)/final.def --gds $(TOP_DIR)/final.gds \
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

# Sign-off of every level, then the project's own checks. Every step runs, and
# the target fails if any of them failed.
OWN_CHECKS := flat-timing clock-tree cell-mix cell-breakdown shift-sim xcheck shift-ir equiv-top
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
