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
FLOW_SCRIPTS = flow/common.tcl flow/scan.tcl $(addprefix flow/$(TOP)/,settings.tcl floorplan.tcl pdn.tcl place.tcl)

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB = build/flow/floorplan
PLACED_DB = build/place/placed
PLACED_PICTURE = build/place/placed.png
CTS_DB = build/cts/cts
ROUTED_DB = build/route/routed
ECO_DB = build/eco/eco
FINAL_DB = build/final/$(TOP)
FINAL_GDS = build/final/$(TOP).gds
ROUTED_PICTURE = build/final/routed.png
SIGNOFF_OUT = build/signoff/full
SIGNOFF_FLAGS ?=
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = SS FF
HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.odb .def .v .pg.v .lef _func.sdc _shift.sdc)
HANDOFF_VIEWS = $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/$(TOP).gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef \
    $(HANDOFF_DIR)/$(TOP)_$(corner)_resets.sdc)

include tools/tools.mk

.PHONY: synth cells-by-unit floorplan place picture flow-check flow-check-fails equivalence cts route eco final gds \
  layout-checks layout-checks-fail signoff signoff-sqs handoff handoff-readback handoff-readback-fails

synth: $(SYNTH_NETLIST)

# Table the cells of each unit, from a synthesis that keeps the units apart.
cells-by-unit: $(UNITS_DIR)/synth.log scripts/cells_by_unit.py
	$(PYTHON) scripts/cells_by_unit.py $(UNITS_DIR)/synth.log --top $(TOP)

floorplan: $(FLOORPLAN_DB).odb

place: $(PLACED_DB).odb $(PLACED_PICTURE)

equivalence: $(EQUIVALENCE_DIR)/report.json $(PLACED_EQUIVALENCE_DIR)/report.json

cts: $(CTS_DB).odb

route: $(ROUTED_DB).odb

eco: $(ECO_DB).odb

final: $(FINAL_DB).odb $(ROUTED_PICTURE)

gds: $(FINAL_GDS)

handoff: $(HANDOFF_VIEWS)

# Draw the placed layout.
$(PLACED_PICTURE): $(PLACED_DB).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DB).def PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(PLACED_DB).picture.log 2>&1 \
	  || { tail -20 $(PLACED_DB).picture.log; exit 1; }
	@test -s $@

# Hold the placed layout to the floorplan and scan targets.
flow-check: $(PLACED_DB).odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DB).def --settings flow/$(TOP)/settings.tcl --pending tb/pending

# Show that the check fails on a small layout with a turned macro, a pin on the wrong edge and a broken chain.
flow-check-fails:
	@mkdir -p build/flow
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --settings tests/cases/floorplan_bad/settings.tcl > build/flow/check_bad.log 2>&1; then \
	  cat build/flow/check_bad.log; echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL' build/flow/check_bad.log
	@echo "the floorplan check failed on the bad layout, as it must"

# Merge the final DEF with the cell layouts. The register file has no layout and stays an empty cell.
$(FINAL_GDS): $(FINAL_DB).odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py --def $(FINAL_DB).def --top $(TOP) --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	  --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --allow-empty 'fakeregfile_128x64' --out $@ > build/final/stream.log 2>&1 || { tail -20 build/final/stream.log; exit 1; }
	@tail -1 build/final/stream.log

# Copy the merged GDS of the final database into the hand-off views.
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# Read the hand-off views back: the abstract and each corner's model in a small top, the routed DEF with each
# corner's SPEF, both netlists with the whole SDC of a mode, and the GDS against the abstract. Port paths through
# the model are compared with the same paths in the routed block, timed by the router, whose timer writes the
# models, and by the open timer of the sign-off, whose delay calculation differs on slow transitions.
HANDOFF_READBACK = build/handoff/readback
READBACK = HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(HANDOFF_READBACK) $(PINNED) openroad -no_init -exit \
  scripts/handoff_readback.tcl
READBACK_ROUTER = HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(HANDOFF_READBACK) $(PINNED) $(LAYOUT) -exit \
  scripts/handoff_readback.tcl
handoff-readback: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_READBACK)
	@mkdir -p $(HANDOFF_READBACK)
	@set -o pipefail; status=0; for corner in $(HANDOFF_CORNERS); do for view in top block; do \
	  CORNER=$$corner VIEW=$$view $(READBACK) > $(HANDOFF_READBACK)/$${view}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(reading back|abstract|model)' $(HANDOFF_READBACK)/$${view}_$$corner.log; \
	done; \
	  CORNER=$$corner VIEW=block $(READBACK_ROUTER) > $(HANDOFF_READBACK)/router_$$corner.log 2>&1 || status=1; \
	done; \
	CORNER=SS VIEW=netlist MODE=func NETLIST=$(TOP).v $(READBACK) > $(HANDOFF_READBACK)/netlist_func_SS.log 2>&1 \
	  || status=1; \
	CORNER=FF VIEW=netlist MODE=shift NETLIST=$(TOP).pg.v $(READBACK) > $(HANDOFF_READBACK)/netlist_shift_FF.log 2>&1 \
	  || status=1; \
	grep -hE '^(reading back|netlist|sdc|slack)' $(HANDOFF_READBACK)/netlist_*.log; \
	echo "the models against the block in the router's timer, which wrote them"; \
	$(PYTHON_EXE) scripts/handoff_compare.py $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
	    $(HANDOFF_READBACK)/top_$(corner).log $(HANDOFF_READBACK)/router_$(corner).log) \
	  | tee $(HANDOFF_READBACK)/compare_router.log || status=1; \
	echo "the models against the block in the open timer, which the sign-off uses"; \
	$(PYTHON_EXE) scripts/handoff_compare.py $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
	    $(HANDOFF_READBACK)/top_$(corner).log $(HANDOFF_READBACK)/block_$(corner).log) \
	  --gds $(HANDOFF_DIR)/$(TOP).gds --lef $(HANDOFF_DIR)/$(TOP).lef --top $(TOP) \
	  --table $(HANDOFF_READBACK)/table.rst | tee $(HANDOFF_READBACK)/compare.log || status=1; \
	exit $$status

# Show that the comparison fails on a model of the wrong corner and on a GDS with another outline.
handoff-readback-fails:
	@test -s $(HANDOFF_READBACK)/top_SS.log -a -s $(HANDOFF_READBACK)/block_FF.log || \
	  { echo "run make handoff-readback first"; exit 1; }
	@if $(PYTHON_EXE) scripts/handoff_compare.py --corner FF $(HANDOFF_READBACK)/top_SS.log \
	    $(HANDOFF_READBACK)/block_FF.log > $(HANDOFF_READBACK)/compare_bad_corner.log 2>&1; then \
	  cat $(HANDOFF_READBACK)/compare_bad_corner.log; echo "the comparison passed the SS model against FF"; exit 1; fi
	@grep -m3 -E '^FAIL' $(HANDOFF_READBACK)/compare_bad_corner.log
	@if $(PYTHON_EXE) scripts/handoff_compare.py --corner SS $(HANDOFF_READBACK)/top_SS.log \
	    $(HANDOFF_READBACK)/block_SS.log --gds $(HANDOFF_DIR)/$(TOP).gds --lef tests/cases/handoff_bad/sqs.lef \
	    --top $(TOP) > $(HANDOFF_READBACK)/compare_bad_gds.log 2>&1; then \
	  cat $(HANDOFF_READBACK)/compare_bad_gds.log; echo "the comparison passed a GDS with another outline"; exit 1; fi
	@grep -E '^FAIL the GDS' $(HANDOFF_READBACK)/compare_bad_gds.log
	@echo "the hand-off comparison failed on bad inputs, as it must"

# Draw the routed layout.
$(ROUTED_PICTURE): $(FINAL_DB).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DB).def PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_ROUTING=1 \
	  openroad -no_init -exit flow/picture.tcl > $(FINAL_DB).picture.log 2>&1 \
	  || { tail -20 $(FINAL_DB).picture.log; exit 1; }
	@test -s $@

# Measure the clock tree at both corners and the cell figures of the final layout. With CLOCK_PARASITICS=spef the
# clock figures read the sign-off run's extracted parasitics, whose via resistances the flow's extraction lacks.
LAYOUT_FIGURES = build/final/figures
CLOCK_PARASITICS ?= extract
layout-checks: $(FINAL_DB).odb
	@mkdir -p $(LAYOUT_FIGURES)
	@set -o pipefail; status=0; for corner in SS FF; do \
	  DEF=$(FINAL_DB).def CORNER=$$corner \
	    PARASITICS=$(if $(filter spef,$(CLOCK_PARASITICS)),$(SIGNOFF_OUT)/parasitics/$$corner.spef,$(CLOCK_PARASITICS)) \
	    openroad -no_init -exit scripts/clock_figures.tcl > $(LAYOUT_FIGURES)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|^(flops|macros):|^group' $(LAYOUT_FIGURES)/clock_$$corner.log; \
	done; \
	$(PYTHON) scripts/layout_figures.py --def $(FINAL_DB).def --settings flow/$(TOP)/settings.tcl --pending tb/pending \
	  | tee $(LAYOUT_FIGURES)/cells.log || status=1; exit $$status

# Show that the clock and cell checks fail on tightened limits and on a small bad layout.
layout-checks-fail: $(CTS_DB).odb
	@mkdir -p build/flow
	@if DEF=$(CTS_DB).def CORNER=SS PARASITICS=placement INSERTION_LIMIT=150 SKEW_LIMIT=5 MACRO_LEAD_LIMIT=-50 \
	    openroad -no_init -exit scripts/clock_figures.tcl > build/flow/clock_bad.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' build/flow/clock_bad.log; echo "the clock check passed tightened limits"; exit 1; fi
	@grep -E '^FAIL' build/flow/clock_bad.log
	@if $(PYTHON) scripts/layout_figures.py --def tests/cases/layout_bad/bad.def \
	    --settings tests/cases/layout_bad/settings.tcl > build/flow/cells_bad.log 2>&1; then \
	  cat build/flow/cells_bad.log; echo "the cell check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL' build/flow/cells_bad.log
	@if $(PYTHON) scripts/layout_figures.py --def $(CTS_DB).def --settings flow/$(TOP)/settings.tcl --density 0.4 \
	    > build/flow/cells_dense.log 2>&1; then \
	  cat build/flow/cells_dense.log; echo "the cell check passed a tightened density"; exit 1; fi
	@grep -E '^FAIL' build/flow/cells_dense.log
	@echo "the clock and cell checks failed on bad inputs, as they must"

checks-fail: layout-checks-fail

# Rebuild from the sources to GDS, run the whole sign-off and the project's own layout checks.
# The stamp is written only when the sign-off ends with PASS or OPEN and the layout checks pass, so make runs a
# configuration again once one of its inputs changes. The pending list and runs/ are left out: a row or a record
# of another configuration does not change this one's verdict, so after changing a row of this configuration,
# run make with -B.
SIGNOFF_INPUTS = design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard models/*) $(CONSTRAINT_FILES) \
  signoff/sqs.limits.toml $(SIGNOFF_CONFIG) $(SYNTH_NETLIST) scripts/clock_figures.tcl scripts/layout_figures.py
signoff: signoff-sqs

signoff-sqs: $(SIGNOFF_OUT).done

$(SIGNOFF_OUT).done: $(FINAL_GDS) $(ROUTED_PICTURE) $(SIGNOFF_INPUTS)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@rm -f $@
	@status=0; signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	  tail -3 $(SIGNOFF_OUT).log; $(MAKE) layout-checks CLOCK_PARASITICS=spef || status=1; \
	  if [ $$status -eq 0 ]; then tail -1 $(SIGNOFF_OUT).log > $@; fi; exit $$status
