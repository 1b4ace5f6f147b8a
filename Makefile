# Eulytite-SQS

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/sqs.toml

.PHONY: all test model-test bench bench-cases bench-cases-reset bench-cases-four-state checks-fail model model-self-test signoff-early signoff-function ci-flow clean \
  handoff handoff-readback handoff-readback-fails bench-charge-wait bench-directed bench-directed-faults bench-sweep \
  bench-sweep-fails

all: place

# Run every test that needs no layout: reference model, bench and the failing cases of the project's own checks.
test: model-test bench bench-cases bench-directed checks-fail

# Run the reference model's tests.
model-test:
	$(PYTHON) -m pytest -q model/tests

# Build the bench once and run every run in the simulator.
bench:
	tb/run_bench.sh

# Run the directed cases of failures seen before: the resets between clock edges placed early in the reset sweep,
# two runs in four states, and the completion behind six others of its bank.
bench-cases: bench-cases-reset bench-cases-four-state bench-charge-wait

# The cases share the bench's build, so they wait for the bench runs, which build it first.
bench-cases-reset bench-charge-wait: | bench

RESET_CASE = +test=reset_sweep,reset +verilator+rand+reset+2 +verilator+seed+5
bench-cases-reset:
	tb/run_bench.sh "$(RESET_CASE) +reset_edges_at=after_core" "$(RESET_CASE) +reset_edges_at=after_both"

# Run the case of a completion behind six others of its bank, which must end within its bound.
bench-charge-wait:
	tb/run_bench.sh "+test=charge_wait"

# Sweep the random tests over 140 seeds, which takes minutes and stays out of make test. SWEEP_SOURCES can name a
# patched copy of the sources instead.
SWEEP_JOBS ?= 2
bench-sweep:
	tb/run_sweep.sh -j $(SWEEP_JOBS) $(SWEEP_SOURCES)

# Show that the sweep fails on a copy whose bench has a watchdog shorter than every run of its list. The copy is
# built again each time, in about five minutes.
SWEEP_BAD = build/tb/sweep_bad
bench-sweep-fails:
	rm -rf $(SWEEP_BAD)
	mkdir -p $(SWEEP_BAD)
	cp -r rtl tb models design.json $(SWEEP_BAD)/
	patch -s -d $(SWEEP_BAD) -p1 < tests/cases/sweep_bad/short_watchdog.patch
	tb/run_sweep.sh -j $(SWEEP_JOBS) -l tests/cases/sweep_bad/runs.txt $(SWEEP_BAD) | tee $(SWEEP_BAD).log; \
	  status=$${PIPESTATUS[0]}; \
	  runs=$$(grep -c -v -e '^#' -e '^$$' tests/cases/sweep_bad/runs.txt); \
	  caught=$$(grep -c ' FAIL .*watchdog' $(SWEEP_BAD).log); \
	  if [ $$status -ne 0 ] && [ $$caught -eq $$runs ]; then \
	    echo "the sweep failed on all $$runs runs with the short watchdog, as it must"; \
	  else \
	    echo "FAIL: exit status $$status, $$caught of $$runs runs failed on the watchdog"; exit 1; \
	  fi

# Build the bench of directed cases beside the main bench and run each case alone.
bench-directed:
	tb/run_cases.sh

# Run each directed case on a copy of the sources with the fault it is written against, which it must fail.
bench-directed-faults:
	tb/run_case_faults.sh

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

# The scan and unknown-value checks read the placed and synthesized netlists. xprop runs its netlist half in a
# second make, so the netlist is built first here, or both makes would synthesize into one folder at once.
scan-shift checks-fail-dft: $(PLACED_DB).odb
xprop xprop-netlist: $(SYNTH_NETLIST)
