# Own checks on the ECO top

# The ECO's layout, the patched top's synthesis and its sign-off run. The checks
# read them as they lie and never rebuild them, so a missing file fails its check.
ECO_TOP_DIR ?= $(ECO_DIR)
ECO_SYNTH ?= $(ECO_DIR)/synth.v
ECO_STAGES ?= $(ECO_DIR)/synth.stages
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)_eco
ECO_LAYOUT_ENV = TOP_NETLIST=$(ECO_TOP_DIR)/final.v TOP_SPEF=$(ECO_TOP_DIR)/final.spef TOP_DB=$(ECO_TOP_DIR)/final.odb

.PHONY: eco-own-checks flat-timing-eco clock-tree-eco cell-mix-eco cell-breakdown-eco crosstalk-bound-eco
.PHONY: shift-sim-eco xcheck-eco shift-ir-eco equiv-top-eco

flat-timing-eco:
	$(OWN_CHECK_ENV) $(ECO_LAYOUT_ENV) OUT_DIR=$(BUILD)/flat_timing_eco bash scripts/flat_timing.sh

clock-tree-eco:
	$(OWN_CHECK_ENV) $(ECO_LAYOUT_ENV) OUT_DIR=$(BUILD)/clock_tree_eco bash scripts/clock_tree.sh

cell-mix-eco:
	python3 scripts/cell_mix.py --lane-def $(LANE_DIR)/final.def --top-def $(ECO_TOP_DIR)/final.def \
	  --lane-lef $(LANE_DIR)/$(LANE).lef

# Release 1.1's stages, then what the ECO added and removed
cell-breakdown-eco:
	python3 scripts/cell_breakdown.py --build $(BUILD) --eco-def $(ECO_TOP_DIR)/final.def

crosstalk-bound-eco:
	$(OWN_CHECK_ENV) $(ECO_LAYOUT_ENV) OUT_DIR=$(BUILD)/crosstalk_bound_eco bash scripts/crosstalk_bound.sh $(BUILD)

# The tile's delays are written again into the ECO's own folder, beside the top's
shift-sim-eco:
	TIMER=$(PNR_EXE) TIMER_THREADS=4 bash scripts/scan_shift.sh --delays "$(SHIFT_DELAYS)" \
	  --top-layout $(ECO_TOP_DIR) --work $(BUILD)/scan_shift_eco --sdf-out $(BUILD)/scan_shift_eco_sdf

# The patched RTL, then the patched top's synthesized and routed netlists
xcheck-eco: $(ECO_DIR)/design.json
	bash scripts/xcheck.sh --levels rtl,synth,final --design $(ECO_DIR)/design.json \
	  --top-synth $(ECO_SYNTH) --top-final $(ECO_TOP_DIR)/final.v --work $(BUILD)/xcheck_eco

# Both levels again, so that the sum of the drops is formed with the ECO top
shift-ir-eco:
	THREADS=4 TOP_DEF=$(ECO_TOP_DIR)/final.def TOP_SPEF=$(ECO_TOP_DIR)/final.spef OUT_DIR=$(BUILD)/shift_ir_eco \
	  bash scripts/shift_ir.sh

# The ECO top against the patched RTL, with the stages of the patched top's synthesis
ECO_EQUIV = $(REAL_BUILD)/equiv/$(TOP)_eco
ECO_EQUIV_SOURCE = $(ECO_TOP_DIR)/final.odb
ECO_EQUIV_SOURCE_STAGES = $(ECO_STAGES)
ECO_EQUIV_DATABASE = $(ECO_EQUIV)/source/final.odb
ECO_EQUIV_NETLIST = $(ECO_EQUIV)/source/final.v
ECO_EQUIV_STAGES = $(ECO_EQUIV)/source/synth.stages
ECO_EQUIV_RTL = $(ECO_RTL)
ECO_EQUIV_BOXES = $(TOP_EQUIV_BOXES)
ECO_EQUIV_CLOCKS = $(TOP_EQUIV_CLOCKS)
ECO_EQUIV_CONSTANTS = $(TOP_EQUIV_CONSTANTS)
ECO_EQUIV_CONTROL_RULE = $(TOP_EQUIV_CONTROL_RULE)
ECO_EQUIV_WALL_S = $(TOP_EQUIV_WALL_S)

equiv-top-eco: $(ECO_DIR)/design.json
	@echo "== $(TOP) equivalence of the ECO's routed netlist and the patched RTL"
	$(call equiv_routed,ECO,$(TOP))

# Every check on the ECO top. Every step runs, and the target fails if any of them failed.
ECO_OWN_CHECKS := flat-timing-eco clock-tree-eco cell-mix-eco cell-breakdown-eco crosstalk-bound-eco shift-sim-eco \
  xcheck-eco shift-ir-eco equiv-top-eco
eco-own-checks:
	@failed=0; \
	for step in $(ECO_OWN_CHECKS); do \
	  echo "== eco-own-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "eco-own-checks: $$failed step(s) failed"; \
	test $$failed -eq 0
