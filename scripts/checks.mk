# Scan shift and unknown-value checks

PYTHON ?= python3
DFT_DIR ?= build/dft
DFT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

include tools/dft.mk

CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS = models/fakeregfile_128x64.sv
DFT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  $(wildcard models/*.sv)

SCAN_NETLIST ?= build/place/placed.v
SPARE_PREFIX ?= $(shell sed -n 's/^set spare_prefix //p' flow/$(TOP)/settings.tcl)
SCAN_DIR ?= $(DFT_DIR)/scan
SCAN_BENCH = tests/scan/scan_shift_tb.sv
XPROP_NETLIST ?= build/synth/sqs.v
XPROP_DIR ?= $(DFT_DIR)/xprop
XPROP_BENCH = tests/xprop/xprop_tb.sv
XPROP_OPTIONS ?=

# A run passes on a clean exit and a closing line with no failure.
PASSED = grep -qE '^[1-9][0-9]* passed, 0 failed$$'

.PHONY: scan-shift xprop xprop-rtl xprop-netlist checks-fail-dft

# Trace the chains of the placed netlist and shift a walking one and alternating bits through each.
scan-shift:
	@test -s $(SCAN_NETLIST) || { echo "scan-shift: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift/scan_chains.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) --spare-prefix $(SPARE_PREFIX) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --bench $(SCAN_BENCH)
	@echo "shifting through the chains of $(SCAN_NETLIST)"
	@start=$$(date +%s); $(call simulate,$(SCAN_DIR)/files.f $(SCAN_DIR)/plusargs.f,scan_shift_tb,$(SCAN_DIR)/shift.log,$(GATE_OPTIONS)); \
	  status=$$?; grep -E '^(chain|coverage|[0-9]+ passed)' $(SCAN_DIR)/shift.log; \
	  echo "simulation took $$(( $$(date +%s) - start )) s, exit $$status, log in $(SCAN_DIR)/shift.log"; \
	  test $$status -eq 0 && $(PASSED) $(SCAN_DIR)/shift.log

# Run the RTL and the synthesized netlist from unknown state through both resets and some traffic.
xprop:
	@status=0; \
	  $(MAKE) --no-print-directory -f $(DFT_MAKEFILE) xprop-rtl || status=1; \
	  $(MAKE) --no-print-directory -f $(DFT_MAKEFILE) xprop-netlist || status=1; \
	  cat $(XPROP_DIR)/rtl.log $(XPROP_DIR)/netlist.log 2>/dev/null | awk '/^[0-9]+ passed, [0-9]+ failed$$/ \
	    { passed += $$1; failed += $$3; runs++ } END { printf "%d passed, %d failed\n", passed, failed + 2 - runs }'; \
	  exit $$status

xprop-rtl:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(DFT_RTL_FILES) $(XPROP_BENCH) > $(XPROP_DIR)/rtl.f
	@echo "unknown-value run of the RTL"
	@start=$$(date +%s); $(call simulate,$(XPROP_DIR)/rtl.f,xprop_tb,$(XPROP_DIR)/rtl.log,$(XPROP_OPTIONS)); \
	  status=$$?; grep -E '^[a-z_]+: (PASS|FAIL)|^[0-9]+ (doorbells|passed)' $(XPROP_DIR)/rtl.log; \
	  echo "simulation took $$(( $$(date +%s) - start )) s, exit $$status, log in $(XPROP_DIR)/rtl.log"; \
	  test $$status -eq 0 && $(PASSED) $(XPROP_DIR)/rtl.log

xprop-netlist:
	@test -s $(XPROP_NETLIST) || { echo "xprop: FAIL, no netlist $(XPROP_NETLIST)"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XPROP_NETLIST) > $(XPROP_DIR)/netlist.v
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(XPROP_DIR)/netlist.v $(XPROP_BENCH) > $(XPROP_DIR)/netlist.f
	@echo "unknown-value run of $(XPROP_NETLIST)"
	@start=$$(date +%s); $(call simulate,$(XPROP_DIR)/netlist.f,xprop_tb,$(XPROP_DIR)/netlist.log,$(GATE_OPTIONS) $(XPROP_OPTIONS)); \
	  status=$$?; grep -E '^[a-z_]+: (PASS|FAIL)|^[0-9]+ (doorbells|passed)' $(XPROP_DIR)/netlist.log; \
	  echo "simulation took $$(( $$(date +%s) - start )) s, exit $$status, log in $(XPROP_DIR)/netlist.log"; \
	  test $$status -eq 0 && $(PASSED) $(XPROP_DIR)/netlist.log

# Show that the scan shift fails on a netlist with one chain cut, and the unknown-value check on a forced unknown.
checks-fail-dft:
	@mkdir -p $(DFT_DIR)/fail
	$(PYTHON) scripts/scan_shift/cut_chain.py --netlist $(SCAN_NETLIST) --chain 3 -o $(DFT_DIR)/fail/cut_chain.v
	@if $(MAKE) --no-print-directory -f $(DFT_MAKEFILE) scan-shift SCAN_NETLIST=$(DFT_DIR)/fail/cut_chain.v \
	    SCAN_DIR=$(DFT_DIR)/fail/scan > $(DFT_DIR)/fail/scan.log 2>&1; then \
	  cat $(DFT_DIR)/fail/scan.log; echo "the scan shift check passed a cut chain"; exit 1; fi
	@grep -E '^chain 3 traced: FAIL' $(DFT_DIR)/fail/scan.log || true
	@grep -E '^chain 3: .*FAIL, (no walking one|[0-9]+ bits wrong)' $(DFT_DIR)/fail/scan.log \
	  || { cat $(DFT_DIR)/fail/scan.log; echo "the shift itself did not fail on chain 3"; exit 1; }
	@echo "the scan shift check failed on the cut chain, as it must"
	@if $(MAKE) --no-print-directory -f $(DFT_MAKEFILE) xprop-rtl XPROP_DIR=$(DFT_DIR)/fail/xprop \
	    XPROP_OPTIONS='$(FORCE_X_OPTIONS)' > $(DFT_DIR)/fail/xprop.log 2>&1; then \
	  cat $(DFT_DIR)/fail/xprop.log; echo "the unknown-value check passed a forced unknown"; exit 1; fi
	@grep -E '^(db_ready|cpl_ready): FAIL' $(DFT_DIR)/fail/xprop.log || { cat $(DFT_DIR)/fail/xprop.log; \
	  echo "the unknown-value check failed, but not on the ready outputs"; exit 1; }
	@echo "the unknown-value check failed on the forced unknown, as it must"

# Show that the scan shift fails on mutant 11, the DB_DROPPED counter's clock gate with its test enable inverted,
# which the testbench can't see at the ports. The mutant is built from a patched copy of the RTL in its own
# folder, through synthesis, floorplan and placement, so that its chains are stitched as the design's are.
MUTANT_11_DIR = build/mutant_11
MUTANT_11_PATCH = tests/cases/mutant_11/mutant_11.patch
MUTANT_11_BUILD = RTL_FILES="$(addprefix $(MUTANT_11_DIR)/,$(RTL_FILES))" SYNTH_DIR=$(MUTANT_11_DIR)/synth \
  FLOORPLAN_DB=$(MUTANT_11_DIR)/flow/floorplan PLACED_DB=$(MUTANT_11_DIR)/place/placed

.PHONY: scan-shift-mutant-11
scan-shift-mutant-11:
	@rm -rf $(MUTANT_11_DIR)
	@mkdir -p $(MUTANT_11_DIR)
	cp -r rtl $(MUTANT_11_DIR)/rtl
	patch -d $(MUTANT_11_DIR) -p1 < $(MUTANT_11_PATCH)
	$(MAKE) --no-print-directory -f $(DFT_MAKEFILE) $(MUTANT_11_BUILD) $(MUTANT_11_DIR)/place/placed.odb
	@echo "shifting through the chains of mutant 11"
	@if $(MAKE) --no-print-directory -f $(DFT_MAKEFILE) $(MUTANT_11_BUILD) scan-shift \
	    SCAN_NETLIST=$(MUTANT_11_DIR)/place/placed.v SCAN_DIR=$(MUTANT_11_DIR)/scan > $(MUTANT_11_DIR)/scan.log 2>&1; then \
	  cat $(MUTANT_11_DIR)/scan.log; echo "the scan shift check passed mutant 11"; exit 1; fi
	@grep -E '^chain [0-9]+: .*FAIL|^coverage|^[0-9]+ passed|^simulation took' $(MUTANT_11_DIR)/scan.log
	@grep -qE '^chain [0-9]+: .*FAIL, (no walking one|[0-9]+ bits wrong)' $(MUTANT_11_DIR)/scan.log \
	  || { cat $(MUTANT_11_DIR)/scan.log; echo "the scan shift check failed, but no chain failed to shift"; exit 1; }
	@echo "the scan shift check failed on mutant 11, as it must"
