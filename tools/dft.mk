# Simulator commands for the scan shift and unknown-value checks

SIMULATOR ?= poppy
DFT_THREADS ?= 4
DFT_TIME_LIMIT ?= 600

# Run a testbench in four states: $(call simulate,FILE LISTS,TOP,LOG,OPTIONS).
simulate = timeout $(DFT_TIME_LIMIT) $(SIMULATOR) sim --threads $(DFT_THREADS) --seed 1 \
  $(addprefix -f ,$(1)) --top $(2) $(4) > $(3) 2>&1

# gate-level runs, with the cells' timing paths and checks off
GATE_OPTIONS = -nospecify

# the failing case of the unknown-value check
FORCE_X_OPTIONS = +define+FORCE_X
