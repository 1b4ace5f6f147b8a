# ECO layout: sign-off, layout checks and hand-off views

# Release 2.2's metal-only ECO on release 2.1's layout. The slot time hold that it added is now in the RTL, so
# the Makefile no longer includes this file, flow/eco.mk or tools/eco.mk. They run at commit 15c4874.

# The configuration of the ECO holds its layout to the frozen design's final database ([frozen]).
ECO_SIGNOFF_CONFIG = signoff/sqs_eco.toml
ECO_SIGNOFF_OUT = build/signoff/eco
ECO_LAYOUT_FIGURES = build/eco_final/figures
ECO_ROUTED_PICTURE = build/eco_final/routed.png
ECO_HANDOFF_DIR = build/eco_handoff

# Point the layout checks and the hand-off rules at the ECO layout. The -o options keep make from building the
# ECO's final views again by the frozen flow's rules.
ECO_VIEWS = FINAL_DB=$(ECO_FINAL_DB) FINAL_GDS=$(ECO_FINAL_GDS) \
  -o $(ECO_FINAL_DB).odb -o $(ECO_FINAL_DB).def -o $(ECO_FINAL_GDS)

.PHONY: signoff-eco eco-handoff eco-handoff-readback

# The project's own checks of the ECO: its netlist proved equal to the patched RTL and shown to differ from the
# frozen one, its scan chains shifted, its RTL and netlist run from unknown state, the bench's four-state cases and the directed
# cases run on the patched copy, and the new directed case seen failing on the frozen RTL.
signoff-eco: $(ECO_SIGNOFF_OUT).done eco-equivalence eco-frozen-differs eco-frozen-differs-fails eco-scan-shift eco-xprop \
  eco-bench-cases-four-state eco-bench-directed eco-bench-directed-frozen-fails eco-bench-lap

# Show the ECO netlist taking other next states than the frozen netlist at some registers, by simulation on random
# patterns, with the frozen design's own layout as the control. The equivalence checker gave no answer on this pair
# within its budget, in either of its modes (tools/README.rst).
ECO_WITNESS = $(PINNED) $(PYTHON) scripts/eco_frozen_witness.py --frozen $(SYNTH_NETLIST) --liberty $(EQUIVALENCE_LIBS)
.PHONY: eco-frozen-differs eco-frozen-differs-fails
eco-frozen-differs: $(ECO_FINAL_DB).odb $(FINAL_DB).odb
	@mkdir -p build/eco_final
	$(ECO_WITNESS) --eco $(ECO_FINAL_DB).v --control $(FINAL_DB).v > build/eco_final/witness.log 2>&1 \
	  || { cat build/eco_final/witness.log; exit 1; }
	@grep -E 'register inputs compared|^DIFFERS' build/eco_final/witness.log

# The same comparison must find nothing on the frozen design's own layout.
eco-frozen-differs-fails: $(FINAL_DB).odb
	@mkdir -p build/eco_final
	@if $(ECO_WITNESS) --eco $(FINAL_DB).v > build/eco_final/witness_fails.log 2>&1; then \
	  cat build/eco_final/witness_fails.log; echo "the frozen layout was taken for a changed one"; exit 1; fi
	@grep -E '^NOT SHOWN' build/eco_final/witness_fails.log \
	  || { cat build/eco_final/witness_fails.log; echo "the comparison failed, but not for want of a difference"; exit 1; }
	@echo "the comparison found no difference on the frozen layout, as it must"

# Run the wheel lap of the ECO's bench copy on the patched copy, where it must pass, and with mutant 104, which
# must fail it. The sign-off's runs leave the lap off for its run time.
ECO_LAP_DIR = build/tb/eco_lap
ECO_LAP_RUN = +test=rate,rate_codes +wheel_lap
.PHONY: eco-bench-lap
eco-bench-lap:
	@$(call eco_copy,$(ECO_LAP_DIR)/patched,$(ECO_PATCHES))
	$(ECO_LAP_DIR)/patched/tb/run_bench.sh "$(ECO_LAP_RUN)"
	@$(call eco_copy,$(ECO_LAP_DIR)/mutant,$(ECO_PATCHES) tests/cases/mutant_104/mutant_104.patch)
	@if $(ECO_LAP_DIR)/mutant/tb/run_bench.sh "$(ECO_LAP_RUN)" > $(ECO_LAP_DIR)/mutant.log 2>&1; then \
	  cat $(ECO_LAP_DIR)/mutant.log; echo "the wheel lap passed with mutant 104"; exit 1; fi
	@grep -m 1 'none again within' $(ECO_LAP_DIR)/mutant.log \
	  || { cat $(ECO_LAP_DIR)/mutant.log; echo "the wheel lap failed with mutant 104, but not on its exit check"; exit 1; }
	@echo "the wheel lap failed with mutant 104, as it must"

# Run the randomized sweep on the patched copy, where every run must pass.
ECO_SWEEP_DIR = build/tb/eco_sweep
.PHONY: eco-bench-sweep
eco-bench-sweep:
	@$(call eco_copy,$(ECO_SWEEP_DIR),$(ECO_PATCHES))
	tb/run_sweep.sh -j $(SWEEP_JOBS) $(ECO_SWEEP_DIR)

# Run the patched copy's model tests and directed cases, and show the case of review row W4 failing on the
# frozen wheel. make test runs these.
.PHONY: eco-test eco-model-test
eco-test: eco-model-test eco-bench-directed eco-bench-directed-frozen-fails

eco-model-test: $(ECO_DESIGN)
	cd $(ECO_SRC_DIR) && $(PYTHON) -m pytest -q model/tests

# Copy the sources, the benches, the model and design.json to a folder of their own and apply the patches of eco/,
# all or only those that change no RTL, so that the directed cases run there as in the sources.
ECO_RTL_PATCHES = eco/slot_time_hold.patch
ECO_CASES_DIR = build/tb/eco_cases
ECO_FROZEN_CASES_DIR = build/tb/eco_cases_frozen
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb models model design.json $(1)/ && \
  for patch in $(2); do patch -s -p1 -d $(1) --no-backup-if-mismatch < $$patch || exit 1; done

# Run the bench's four-state cases on the patched copy.
.PHONY: eco-bench-cases-four-state eco-bench-directed eco-bench-directed-frozen-fails
eco-bench-cases-four-state: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench-cases-four-state FOUR_STATE_DESIGN=$(ECO_DESIGN) \
	  FOUR_STATE_CASES=build/tb/eco_four_state_cases

eco-bench-directed:
	@$(call eco_copy,$(ECO_CASES_DIR),$(ECO_PATCHES))
	$(ECO_CASES_DIR)/tb/run_cases.sh

# The case of review row W4 must fail on the frozen wheel, with the queue without a rate limit not granted in time.
eco-bench-directed-frozen-fails:
	@$(call eco_copy,$(ECO_FROZEN_CASES_DIR),$(filter-out $(ECO_RTL_PATCHES),$(ECO_PATCHES)))
	@if $(ECO_FROZEN_CASES_DIR)/tb/run_cases.sh long_park_hold > $(ECO_FROZEN_CASES_DIR)/run.log 2>&1; then \
	  cat $(ECO_FROZEN_CASES_DIR)/run.log; echo "long_park_hold passed on the frozen wheel"; exit 1; fi
	@grep -m 1 -E 'without a rate limit not granted' $(ECO_FROZEN_CASES_DIR)/build/tb/cases/long_park_hold.log \
	  || { cat $(ECO_FROZEN_CASES_DIR)/run.log; echo "long_park_hold failed on the frozen wheel, but not on its gap check"; exit 1; }
	@echo "long_park_hold failed on the frozen wheel, as it must"

# Draw the ECO layout.
$(ECO_ROUTED_PICTURE): $(ECO_FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DB).def PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_ROUTING=1 \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_FINAL_DB).picture.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DB).picture.log; exit 1; }
	@test -s $@

# The ECO configuration holds the layout to the frozen design's final database, so that is built first.
$(ECO_SIGNOFF_OUT).done: $(ECO_FINAL_GDS) $(ECO_ROUTED_PICTURE) $(FINAL_DB).def $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) \
    $(ECO_PATCHES) $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_INPUTS)
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	@rm -f $@
	@status=0; signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_OUT).log 2>&1 \
	  || status=1; tail -3 $(ECO_SIGNOFF_OUT).log; \
	  $(MAKE) --no-print-directory layout-checks $(ECO_VIEWS) LAYOUT_FIGURES=$(ECO_LAYOUT_FIGURES) \
	    SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CLOCK_PARASITICS=spef || status=1; \
	  if [ $$status -eq 0 ]; then tail -1 $(ECO_SIGNOFF_OUT).log > $@; fi; exit $$status

# Hand-off views of the ECO layout, and their read-back.
eco-handoff: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-handoff-readback: eco-handoff
	$(MAKE) --no-print-directory handoff-readback $(ECO_VIEWS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_READBACK=$(ECO_HANDOFF_DIR)/readback

# Shift through the chains of the functional ECO's netlist, which stitches each new register behind a neighbour.
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_FINAL_DB).odb
	@$(MAKE) --no-print-directory -f $(DFT_MAKEFILE) scan-shift SCAN_NETLIST=$(ECO_FINAL_DB).v SCAN_DIR=$(DFT_DIR)/eco_scan

# Run the ECO's patched RTL and its final netlist from unknown state.
.PHONY: eco-xprop
eco-xprop: $(ECO_FINAL_DB).odb $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -f $(DFT_MAKEFILE) xprop XPROP_NETLIST=$(ECO_FINAL_DB).v XPROP_DIR=$(DFT_DIR)/eco_xprop \
	  DFT_RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))') \
	  $(wildcard models/*.sv)"
