# Flow targets

TOP ?= sqs
NUM_CLASSES ?= 8
SYNTH_PARAMS ?= NUM_CLASSES=$(NUM_CLASSES)
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || echo rtl/sqs_pkg.sv $(filter-out rtl/sqs_pkg.sv,$(wildcard rtl/*.sv)))

FUNC_SDC = constraints/$(TOP)_func.sdc
SHIFT_SDC = constraints/$(TOP)_shift.sdc
CONSTRAINT_FILES = $(wildcard constraints/*.sdc)
FLOW_SCRIPTS = $(wildcard flow/*.tcl flow/$(TOP)/*.tcl)

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB = build/flow/floorplan
PLACED_DB = build/place/placed
PLACED_PICTURE = build/place/placed.png

include tools/tools.mk

.PHONY: synth floorplan place picture flow-check flow-check-fails equivalence

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB).odb

place: $(PLACED_DB).odb $(PLACED_PICTURE)

equivalence: $(EQUIVALENCE_DIR)/report.json $(PLACED_EQUIVALENCE_DIR)/report.json

# Draw the placed layout.
$(PLACED_PICTURE): $(PLACED_DB).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DB).def PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(PLACED_DB).picture.log 2>&1 \
	  || { tail -20 $(PLACED_DB).picture.log; exit 1; }
	@test -s $@

# Hold the placed layout to the floorplan and scan targets.
flow-check: $(PLACED_DB).odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DB).def --settings flow/$(TOP)/settings.tcl

# Show that the check fails on a small layout with a turned macro, a pin on the wrong edge and a broken chain.
flow-check-fails:
	@mkdir -p build/flow
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --settings tests/cases/floorplan_bad/settings.tcl > build/flow/check_bad.log 2>&1; then \
	  cat build/flow/check_bad.log; echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL' build/flow/check_bad.log
	@echo "the floorplan check failed on the bad layout, as it must"
