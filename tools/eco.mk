# Tool commands of the functional ECO of release 2.2

# Synthesize the patched copy of the RTL for the functional ECO, with the same script.
$(ECO_SYNTH_NETLIST): $(ECO_RTL_FILES) $(FUNC_SDC) $(CONSTRAINT_FILES) tools/synth.tcl
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# Find the registers whose next state the ECO patches change: the synthesized netlists of the frozen and the
# patched RTL, compared register by register in one sweep that lists the points that differ. Registers that only
# the patched netlist has become inputs of both copies, since the sweep pairs registers one to one. The sweep
# ends with exit 2 while points differ, and must leave none undecided.
$(ECO_REGISTERS) $(ECO_NEW_REGISTERS) &: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) tools/equivalence_changes.yaml.in \
    scripts/eco_cut_registers.py
	@rm -rf $(ECO_CHANGES_DIR)
	@mkdir -p $(ECO_CHANGES_DIR)/in
	@echo "registers whose next state differs between $(SYNTH_NETLIST) and $(ECO_SYNTH_NETLIST)"
	$(PYTHON) scripts/eco_cut_registers.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --golden-out $(ECO_CHANGES_DIR)/in/golden.v --netlist-out $(ECO_CHANGES_DIR)/in/netlist.v \
	  --list-out $(ECO_NEW_REGISTERS)
	$(EQUIVALENCE_JOB) tools/equivalence_changes.yaml.in > $(ECO_CHANGES_DIR)/job.yaml
	cd $$(realpath $(ECO_CHANGES_DIR)) && { $(PINNED) $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; test $$status -eq 1 -o $$status -eq 2; } || { tail -20 check.log; exit 1; }
	$(PYTHON) -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", report["why"]); \
	  names = sorted({point["golden"].split(":")[0] for point in report["diagnosis"]["failing"]}); \
	  ok = counts and counts.group(2) == "0" and int(counts.group(1)) == len(names) > 0; \
	  print("\n".join(names)) if ok else sys.exit("the sweep left points undecided: " + report["why"])' \
	  $(ECO_CHANGES_DIR)/report.json > $(ECO_REGISTERS).tmp || { rm -f $(ECO_REGISTERS).tmp; exit 1; }
	@mv $(ECO_REGISTERS).tmp $(ECO_REGISTERS)
	@echo "$$(wc -l < $(ECO_REGISTERS)) registers change their next state"; cat $(ECO_REGISTERS)

# Prove the ECO's routed netlist against an RTL, guided by the inner stages of that RTL's synthesis: $(1) the
# folder, $(2) the RTL files, $(3) the stages. The scan outputs come off the reference and become plain wires in a
# copy of the netlist, and tap and fill cells are left out.
define eco_equivalence
@rm -rf $(1)
@mkdir -p $(1)/in
$(SYNTHESIS) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMS)) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
  --remove-port scan_out -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(2) \
  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
$(NO_SCAN_OUTPUTS) < $(ECO_FINAL_DB).v > $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
$(EQUIVALENCE_JOB) tools/equivalence_eco.yaml.in > $(1)/job.yaml
cd $$(realpath $(1)) && { $(PINNED) $(EQUIVALENCE) --config job.yaml > check.log 2>&1; echo $$? > status; }
endef

# Prove the ECO's netlist equal to the patched RTL. Only exit 0 passes.
$(ECO_EQUIVALENCE_DIR)/report.json: $(ECO_FINAL_DB).odb $(ECO_RTL_FILES) $(ECO_SYNTH_NETLIST) tools/equivalence_eco.yaml.in
	@echo "equivalence of $(ECO_FINAL_DB).v with the patched RTL"
	$(call eco_equivalence,$(ECO_EQUIVALENCE_DIR),$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages)
	@grep -o 'Verdict: [A-Z-]* ([a-z]* [0-9])' $(ECO_EQUIVALENCE_DIR)/check.log
	@test "$$(cat $(ECO_EQUIVALENCE_DIR)/status)" = 0 || { tail -20 $(ECO_EQUIVALENCE_DIR)/check.log; rm -f $@; exit 1; }

# Show that the same proof fails against the frozen RTL. Only exit 1, a difference found, passes. The registers
# are free in this proof, so the points that differ are ports and macro pins, reached some cycles after the
# changed registers first differ.
$(ECO_FROZEN_EQUIVALENCE_DIR)/report.json: $(ECO_FINAL_DB).odb $(RTL_FILES) $(SYNTH_NETLIST) tools/equivalence_eco.yaml.in
	@echo "equivalence of $(ECO_FINAL_DB).v with the frozen RTL, which must fail"
	$(call eco_equivalence,$(ECO_FROZEN_EQUIVALENCE_DIR),$(RTL_FILES),$(SYNTH_DIR)/stages)
	@grep -o 'Verdict: [A-Z-]* ([a-z]* [0-9])' $(ECO_FROZEN_EQUIVALENCE_DIR)/check.log
	@test "$$(cat $(ECO_FROZEN_EQUIVALENCE_DIR)/status)" = 1 || \
	  { tail -20 $(ECO_FROZEN_EQUIVALENCE_DIR)/check.log; echo "the proof against the frozen RTL did not fail"; \
	    rm -f $@; exit 1; }
	@grep -E 'Found difference for PO|points that differ' $(ECO_FROZEN_EQUIVALENCE_DIR)/check.log | sed 's/.*\] //'
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["why"])' $@
