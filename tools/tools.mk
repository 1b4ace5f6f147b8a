# Tool commands for synthesis, layout and equivalence

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck

FLOW_THREADS ?= $(shell n=$$(nproc); echo $$(( n < 8 ? n : 8 )))
FLOW_CPUS ?= 0-$(shell echo $$(( $(FLOW_THREADS) - 1 )))
PINNED ?= taskset -c $(FLOW_CPUS)
export FLOW_THREADS

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Synthesize the files $(2) into the folder $(1), with the inner stages kept for the equivalence check. A
# constraint that synthesis can't apply is only a warning there (SDC-002), so it stops the build here.
define synthesize
@mkdir -p $(1)
@printf '%s\n' $(2) > $(1)/files.f
@echo "synthesis of $(TOP) with $(SYNTH_PARAMS)"
@rm -rf $(1)/stages
SYNTH_TOP=$(TOP) SYNTH_DIR=$(1) SYNTH_FILES=$(1)/files.f SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_THREADS=$(FLOW_THREADS) \
  $(PINNED) $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -30 $(1)/synth.log; exit 1; }
@grep -E '^Note: \[FLOW-040\]|^wns|^tns' $(1)/synth.log || true
@if grep -E 'SDC-002\] [^ ]*\.sdc:' $(1)/synth.log; then \
  echo "synthesis dropped the constraints above"; rm -f $@; exit 1; fi
endef

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(CONSTRAINT_FILES) tools/synth.tcl
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# floorplan, macros, pins, taps, power grid and scan flops
$(FLOORPLAN_DB).odb: $(SYNTH_NETLIST) $(FLOW_SCRIPTS) $(FUNC_SDC) $(CONSTRAINT_FILES)
	@mkdir -p $(dir $@)
	@echo "floorplan of $(TOP)"
	NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) STAGE_OUT=$(FLOORPLAN_DB) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/floorplan.tcl > $(FLOORPLAN_DB).log 2>&1 \
	  || { tail -30 $(FLOORPLAN_DB).log; exit 1; }
	@grep -E '^cell area|^starting utilization|macros placed|pin edges kept|flops swapped' $(FLOORPLAN_DB).log

# global placement, scan chains, repair and detailed placement
$(PLACED_DB).odb: $(FLOORPLAN_DB).odb $(FLOW_SCRIPTS) $(FUNC_SDC) $(CONSTRAINT_FILES)
	@mkdir -p $(dir $@)
	@echo "placement of $(TOP)"
	SDC=$(FUNC_SDC) STAGE_IN=$(FLOORPLAN_DB) STAGE_OUT=$(PLACED_DB) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/place.tcl > $(PLACED_DB).log 2>&1 \
	  || { tail -30 $(PLACED_DB).log; exit 1; }
	@grep -E '^scan chain|^tns|^wns|^worst slack' $(PLACED_DB).log

# clock tree, macro clock offsets and timing repair at both corners in both modes
$(CTS_DB).odb: $(PLACED_DB).odb flow/common.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/clock.tcl $(CONSTRAINT_FILES)
	@mkdir -p $(dir $@)
	@echo "clock tree of $(TOP)"
	STAGE_IN=$(PLACED_DB) STAGE_OUT=$(CTS_DB) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/clock.tcl > $(CTS_DB).log 2>&1 \
	  || { tail -30 $(CTS_DB).log; exit 1; }
	@grep -E 'setup wns' $(CTS_DB).timing.rpt

# global route, repair, detailed route
$(ROUTED_DB).odb: $(CTS_DB).odb flow/common.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/route.tcl $(CONSTRAINT_FILES)
	@mkdir -p $(dir $@)
	@echo "routing of $(TOP)"
	STAGE_IN=$(CTS_DB) STAGE_OUT=$(ROUTED_DB) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/route.tcl > $(ROUTED_DB).log 2>&1 \
	  || { tail -30 $(ROUTED_DB).log; exit 1; }
	@grep -E '^global route overflow|^antenna|^wiring' $(ROUTED_DB).log

# timing and marker ECO on the routed database, a copy of it when nothing violates and no marker is left
$(ECO_DB).odb: $(ROUTED_DB).odb flow/common.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/eco.tcl $(CONSTRAINT_FILES)
	@mkdir -p $(dir $@)
	@echo "timing ECO of $(TOP)"
	STAGE_IN=$(ROUTED_DB) STAGE_OUT=$(ECO_DB) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/eco.tcl > $(ECO_DB).log 2>&1 \
	  || { tail -30 $(ECO_DB).log; exit 1; }
	@grep -E '^(before|after) the ECO|^no ECO|^ECO added|^router markers|^marker round' $(ECO_DB).log

# fill and the final database, DEF and netlist
$(FINAL_DB).odb: $(ECO_DB).odb flow/common.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/final.tcl $(CONSTRAINT_FILES)
	@mkdir -p $(dir $@)
	@echo "final views of $(TOP)"
	STAGE_IN=$(ECO_DB) STAGE_OUT=$(FINAL_DB) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/final.tcl > $(FINAL_DB).log 2>&1 \
	  || { tail -30 $(FINAL_DB).log; exit 1; }
	@grep -E 'setup wns' $(FINAL_DB).timing.rpt

# Hand-off views of the final database: layout views and constraints in one session, then each corner's parasitics
# and timing model in a session of its own, with only that corner's libraries loaded.
$(HANDOFF_LAYOUT_VIEWS) &: $(FINAL_DB).odb flow/common.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/handoff.tcl \
    $(CONSTRAINT_FILES)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off layout views of $(TOP)"
	STAGE_IN=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/handoff.tcl > $(HANDOFF_DIR)/logs/layout.log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/logs/layout.log; exit 1; }
	@grep -E "^wrote" $(HANDOFF_DIR)/logs/layout.log

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_%_resets.sdc: $(HANDOFF_DIR)/$(TOP).odb $(HANDOFF_DIR)/$(TOP)_func.sdc \
    flow/common.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off timing views of $(TOP) at $*"
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/handoff.tcl > $(HANDOFF_DIR)/logs/timing_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/logs/timing_$*.log; exit 1; }
	@grep -E '^(extraction faults|$* func|$* reset budget)' $(HANDOFF_DIR)/logs/timing_$*.log

# Equivalence proofs. The checker refuses paths through links and inputs in its own folder, so each runs in the
# real folder with its inputs one below.
EQUIVALENCE_JOB = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)',)|" \
  -e 's|,]|]|' -e 's|@THREADS@|$(FLOW_THREADS)|'
NO_SCAN_OUTPUTS = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\n\s*scan_out,//; s/\boutput (\[8:0\] )?scan_out;/wire $$1scan_out;/'

# Prove the synthesized netlist equal to the RTL, guided by the inner stages of synthesis.
EQUIVALENCE_DIR = $(SYNTH_DIR)/equivalence
$(EQUIVALENCE_DIR)/report.json: $(SYNTH_NETLIST) tools/equivalence.yaml.in
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL"
	$(SYNTHESIS) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMS)) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  -o $(EQUIVALENCE_DIR)/in/reference.v --findings $(EQUIVALENCE_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(EQUIVALENCE_JOB) tools/equivalence.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(PINNED) $(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	  || { tail -20 check.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*' $(EQUIVALENCE_DIR)/check.log

# Prove the placed netlist equal to the synthesized one, register by register, with the scan enable held low.
# Placement keeps the register names, which a proof against the RTL can't use once repair has rebuilt the logic
# around them. The scan outputs, tied low in one and driven by the chains in the other, become plain wires in
# copies of both, and the tap cells are left out.
PLACED_EQUIVALENCE_DIR = $(dir $(PLACED_DB))equivalence
$(PLACED_EQUIVALENCE_DIR)/report.json: $(PLACED_DB).odb $(EQUIVALENCE_DIR)/report.json tools/equivalence_placed.yaml.in
	@rm -rf $(PLACED_EQUIVALENCE_DIR)
	@mkdir -p $(PLACED_EQUIVALENCE_DIR)/in
	@echo "equivalence of $(PLACED_DB).v with $(SYNTH_NETLIST)"
	$(NO_SCAN_OUTPUTS) < $(SYNTH_NETLIST) > $(PLACED_EQUIVALENCE_DIR)/in/golden.v
	$(NO_SCAN_OUTPUTS) < $(PLACED_DB).v > $(PLACED_EQUIVALENCE_DIR)/in/netlist.v
	$(EQUIVALENCE_JOB) tools/equivalence_placed.yaml.in > $(PLACED_EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(PLACED_EQUIVALENCE_DIR)) && $(PINNED) $(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	  || { tail -20 check.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*' $(PLACED_EQUIVALENCE_DIR)/check.log

# Show that the floorplan stage stops on an illegal macro placement.
floorplan-fault-fails: $(SYNTH_NETLIST)
	@mkdir -p build/flow/fault
	@if NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) STAGE_OUT=build/flow/fault/floorplan FLOORPLAN_FAULT=macro_overlap \
	    $(PINNED) $(LAYOUT) -exit flow/$(TOP)/floorplan.tcl > build/flow/fault/floorplan.log 2>&1; then \
	  echo "the floorplan stage passed two stacked macros"; exit 1; fi
	@grep -E 'overlaps|FLW-0004' build/flow/fault/floorplan.log | head -3
	@echo "the floorplan stage stopped on the stacked macros, as it must"

# Count the cells of each unit in a second synthesis that keeps the units apart. Its netlist serves nothing else.
UNITS_DIR = build/synth-units
UNIT_MODULES = db_ingress cpl_ingress ready_map class_engine bank_xbar queue_bank timing_wheel grant_arb apb_regs \
  apb_bridge init_seq
$(UNITS_DIR)/synth.log: $(RTL_FILES) $(FUNC_SDC) $(CONSTRAINT_FILES) tools/synth.tcl
	@mkdir -p $(UNITS_DIR)
	@printf '%s\n' $(RTL_FILES) > $(UNITS_DIR)/files.f
	@echo "synthesis of $(TOP) with the units kept apart"
	@rm -rf $(UNITS_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(UNITS_DIR) SYNTH_FILES=$(UNITS_DIR)/files.f SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_UNITS="$(UNIT_MODULES)" \
	  $(PINNED) $(SYNTHESIS) tools/synth.tcl > $(UNITS_DIR)/synth.tmp 2>&1 || { tail -30 $(UNITS_DIR)/synth.tmp; exit 1; }
	@mv $(UNITS_DIR)/synth.tmp $@
