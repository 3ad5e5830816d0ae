# Release 1.1, the READY ECO on release 1.0's final database. gatesyn synthesizes the
# patched copy with release 1.0's script and settings, scripts/eco_cones.py takes the new
# registers' cones from it, and laypnr runs flow/ready_eco.tcl on build/eco. Included by
# the Makefile after tools/backend.mk.

READY_SYNTH := $(READY_BUILD)/synth/$(TOP).v
READY_SRAM_MODEL := model/sram/$(SRAM).v

.PHONY: ready-synth ready-eco ready-gds

ready-synth: $(READY_SYNTH)
ready-eco: $(READY_BUILD)/$(TOP).odb
ready-gds: $(READY_BUILD)/gds/$(TOP).gds

# The copy's sources are hashed once the copy is made, since make can't name them before
$(READY_BUILD)/synth/inputs.sha256: $(READY_DESIGN) $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(READY_DESIGN) $(addprefix $(READY_SRC)/,$(RTL)) $(sort $(CONSTRAINTS)) tools/synth.tcl $(SRAM_LIB); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(READY_SYNTH): $(READY_BUILD)/synth/inputs.sha256
	$(SYNTH_TOOL) tools/synth.tcl $(READY_DESIGN) $(READY_BUILD)/synth $(SRAM_LIB) $(SYNTH_THREADS) \
	  > $(READY_BUILD)/synth/synth.log 2>&1 || $(call show_failure,$(READY_BUILD)/synth/synth.log)
	@grep -h '^logic cells' $(READY_BUILD)/synth/synth.log

$(READY_BUILD)/cones.tcl: $(READY_SYNTH) $(BUILD)/eco/$(TOP).odb scripts/eco_cones.py scripts/netlist_graph.py
	python3 scripts/eco_cones.py --old $(BUILD)/eco/$(TOP).v --new $(READY_SYNTH) --top $(TOP) \
	  --cells $(READY_SRAM_MODEL) --out $@ > $(READY_BUILD)/cones.log || { cat $(READY_BUILD)/cones.log; rm -f $@; exit 1; }
	@cat $(READY_BUILD)/cones.log

$(eval $(call backend_inputs,ready_eco,$(BUILD)/eco/$(TOP).odb $(READY_BUILD)/cones.tcl flow/ready_eco.tcl flow/eco_common.tcl \
  $(BACKEND_COMMON)))
$(eval $(call backend_stage,ready_eco))

$(READY_BUILD)/gds/$(TOP).gds: $(READY_BUILD)/$(TOP).odb scripts/gds.py $(GDS_LIBRARIES)
	$(call gds_of,$(READY_BUILD))
