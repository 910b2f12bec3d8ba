# Equivalence of the placed tile, the routed top and their RTL

EQUIV_EXE ?= eqcheck
EQUIV_WALL_S ?= 900

# The checker refuses paths through a symbolic link, and inputs in its own folder
REAL_BUILD = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))
EQUIV_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))
comma := ,

# Settings of each level's job
LANE_EQUIV = $(REAL_BUILD)/$(LANE)/equiv
LANE_EQUIV_DATABASE = $(LANE_DIR)/place.odb
LANE_EQUIV_NETLIST = $(LANE_DIR)/place.v
LANE_EQUIV_STAGES = $(LANE_DIR)/synth.stages
LANE_EQUIV_RTL = $(RTL)
LANE_EQUIV_BOXES :=
LANE_EQUIV_CLOCKS := 'clk'
LANE_EQUIV_CONSTANTS := scan_en: 0
LANE_EQUIV_CONTROL_RULE := on
LANE_EQUIV_WALL_S = $(EQUIV_WALL_S)

# The top runs outside its build folder, from copies, so a rebuild can't change what it proves
TOP_EQUIV = $(REAL_BUILD)/equiv/$(TOP)
TOP_EQUIV_SOURCE = $(TOP_DIR)/final.odb
TOP_EQUIV_SOURCE_STAGES = $(TOP_DIR)/synth.stages
TOP_EQUIV_RTL = $(RTL)
TOP_EQUIV_DATABASE = $(TOP_EQUIV)/source/final.odb
TOP_EQUIV_NETLIST = $(TOP_EQUIV)/source/final.v
TOP_EQUIV_STAGES = $(TOP_EQUIV)/source/synth.stages
TOP_EQUIV_BOXES := $(LANE)
TOP_EQUIV_CLOCKS := 'clk', 'apb_pclk'
TOP_EQUIV_CONSTANTS := scan_en: 0$(comma) test_mode: 0
# With two clocks the guard against pulses has to be off
TOP_EQUIV_CONTROL_RULE := off
TOP_EQUIV_WALL_S ?= 1800

# The stages name the black boxes, which synthesis took from their Liberty, so they get the boxes' ports
define equiv_stage_boxes
for stage in $($(1)_EQUIV)/in/stages/*.v; do cat $($(1)_EQUIV)/in/reference.v.boxes >> $$stage; done
endef

# equiv_check LEVEL DESIGN
# Writes the reference, the netlist and the job into LEVEL_EQUIV and runs it
define equiv_check
	@echo "reference: RTL of $(2) without scan_out$(if $($(1)_EQUIV_BOXES), and with $($(1)_EQUIV_BOXES) as a black box)"
	@$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
	  $(foreach box,$($(1)_EQUIV_BOXES),--blackbox $(box)) \
	  --findings $($(1)_EQUIV)/in/reference.findings -o $($(1)_EQUIV)/in/reference.v $($(1)_EQUIV_RTL) \
	  > $($(1)_EQUIV)/reference.log 2>&1 || { tail -20 $($(1)_EQUIV)/reference.log; exit 1; }
	@echo "netlist: $($(1)_EQUIV_DATABASE) without scan_out"
	@DESIGN=$(2) EQUIV_DATABASE=$($(1)_EQUIV_DATABASE) EQUIV_NETLIST=$($(1)_EQUIV_NETLIST) \
	  EQUIV_FUNCTIONAL_NETLIST=$($(1)_EQUIV)/in/netlist.v \
	  $(call run_pnr,tools/equiv_netlist.tcl,$($(1)_EQUIV)/netlist.log)
	@grep -h "^equivalence netlist:" $($(1)_EQUIV)/netlist.log
	cp -r $($(1)_EQUIV_STAGES) $($(1)_EQUIV)/in/stages
	$(if $($(1)_EQUIV_BOXES),$(equiv_stage_boxes))
	@sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@WALL@|$($(1)_EQUIV_WALL_S)|" \
	  -e "s|@THREADS@|$(NUM_THREADS)|" -e "s|@CLOCKS@|$($(1)_EQUIV_CLOCKS)|" \
	  -e "s|@CONSTANTS@|$($(1)_EQUIV_CONSTANTS)|" -e "s|@CONTROL_RULE@|$($(1)_EQUIV_CONTROL_RULE)|" \
	  tools/equiv_job.yaml > $($(1)_EQUIV)/job.yaml
	EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $($(1)_EQUIV)
endef

.PHONY: equiv-lane equiv-top equiv-run

# Prove the stitched and placed tile in functional mode
equiv-lane: $(LANE_DIR)/place.odb $(LANE_DIR)/synth.v
	@echo "== $(LANE) equivalence of the placed netlist and the RTL"
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/in
	$(call equiv_check,LANE,$(LANE))

# equiv_routed LEVEL DESIGN
# Copies the routed database and the synthesis stages into LEVEL_EQUIV, then proves the copy
define equiv_routed
	@test -f $($(1)_EQUIV_SOURCE) && test -d $($(1)_EQUIV_SOURCE_STAGES) \
	  || { echo "$@ needs $($(1)_EQUIV_SOURCE) and $($(1)_EQUIV_SOURCE_STAGES)"; exit 1; }
	rm -rf $($(1)_EQUIV)
	mkdir -p $($(1)_EQUIV)/in $($(1)_EQUIV)/source
	cp $($(1)_EQUIV_SOURCE) $($(1)_EQUIV_DATABASE)
	cp -r $($(1)_EQUIV_SOURCE_STAGES) $($(1)_EQUIV_STAGES)
	@cd $($(1)_EQUIV)/source && sha256sum final.odb > final.odb.sha256 \
	  && sed "s|final.odb|$(abspath $($(1)_EQUIV_SOURCE))|" final.odb.sha256 | sha256sum --check --quiet \
	  || { echo "$@: $($(1)_EQUIV_SOURCE) changed while it was copied"; exit 1; }
	@echo "source: $$(cut -c1-64 $($(1)_EQUIV)/source/final.odb.sha256) copied from $($(1)_EQUIV_SOURCE)"
	$(call equiv_check,$(1),$(2))
endef

# Prove the routed top in functional mode, with the tile compared at its pins.
# It takes the routed top as it lies and does not rebuild it.
equiv-top:
	@echo "== $(TOP) equivalence of the routed netlist and the RTL"
	$(call equiv_routed,TOP,$(TOP))

# Run a prepared folder again, such as a copy with a planted fault
equiv-run:
	@test -n "$(EQUIV_FOLDER)" || { echo "equiv-run needs EQUIV_FOLDER"; exit 1; }
	EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $(EQUIV_FOLDER)
