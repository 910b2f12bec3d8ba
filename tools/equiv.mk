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

# The top runs outside its build folder, from copies, so a rebuild can't change what it proves.
# It is proved in two links, each of which has to decide: the RTL against the netlist that the
# tree builder reads (placed), with registers free as in the tile's proof; and that netlist
# against the routed top (routed), with registers paired one to one and copies of clock gates
# allowed, since the tree builder copies gates whose registers lie far apart.
TOP_EQUIV_ROOT = $(REAL_BUILD)/equiv/$(TOP)
TOP_EQUIV = $(TOP_EQUIV_ROOT)/placed
TOP_ROUTED_EQUIV = $(TOP_EQUIV_ROOT)/routed
TOP_EQUIV_SOURCE = $(TOP_DIR)/final.odb
TOP_EQUIV_PLACED_SOURCE = $(TOP_DIR)/place.odb
TOP_EQUIV_SOURCE_STAGES = $(TOP_DIR)/synth.stages
TOP_EQUIV_RTL = $(RTL)
TOP_EQUIV_DATABASE = $(TOP_EQUIV_ROOT)/source/place.odb
TOP_EQUIV_NETLIST = $(TOP_EQUIV_ROOT)/source/place.v
TOP_EQUIV_ROUTED_DATABASE = $(TOP_EQUIV_ROOT)/source/final.odb
TOP_EQUIV_ROUTED_NETLIST = $(TOP_EQUIV_ROOT)/source/final.v
TOP_EQUIV_STAGES = $(TOP_EQUIV_ROOT)/source/synth.stages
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

# equiv_prepare LEVEL DESIGN
# Writes the reference, the netlist and the job into LEVEL_EQUIV
define equiv_prepare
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
endef

# equiv_check LEVEL DESIGN
# Prepares LEVEL_EQUIV and runs its job
define equiv_check
$(call equiv_prepare,$(1),$(2))
	EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $($(1)_EQUIV)
endef

.PHONY: equiv-lane equiv-top equiv-top-judge equiv-run

# Prove the stitched and placed tile in functional mode
equiv-lane: $(LANE_DIR)/place.odb $(LANE_DIR)/synth.v
	@echo "== $(LANE) equivalence of the placed netlist and the RTL"
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/in
	$(call equiv_check,LANE,$(LANE))

# copy_checked SOURCE COPY
# Copies a file and checks that the source did not change while it was copied
define copy_checked
	cp $(1) $(2)
	@test "$$(sha256sum < $(1))" = "$$(sha256sum < $(2))" \
	  || { echo "$@: $(1) changed while it was copied"; exit 1; }
	@echo "source: $$(sha256sum < $(2) | cut -c1-64) copied from $(1)"
endef

# Prove the routed top in functional mode, with the tile compared at its pins.
# It takes the top's databases as they lie and does not rebuild them.
equiv-top:
	@echo "== $(TOP) equivalence of the RTL, the placed netlist and the routed netlist"
	@test -f $(TOP_EQUIV_SOURCE) && test -f $(TOP_EQUIV_PLACED_SOURCE) && test -d $(TOP_EQUIV_SOURCE_STAGES) \
	  || { echo "$@ needs $(TOP_EQUIV_SOURCE), $(TOP_EQUIV_PLACED_SOURCE) and $(TOP_EQUIV_SOURCE_STAGES)"; exit 1; }
	rm -rf $(TOP_EQUIV_ROOT)
	mkdir -p $(TOP_EQUIV)/in $(TOP_ROUTED_EQUIV)/in $(TOP_EQUIV_ROOT)/source
	$(call copy_checked,$(TOP_EQUIV_PLACED_SOURCE),$(TOP_EQUIV_DATABASE))
	$(call copy_checked,$(TOP_EQUIV_SOURCE),$(TOP_EQUIV_ROUTED_DATABASE))
	cp -r $(TOP_EQUIV_SOURCE_STAGES) $(TOP_EQUIV_STAGES)
	@echo "== link 1 (placed): the RTL against the placed netlist"
	$(call equiv_prepare,TOP,$(TOP))
	@echo "== link 2 (routed): the placed netlist against the routed netlist"
	@echo "netlist: $(TOP_EQUIV_ROUTED_DATABASE) without scan_out"
	@DESIGN=$(TOP) EQUIV_DATABASE=$(TOP_EQUIV_ROUTED_DATABASE) EQUIV_NETLIST=$(TOP_EQUIV_ROUTED_NETLIST) \
	  EQUIV_FUNCTIONAL_NETLIST=$(TOP_ROUTED_EQUIV)/in/routed.v \
	  $(call run_pnr,tools/equiv_netlist.tcl,$(TOP_ROUTED_EQUIV)/netlist.log)
	@grep -h "^equivalence netlist:" $(TOP_ROUTED_EQUIV)/netlist.log
	cp $(TOP_EQUIV)/in/netlist.v $(TOP_ROUTED_EQUIV)/in/placed.v
	cp $(TOP_EQUIV)/in/reference.v.boxes $(TOP_ROUTED_EQUIV)/in/boxes.v
	@sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@WALL@|$(TOP_EQUIV_WALL_S)|" \
	  -e "s|@THREADS@|$(NUM_THREADS)|" -e "s|@CLOCKS@|$(TOP_EQUIV_CLOCKS)|" \
	  -e "s|@CONSTANTS@|$(TOP_EQUIV_CONSTANTS)|" tools/equiv_routed_job.yaml > $(TOP_ROUTED_EQUIV)/job.yaml
	$(MAKE) --no-print-directory equiv-top-judge TOP_EQUIV_ROOT=$(TOP_EQUIV_ROOT)

# Run both links of a prepared folder and pass only if each is proved equivalent
equiv-top-judge:
	@test -f $(TOP_EQUIV)/job.yaml && test -f $(TOP_ROUTED_EQUIV)/job.yaml \
	  || { echo "$@ needs the prepared links in $(TOP_EQUIV_ROOT)"; exit 1; }
	@EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $(TOP_EQUIV); placed=$$?; \
	EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $(TOP_ROUTED_EQUIV); routed=$$?; \
	echo "equivalence of $(TOP): link 1 (placed) $$(cat $(TOP_EQUIV)/outcome), link 2 (routed) $$(cat $(TOP_ROUTED_EQUIV)/outcome)"; \
	test $$placed -eq 0 && test $$routed -eq 0

# Run a prepared folder again, such as a copy with a planted fault
equiv-run:
	@test -n "$(EQUIV_FOLDER)" || { echo "equiv-run needs EQUIV_FOLDER"; exit 1; }
	EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $(EQUIV_FOLDER)
