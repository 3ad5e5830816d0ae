# Hand-off views of the final layout: laypnr writes the LEF and one Liberty view per
# corner, each in a session of its own, since a session with several corners loaded
# gives every view the slow corner's clock-to-output. Release 1.2's views, from the window
# ECO's layout, go to build/handoff; HANDOFF_FINAL=ready_eco gives release 1.1's in
# build/handoff_1.1, and HANDOFF_FINAL=eco release 1.0's in build/handoff_1.0. A grade names
# its own folder (HANDOFF) and mode constraints (SDC_DIR).

HANDOFF_FINAL ?= window_eco
HANDOFF ?= $(BUILD)/handoff$(if $(filter eco,$(HANDOFF_FINAL)),_1.0)$(if $(filter ready_eco,$(HANDOFF_FINAL)),_1.1)
HANDOFF_LAYOUT := $(BUILD)/$(HANDOFF_FINAL)
HANDOFF_GDS := $(if $(filter eco,$(HANDOFF_FINAL)),$(BUILD)/gds,$(HANDOFF_LAYOUT)/gds)/$(TOP).gds
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= 4
HANDOFF_ENV = BUILD_DIR=$(BUILD) KIT_DIR=$(KIT) THREADS=$(HANDOFF_THREADS) HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF) \
  $(if $(SDC_DIR),SDC_DIR=$(SDC_DIR))
HANDOFF_SDC_DIR = $(or $(SDC_DIR),constraints)
HANDOFF_MODES := func shift capture

HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).lef $(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
  $(addsuffix .sdc,$(HANDOFF_MODES)) pin_order.cfg)

.PHONY: handoff

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Constraints of each mode, resolved on the final layout, so that they need no procedure
# of the sign-off command
$(HANDOFF)/%.sdc: $(HANDOFF_LAYOUT)/$(TOP).odb $(HANDOFF_SDC_DIR)/%.sdc $(wildcard constraints/*.sdc) $(GRADE_INPUTS) \
  flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/work
	HANDOFF_MODE=$* HANDOFF_SDC=$@ $(HANDOFF_ENV) $(BACKEND_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/work/$*_sdc.log 2>&1 \
	  || $(call show_failure,$(HANDOFF)/work/$*_sdc.log)
	! grep -q '^ *source ' $@

define handoff_corner
$(HANDOFF)/work/$(1)/$(TOP)_$(1).lib: $(HANDOFF_LAYOUT)/$(TOP).odb $(HANDOFF)/func.sdc flow/handoff.tcl $(BACKEND_COMMON)
	@mkdir -p $$(@D)
	HANDOFF_CORNER=$(1) $(HANDOFF_ENV) $(BACKEND_RUN) flow/handoff.tcl > $$(@D)/handoff.log 2>&1 \
	  || $$(call show_failure,$$(@D)/handoff.log)
	@grep '^Hand-off ' $$(@D)/handoff.log

$(HANDOFF)/$(TOP)_$(1).lib: $(HANDOFF)/work/$(1)/$(TOP)_$(1).lib
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Every session writes the same abstract: the slow corner's is handed over
$(HANDOFF)/$(TOP).lef: $(HANDOFF)/work/ss_100C_1v60/$(TOP)_ss_100C_1v60.lib
	cp $(<D)/$(TOP).lef $@

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_LAYOUT)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/$(TOP).v $@

# Wires of each corner: the ECO's slow and fast extraction, and the typical one that the
# typical corner's session makes with the nominal rules
$(HANDOFF)/$(TOP)_ss_100C_1v60.spef: $(HANDOFF_LAYOUT)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/slow.spef $@

$(HANDOFF)/$(TOP)_tt_025C_1v80.spef: $(HANDOFF)/work/tt_025C_1v80/$(TOP)_tt_025C_1v80.lib
	cp $(<D)/tt_025C_1v80.spef $@

$(HANDOFF)/$(TOP)_ff_n40C_1v95.spef: $(HANDOFF_LAYOUT)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/fast.spef $@

$(HANDOFF)/pin_order.cfg: constraints/pin_order.cfg
	@mkdir -p $(@D)
	cp $< $@
