# Equivalence of the placed tile and its RTL

EQUIV_EXE ?= eqcheck
EQUIV_WALL_S ?= 900

# The checker refuses paths through a symbolic link, and inputs in its own folder
REAL_BUILD = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))
LANE_EQUIV = $(REAL_BUILD)/$(LANE)/equiv
EQUIV_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))
comma := ,

.PHONY: equiv-lane equiv-run

# Prove the stitched and placed tile in functional mode
equiv-lane: $(LANE_DIR)/place.odb $(LANE_DIR)/synth.v
	@echo "== $(LANE) equivalence of the placed netlist and the RTL"
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/in
	@echo "reference: RTL of $(LANE) without scan_out"
	@$(SYNTH_EXE) ref --top $(LANE) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
	  --findings $(LANE_EQUIV)/in/reference.findings -o $(LANE_EQUIV)/in/reference.v $(RTL) \
	  > $(LANE_EQUIV)/reference.log 2>&1 || { tail -20 $(LANE_EQUIV)/reference.log; exit 1; }
	@echo "netlist: $(LANE_DIR)/place.odb without scan_out"
	@DESIGN=$(LANE) EQUIV_DATABASE=$(LANE_DIR)/place.odb EQUIV_NETLIST=$(LANE_DIR)/place.v \
	  EQUIV_FUNCTIONAL_NETLIST=$(LANE_EQUIV)/in/netlist.v \
	  $(call run_pnr,tools/equiv_netlist.tcl,$(LANE_EQUIV)/netlist.log)
	@grep -h "^equivalence netlist:" $(LANE_EQUIV)/netlist.log
	cp -r $(LANE_DIR)/synth.stages $(LANE_EQUIV)/in/stages
	@sed -e "s|@TOP@|$(LANE)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  -e "s|@THREADS@|$(NUM_THREADS)|" tools/equiv_job.yaml > $(LANE_EQUIV)/job.yaml
	EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $(LANE_EQUIV)

# Run a prepared folder again, such as a copy with a planted fault
equiv-run:
	@test -n "$(EQUIV_FOLDER)" || { echo "equiv-run needs EQUIV_FOLDER"; exit 1; }
	EQUIV_EXE=$(EQUIV_EXE) bash tools/equiv_run.sh $(EQUIV_FOLDER)
