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
  MACRO_LIBS=$(LANE_DIR)/$(LANE).ss.lib MACRO_LEFS=$(LANE_DIR)/$(LANE).lef

# stage LEVEL_DIR STAGE SCRIPT INPUTS ENVIRONMENT
define stage
$(1)/$(2).inputs: $(3) $(FLOW_COMMON) flow/$(notdir $(1)).cfg.tcl $(4) FORCE
	$$(content_stamp)
$(1)/$(2).odb: $(1)/$(2).inputs
	@echo "== $(notdir $(1)) $(2)"
	$(5) $$(call run_pnr,$(3),$(1)/$(2).log)
	@grep -h "^$(2):\|^floorplan:\|^scan \|^place:" $(1)/$(2).log || true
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

$(LANE_DIR)/views.inputs: flow/views.tcl $(FLOW_COMMON) $(LANE_DIR)/place.odb $(LANE_SDC_ALL) FORCE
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

# Top, with the placed tile's views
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

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
scan-top: $(TOP_DIR)/scan.odb
grid-top: $(TOP_DIR)/grid.odb
global-place-top: $(TOP_DIR)/global_place.odb
stitch-top: $(TOP_DIR)/stitch.odb
place-top: $(TOP_DIR)/place.odb

clean-lane:
	rm -rf $(LANE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

FORCE:
