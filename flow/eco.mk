# Functional ECO on the routed database

# Release 2.2's ECO, outside the build since its change is in the RTL. It runs at commit 15c4874.

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC_DIR = build/eco_src
ECO_DESIGN = $(ECO_SRC_DIR)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR = build/eco_synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CHANGES_DIR = build/eco_changes
ECO_REGISTERS = $(ECO_CHANGES_DIR)/registers.txt
ECO_NEW_REGISTERS = $(ECO_CHANGES_DIR)/new_registers.txt

.PHONY: eco-src eco-synth eco-registers

eco-src: $(ECO_DESIGN)

eco-synth: $(ECO_SYNTH_NETLIST)

# List the registers whose next state the patches change.
eco-registers: $(ECO_REGISTERS)

# Copy the RTL, the benches, the model and design.json, and apply every patch of eco/ to the copy.
$(ECO_DESIGN) $(ECO_RTL_FILES) &: design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*.py model/tests/*.py) $(ECO_PATCHES) \
    scripts/eco_design.py
	@rm -rf $(ECO_SRC_DIR)
	@mkdir -p $(ECO_SRC_DIR)
	cp -r rtl tb model $(ECO_SRC_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(ECO_SRC_DIR) --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC_DIR) > $(ECO_DESIGN).tmp
	@mv $(ECO_DESIGN).tmp $(ECO_DESIGN)

ECO_FINAL_DB = build/eco_final/$(TOP)
ECO_FINAL_GDS = build/eco_final/$(TOP).gds
ECO_EDITS = build/eco_final/edits.txt
ECO_ROUTED = build/eco_final/routed
ECO_SPLICED = build/eco_final/spliced
ECO_EQUIVALENCE_DIR = build/eco_final/equivalence
ECO_FROZEN_EQUIVALENCE_DIR = build/eco_final/equivalence_frozen

.PHONY: eco-layout eco-equivalence eco-equivalence-frozen-fails

eco-layout: $(ECO_FINAL_GDS)

# Prove the ECO's netlist equal to the patched RTL, and show the proof failing against the frozen RTL.
eco-equivalence: $(ECO_EQUIVALENCE_DIR)/report.json

eco-equivalence-frozen-fails: $(ECO_FROZEN_EQUIVALENCE_DIR)/report.json

# Map the slot time hold onto spare cells of the final database: find the nets that carry its inputs and the
# wheel's advance by simulation, take the nearest free spares of each kind, and check that the edited netlist
# gives the patched netlist's next state at every register.
$(ECO_EDITS): $(FINAL_DB).odb $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_slot_time_hold.py scripts/eco_cones.py
	@mkdir -p $(dir $@)
	@echo "spare cells for the slot time hold"
	$(PINNED) $(PYTHON) scripts/eco_slot_time_hold.py --routed $(FINAL_DB).v --routed-def $(FINAL_DB).def \
	  --liberty $(EQUIVALENCE_LIBS) --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --out $@ \
	  > $(dir $@)edits.log 2>&1 || { tail -20 $(dir $@)edits.log; exit 1; }
	@sed -n '/register inputs compared/p; /^spare cells used/,$$p' $(dir $@)edits.log

# spare cells connected and the changed nets routed, on the final database with its fill
$(ECO_ROUTED).def: $(FINAL_DB).odb $(ECO_EDITS) flow/common.tcl flow/eco_route.tcl flow/$(TOP)/settings.tcl \
    flow/$(TOP)/eco_spares.tcl $(CONSTRAINT_FILES)
	@echo "metal-only ECO of $(TOP)"
	STAGE_IN=$(FINAL_DB) STAGE_OUT=$(ECO_ROUTED) ECO_EDITS=$(ECO_EDITS) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/eco_spares.tcl > $(ECO_ROUTED).log 2>&1 \
	  || { tail -30 $(ECO_ROUTED).log; exit 1; }
	@grep -E '^(before|after) the ECO|^ECO |^router markers|^marker|^antenna|^wiring' $(ECO_ROUTED).log

# The router redraws the patches of nets that it did not route, all over the design. Those nets get the wires
# of the final database back where the router only added patches to them. Where the router's check then finds a
# marker, the nets at it keep their routed wires, and the check runs again, four rounds at most. Markers left
# after that go to the router in the next stage.
$(ECO_SPLICED).def: $(ECO_ROUTED).def $(FINAL_DB).odb scripts/eco_splice.py flow/common.tcl flow/eco_route.tcl \
    flow/$(TOP)/settings.tcl flow/$(TOP)/eco_check.tcl
	@rm -f $(ECO_SPLICED).keep.txt
	@touch $(ECO_SPLICED).keep.txt
	@for round in 1 2 3 4; do \
	  $(PYTHON) scripts/eco_splice.py --start $(FINAL_DB).def --routed $(ECO_ROUTED).def \
	    --touched $(ECO_ROUTED).touched.txt --keep $(ECO_SPLICED).keep.txt --out $@ | grep -v '^wrote' || exit 1; \
	  STAGE_IN=$(ECO_SPLICED) MARKER_NETS=$(ECO_SPLICED).markers.txt \
	    $(PINNED) $(LAYOUT) -exit flow/$(TOP)/eco_check.tcl > $(ECO_SPLICED).round$$round.log 2>&1 \
	    || { tail -30 $(ECO_SPLICED).round$$round.log; exit 1; }; \
	  grep -E '^router markers' $(ECO_SPLICED).round$$round.log; \
	  test -s $(ECO_SPLICED).markers.txt || break; \
	  cat $(ECO_SPLICED).markers.txt >> $(ECO_SPLICED).keep.txt; \
	done

# router check, final views and timing
$(ECO_FINAL_DB).odb: $(ECO_SPLICED).def flow/common.tcl flow/eco_route.tcl flow/$(TOP)/settings.tcl \
    flow/$(TOP)/eco_spares_final.tcl $(CONSTRAINT_FILES)
	@echo "final views of the ECO of $(TOP)"
	STAGE_IN=$(ECO_SPLICED) STAGE_OUT=$(ECO_FINAL_DB) \
	  $(PINNED) $(LAYOUT) -exit flow/$(TOP)/eco_spares_final.tcl > $(ECO_FINAL_DB).log 2>&1 \
	  || { tail -30 $(ECO_FINAL_DB).log; exit 1; }
	@grep -E '^after the ECO|^router markers|^marker|^antenna|^wiring' $(ECO_FINAL_DB).log

# Merge the ECO's DEF with the cell layouts, as for the frozen design.
$(ECO_FINAL_GDS): $(ECO_FINAL_DB).odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py --def $(ECO_FINAL_DB).def --top $(TOP) --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	  --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --allow-empty 'fakeregfile_128x64' --out $@ > $(dir $@)stream.log 2>&1 || { tail -20 $(dir $@)stream.log; exit 1; }
	@tail -1 $(dir $@)stream.log
