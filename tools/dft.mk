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

# Run one bench run in four states: make bench-four-state RUN="+test=workload".
RUN ?= +test=workload
bench-four-state:
	@mkdir -p build/tb/four_state
	@$(PYTHON) -c 'import glob, json; d = json.load(open("design.json")); print("\n".join(sorted(glob.glob("models/*.sv")) + d["files"] + d["bench"]["files"]))' > build/tb/four_state/files.f
	$(SIMULATOR) sim --threads $(DFT_THREADS) --seed 1 --timescale 1ns/1ps -f build/tb/four_state/files.f \
	  --top sqs_tb $(RUN) +period_ns=1.111 > build/tb/four_state/run.log 2>&1; status=$$?; tail -3 build/tb/four_state/run.log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' build/tb/four_state/run.log

# Run the directed bench cases in four states, each passing only on BENCH PASS: test=apb with seed 3 and
# test=class. FOUR_STATE_DESIGN points them at a patched copy of the sources.
FOUR_STATE_CASES ?= build/tb/four_state_cases
FOUR_STATE_DESIGN ?= design.json
four_state_case = $(SIMULATOR) sim --threads $(DFT_THREADS) --seed 1 --timescale 1ns/1ps -f $(1) --top sqs_tb $(2) \
  +period_ns=1.111 > $(3) 2>&1; run_status=$$?; echo "$(2): exit $$run_status, $$(grep -c '^ERROR' $(3)) errors"; \
  grep -m 5 '^ERROR' $(3); test $$run_status -eq 0 && grep -qx 'BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3)

bench-cases-four-state:
	@mkdir -p $(FOUR_STATE_CASES)
	@$(PYTHON) -c 'import glob, json; d = json.load(open("$(FOUR_STATE_DESIGN)")); print("\n".join(sorted(glob.glob("models/*.sv")) + d["files"] + d["bench"]["files"]))' > $(FOUR_STATE_CASES)/sources.f
	@status=0; \
	{ $(call four_state_case,$(FOUR_STATE_CASES)/sources.f,+test=apb +seed=3,$(FOUR_STATE_CASES)/apb_seed_3.log); } || status=1; \
	{ $(call four_state_case,$(FOUR_STATE_CASES)/sources.f,+test=class,$(FOUR_STATE_CASES)/class.log); } || status=1; \
	exit $$status
