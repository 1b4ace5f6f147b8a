# ECO layout: sign-off, layout checks and hand-off views

# The configuration of a functional ECO holds its layout to the frozen design's ([frozen]); each ECO writes its
# own beside its patch in eco/. make signoff runs only the frozen design's configuration.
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

# The project's own checks of the ECO: its netlist proved equal to the patched RTL and not to the frozen one, and
# its scan chains shifted.
signoff-eco: $(ECO_SIGNOFF_OUT).done eco-equivalence eco-equivalence-frozen-fails eco-scan-shift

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
