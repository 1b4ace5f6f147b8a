# Functional ECO on the routed database

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC_DIR = build/eco_src
ECO_DESIGN = $(ECO_SRC_DIR)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR = build/eco_synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CHANGES_DIR = build/eco_changes
ECO_REGISTERS = $(ECO_CHANGES_DIR)/registers.txt

.PHONY: eco-src eco-synth eco-registers

eco-src: $(ECO_DESIGN)

eco-synth: $(ECO_SYNTH_NETLIST)

# List the registers whose next state the patches change.
eco-registers: $(ECO_REGISTERS)

# Copy the RTL, the bench and design.json, and apply every patch of eco/ to the copy.
$(ECO_DESIGN) $(ECO_RTL_FILES) &: design.json $(RTL_FILES) $(wildcard tb/*) $(ECO_PATCHES) scripts/eco_design.py
	@rm -rf $(ECO_SRC_DIR)
	@mkdir -p $(ECO_SRC_DIR)
	cp -r rtl tb $(ECO_SRC_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(ECO_SRC_DIR) --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC_DIR) > $(ECO_DESIGN).tmp
	@mv $(ECO_DESIGN).tmp $(ECO_DESIGN)

ECO_EDITS = build/eco_final/edits.txt

# List the gates of the changed registers' cones that the routed design lacks, on top of the nets that already
# carry the rest of each cone. The routed database before fill is the start of the layout ECO.
$(ECO_EDITS): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS) $(ECO_DB).odb scripts/eco_cones.py
	@mkdir -p $(dir $@)
	@echo "cones of the changed registers"
	$(PINNED) $(PYTHON) scripts/eco_cones.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --routed $(ECO_DB).v --routed-def $(ECO_DB).def --registers $(ECO_REGISTERS) --liberty $(EQUIVALENCE_LIBS) --out $@ \
	  > $(dir $@)edits.log 2>&1 || { tail -20 $(dir $@)edits.log; exit 1; }
	@grep -E '^(registers|new cells|the edits)' $(dir $@)edits.log
