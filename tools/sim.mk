# Simulator checks of the project's own

SIM_EXE ?= poppy
SIM_THREADS ?= 4
XCHECK_LEVELS ?= rtl,synth
export SIM_EXE SIM_THREADS

.PHONY: shift-sim shift-sim-fault xcheck xcheck-fault

# Scan shift through every chain of the routed tile and top
shift-sim:
	bash scripts/scan_shift.sh

shift-sim-fault:
	bash tests/scan_shift_fault.sh

# Control outputs known after the minimum resets
xcheck:
	bash scripts/xcheck.sh --levels $(XCHECK_LEVELS)

xcheck-fault:
	bash tests/xcheck_fault.sh
