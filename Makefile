# Eulytite-SQS

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/sqs.toml

.PHONY: all test model-test bench bench-cases bench-cases-reset bench-cases-four-state checks-fail model model-self-test signoff-early signoff-function ci-flow clean \
  handoff handoff-readback handoff-readback-fails bench-charge-wait bench-charge-wait-eco

all: place

# Run every test that needs no layout: reference model, bench and the failing cases of the project's own checks.
test: model-test bench bench-cases checks-fail

# Run the reference model's tests.
model-test:
	$(PYTHON) -m pytest -q model/tests

# Build the bench once and run every run in the simulator.
bench:
	tb/run_bench.sh

# Run the directed cases of failures seen before: the resets between clock edges placed early in the reset sweep,
# and two runs in four states, one of them on the sources with the ECO patches applied.
bench-cases: bench-cases-reset bench-cases-four-state

RESET_CASE = +test=reset_sweep,reset +verilator+rand+reset+2 +verilator+seed+5
bench-cases-reset:
	tb/run_bench.sh "$(RESET_CASE) +reset_edges_at=after_core" "$(RESET_CASE) +reset_edges_at=after_both"

# Apply every ECO patch to a copy of the RTL, leaving the frozen sources as they are.
ECO_RTL = build/tb/eco_rtl
$(ECO_RTL)/applied: $(wildcard eco/*.patch) $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp -r rtl $(ECO_RTL)/rtl
	for patch in eco/*.patch; do patch -s -d $(ECO_RTL) -p1 < $$patch || exit 1; done
	touch $@

# Run the case of a completion behind six others of its bank on the sources, where it must fail on its bound.
CHARGE_WAIT_LOG = build/tb/verilator/test-charge_wait.log
CHARGE_WAIT_ERROR = ^ERROR cycle [0-9]+: charge wait round [0-9]+: queue [0-9]+ granted [0-9]+ cycles after its first empty completion

bench-charge-wait:
	@rm -f $(CHARGE_WAIT_LOG)
	@if tb/run_bench.sh "+test=charge_wait"; then echo "the charge wait case passed on the sources"; exit 1; fi
	@grep -qE '$(CHARGE_WAIT_ERROR)' $(CHARGE_WAIT_LOG) \
	  || { echo "the charge wait case did not fail on its bound"; exit 1; }
	@echo "the charge wait case failed on the sources, as it must"

# Run the same case on the RTL with the patches in eco/ applied, where it must pass.
ECO_BENCH_DIR = build/eco-bench

bench-charge-wait-eco: $(ECO_RTL)/applied
	@rm -rf $(ECO_BENCH_DIR)
	@mkdir -p $(ECO_BENCH_DIR)
	@cp -r design.json models tb $(ECO_BENCH_DIR)/
	@cp -r $(ECO_RTL)/rtl $(ECO_BENCH_DIR)/rtl
	$(ECO_BENCH_DIR)/tb/run_bench.sh "+test=charge_wait"
	@grep -v -e '^- ' -e '^$$' $(ECO_BENCH_DIR)/build/tb/verilator/test-charge_wait.log | tail -1 | grep -qx 'BENCH PASS'
	@echo "the charge wait case passed with the patches in eco/"

# Show that the project's own checks fail on bad inputs.
checks-fail: flow-check-fails checks-fail-dft floorplan-fault-fails

# Run the Murphi models of the queue protocol and the bank pipeline.
model:
	murphi/run_models.sh

# Show that each Murphi model reports a violation when one rule is broken.
model-self-test:
	murphi/run_models.sh --self-test

# Hold the constraints and taps of the placed layout to the limits.
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB).def

# Run the function group of the sign-off on the sources.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Run the flow through placement, prove the netlist and check the placed floorplan and its scan chains.
ci-flow: place equivalence flow-check scan-shift xprop signoff-early

clean:
	rm -rf build/synth build/flow build/place build/tb build/signoff

include flow/flow.mk
include scripts/checks.mk

# The scan and unknown-value checks read the placed and synthesized netlists.
scan-shift checks-fail-dft: $(PLACED_DB).odb
xprop-netlist: $(SYNTH_NETLIST)
