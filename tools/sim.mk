# Simulator checks of the project's own

SIM_EXE ?= poppy
SIM_THREADS ?= 4
XCHECK_LEVELS ?= rtl,synth,final
export SIM_EXE SIM_THREADS

.PHONY: shift-sim shift-sim-fault xcheck xcheck-fault

# Scan shift through every chain of the routed tile and top, without delays and
# with the layout's delays at SS and FF. The delay files are written by the
# layout tool when they are older than the layout.
SHIFT_DELAYS ?= zero ss ff

shift-sim:
	TIMER=$(PNR_EXE) TIMER_THREADS=4 bash scripts/scan_shift.sh --delays "$(SHIFT_DELAYS)"

shift-sim-fault:
	TIMER=$(PNR_EXE) TIMER_THREADS=4 bash tests/scan_shift_fault.sh

# Control outputs known after the minimum resets
xcheck:
	bash scripts/xcheck.sh --levels $(XCHECK_LEVELS)

xcheck-fault:
	bash tests/xcheck_fault.sh
