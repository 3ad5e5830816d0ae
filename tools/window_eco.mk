# Release 1.2, the transmit window ECO on release 1.1's final database. gatesyn synthesizes the
# patched copy with the frozen script and settings, scripts/eco_cones.py takes the cones of the
# changed eligibility registers from it, and laypnr runs flow/window_eco.tcl on build/ready_eco.
# Included by the Makefile after tools/ready_eco.mk.

WINDOW_SYNTH := $(WINDOW_BUILD)/synth/$(TOP).v

.PHONY: window-synth window-eco window-gds

window-synth: $(WINDOW_SYNTH)
window-eco: $(WINDOW_BUILD)/$(TOP).odb
window-gds: $(WINDOW_BUILD)/gds/$(TOP).gds

$(WINDOW_BUILD)/synth/inputs.sha256: $(WINDOW_DESIGN) $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(WINDOW_DESIGN) $(addprefix $(WINDOW_SRC)/,$(RTL)) $(sort $(CONSTRAINTS)) tools/synth.tcl $(SRAM_LIB); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WINDOW_SYNTH): $(WINDOW_BUILD)/synth/inputs.sha256
	$(SYNTH_TOOL) tools/synth.tcl $(WINDOW_DESIGN) $(WINDOW_BUILD)/synth $(SRAM_LIB) $(SYNTH_THREADS) \
	  > $(WINDOW_BUILD)/synth/synth.log 2>&1 || $(call show_failure,$(WINDOW_BUILD)/synth/synth.log)
	@grep -h '^logic cells' $(WINDOW_BUILD)/synth/synth.log

$(WINDOW_BUILD)/cones.tcl: $(WINDOW_SYNTH) $(READY_BUILD)/$(TOP).odb scripts/eco_cones.py scripts/netlist_graph.py
	python3 scripts/eco_cones.py --old $(READY_BUILD)/$(TOP).v --new $(WINDOW_SYNTH) --top $(TOP) \
	  --cells $(READY_SRAM_MODEL) --prefix window_ $(addprefix --changed ,$(WINDOW_REGISTERS)) --liberty $(CELL_LIB) \
	  --out $@ > $(WINDOW_BUILD)/cones.log || { cat $(WINDOW_BUILD)/cones.log; rm -f $@; exit 1; }
	@cat $(WINDOW_BUILD)/cones.log

$(eval $(call backend_inputs,window_eco,$(READY_BUILD)/$(TOP).odb $(READY_BUILD)/slow.spef $(READY_BUILD)/fast.spef \
  $(WINDOW_BUILD)/cones.tcl flow/window_eco.tcl flow/eco_common.tcl $(BACKEND_COMMON)))
$(eval $(call backend_stage,window_eco))

$(WINDOW_BUILD)/gds/$(TOP).gds: $(WINDOW_BUILD)/$(TOP).odb scripts/gds.py $(GDS_LIBRARIES)
	$(call gds_of,$(WINDOW_BUILD))
