# Tool commands and kit files for the Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr

# Kit files
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
kit_libs = $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call kit_libs,SS)
LIBS_FF := $(call kit_libs,FF)
LIBS_TT := $(call kit_libs,TT)

# Synthesis settings
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, latches and the
# asynchronous-reset flop are kept out until scan insertion.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*
SYNTH_EFFORT ?= medium

export PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_FF LIBS_TT NUM_THREADS

# run_synth LEVEL NETLIST SDC RTL [BLACKBOXES] [MACRO_LIBS]
run_synth = @DESIGN=$(1) SYNTH_NETLIST=$(2) SYNTH_STAGES=$(dir $(2))synth.stages SDC_FILE=$(3) RTL_FILES="$(4)" \
  SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH_EXE) tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
  || { tail -30 $(dir $(2))synth.log; exit 1; }

# The router's own settings, which every stage sources after reading its database
PNR_SETTINGS ?= tools/pnr_settings.tcl
export PNR_SETTINGS

# The router's own repair on extracted wires, which the routing stage sources
ROUTED_REPAIR ?= tools/routed_repair.tcl
export ROUTED_REPAIR

# run_pnr SCRIPT LOG
run_pnr = $(PNR_EXE) -threads $(NUM_THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
